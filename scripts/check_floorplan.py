#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import pin_plan  # noqa: E402

# TARGETS
# The starting utilization and its band come from the layout's plan. The
# outline is solved from the synthesized netlist before the scan swap, with
# the swap's area estimated from the flop count, and snapped to whole sites
# and rows. Both move the measured figure by a few tenths of a point, so the
# plans accept one point either way.
HALO = 20.0
CHANNEL = 100.0
CHAIN_COUNT = 8
ALLOWED_MACRO_ORIENTATIONS = {"N", "FS"}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
PIN_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_PIN_LAYER = "TopMetal1"
FORBIDDEN_LAYER = "TopMetal2"
ROUTING_LAYERS = ("Metal2", "Metal5")
BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
SCAN_FLOP = re.compile(r"^sg13g2_sdf\w+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
SPARE = re.compile(r"^spare_g(\d+)_(\w+)$")
TIE_OUTPUTS = {("sg13g2_tielo", "L_LO"): "low", ("sg13g2_tiehi", "L_HI"): "high"}
SPARE_FLOP_TIES = {"CLK": "low", "SCE": "low", "SCD": "low", "D": "low", "RESET_B": "high"}


class Report:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passes += 1
        else:
            self.failures += 1


# LEF
def read_lef(paths):
    sizes, kinds, pin_edge = {}, {}, {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            if not size:
                continue
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            kinds[name] = kind.group(1) if kind else ""
            if kinds[name] == "BLOCK":
                centres = []
                for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
                    if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                        continue
                    for rect in re.finditer(r"RECT\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)", pin.group(2)):
                        centres.append((float(rect.group(2)) + float(rect.group(4))) / 2)
                if centres:
                    height = sizes[name][1]
                    pin_edge[name] = "bottom" if max(centres) < height / 2 else "top"
    return sizes, kinds, pin_edge


# DEF
def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES)\b[^;]*;(.*?)^END \1", text, re.S | re.M):
        found[match.group(1)] = match.group(2)
    return found


def statements(body):
    for chunk in re.split(r";\s*\n", body):
        chunk = chunk.strip()
        if chunk.startswith("-"):
            yield chunk[1:].split()


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA(.*?);", text, re.S).group(1).replace("(", " ").replace(")", " ").split()]
    die = list(zip(die[0::2], die[1::2]))
    parts = sections(text)

    components = {}
    for words in statements(parts.get("COMPONENTS", "")):
        name, master = unescape(words[0]), words[1]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (int(words[index + 2]) / units, int(words[index + 3]) / units, words[index + 5], word)
        components[name] = (master, place)

    pins = {}
    for words in statements(parts.get("PINS", "")):
        name = unescape(words[0])
        layers = [words[i + 1] for i, w in enumerate(words) if w == "LAYER"]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (int(words[index + 2]) / units, int(words[index + 3]) / units)
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        pins[name] = (layers, place, use)

    nets = {}
    wire_layers = defaultdict(set)
    for words in statements(parts.get("NETS", "")):
        name = unescape(words[0])
        connections = []
        index = 1
        while index < len(words) and words[index] == "(":
            connections.append((unescape(words[index + 1]), words[index + 2]))
            index += 4
        nets[name] = connections
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and position + 1 < len(words):
                wire_layers[words[position + 1]].add(name)

    special_layers = set()
    for words in statements(parts.get("SPECIALNETS", "")):
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and position + 1 < len(words):
                special_layers.add(words[position + 1])

    blockages = []
    for words in statements(parts.get("BLOCKAGES", "")):
        if words[0] != "PLACEMENT":
            continue
        numbers = [int(w) / units for w in words if re.fullmatch(r"-?\d+", w)]
        blockages.append(("SOFT" in words, tuple(numbers[:4])))
    return die, components, pins, nets, wire_layers, special_layers, blockages


# GEOMETRY
def outline_points(text):
    """The points of a DIE_AREA or CORE_AREA setting: a polygon's vertices,
    or a rectangle's two corners, which are turned into its four vertices."""
    values = [float(v) for v in text.split()]
    points = list(zip(values[0::2], values[1::2]))
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    return points


def polygon_area(points):
    total = 0.0
    for index, (x1, y1) in enumerate(points):
        x2, y2 = points[(index + 1) % len(points)]
        total += x1 * y2 - x2 * y1
    return abs(total) / 2


def inside_polygon(x, y, points):
    hit = False
    for index, (x1, y1) in enumerate(points):
        x2, y2 = points[(index + 1) % len(points)]
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            hit = not hit
    return hit


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def cell_box(place, size):
    x, y, orient, _ = place
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def read_make_variables(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)$", line)
        if match:
            values[match.group(1)] = match.group(2).strip()
    return values


def l_edges(die):
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    width, height = xs[-1], ys[-1]
    inner = [(x, y) for x, y in die if 0 < x < width and 0 < y < height]
    if len(die) != 6 or len(inner) != 1:
        return None
    notch_x, notch_y = inner[0]
    return width, height, notch_x, notch_y


def pin_side(x, y, edges):
    width, height, notch_x, notch_y = edges
    near = 1.5
    if abs(y) < near:
        return "bottom"
    if abs(x) < near:
        return "long_left" if y <= notch_y else "leg_left"
    if abs(y - notch_y) < near and x >= notch_x - near:
        return "notch_bottom"
    if abs(x - notch_x) < near and y >= notch_y - near:
        return "notch_left"
    if abs(x - width) < near:
        return "right"
    if abs(y - height) < near:
        return "top"
    return "none"


def wanted_side(plan, name):
    segment = pin_plan.segment_of(plan, name)
    return segment["name"] if segment else None


def rectangle_edge(x, y, width, height):
    near = 1.5
    if abs(x) < near:
        return "left"
    if abs(x - width) < near:
        return "right"
    if abs(y) < near:
        return "bottom"
    if abs(y - height) < near:
        return "top"
    return "none"


def rectangle_pin_checks(report, plan, pins, width, height):
    """Pin sides and order against a rectangle's pin plan: each pin on its
    segment's edge and within the stretch that the plan gives the segment,
    and each segment's pins in the plan's order along the edge."""
    signal = {name: place for name, (_, place, use) in pins.items() if use not in ("POWER", "GROUND")}
    try:
        expected, segments = pin_plan.rectangle_pins(plan, list(signal), width)
        problem = ""
    except pin_plan.PlanError as error:
        expected, segments, problem = {}, [], str(error)
    report.check("pin plan", not problem, f"{len(signal)} signal pins, each in one segment of the plan" if not problem else problem)
    wrong_side = []
    for segment, names in segments:
        edge = segment["edge"]
        along = [expected[n][2] if edge in ("left", "right") else expected[n][1] for n in names]
        low, high = min(along) - 1.0, max(along) + 1.0
        for name in names:
            place = signal[name]
            got = rectangle_edge(*place, width, height) if place else "unplaced"
            position = (place[1] if edge in ("left", "right") else place[0]) if place else None
            if got != edge or not low <= position <= high:
                wrong_side.append((name, got, segment["name"]))
    report.check("pin sides", not wrong_side and not problem,
                 f"{len(signal) - len(wrong_side)} pins on their edge and stretch, {len(wrong_side)} not {wrong_side[:3]}")
    for segment, names in segments:
        edge = segment["edge"]
        index = 1 if edge in ("left", "right") else 0
        reverse = segment["order"] in ("down", "left")
        placed = [n for n in names if signal[n]]
        got = sorted(placed, key=lambda n: signal[n][index], reverse=reverse)
        swapped = [(a, b) for a, b in zip(placed, got) if a != b]
        label = "SDRAM pin order" if all(n.startswith("sdram_") for n in names) else f"pin order {segment['name']}"
        report.check(label, not swapped,
                     f"{len(placed)} pins on the {edge} edge in the plan's order {segment['order']}, "
                     f"{len(swapped)} out of place {swapped[:2]}")


# SCAN CHAINS
def trace_chains(components, pins, nets, lockup_cell):
    loads = defaultdict(list)
    driver_net = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            loads[net].append((inst, pin))
            driver_net[(inst, pin)] = net
    port_net = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                port_net[pin] = net

    def master(inst):
        return components.get(inst, ("", None))[0]

    # Buffers and inverter pairs that repair put on a hop are followed, and a
    # stage is taken only behind an even number of inverters.
    def next_stage(net):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if (current, inverted) in seen:
                continue
            seen.add((current, inverted))
            for inst, pin in nets.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out[") and not inverted:
                        found.append(("port", pin))
                    continue
                cell = master(inst)
                if SCAN_FLOP.match(cell) and pin == "SCD" and not inverted:
                    found.append(("flop", inst))
                elif cell == lockup_cell and pin == "D" and not inverted:
                    found.append(("lockup", inst))
                elif BUFFER.match(cell) and pin == "A":
                    output = driver_net.get((inst, "X"))
                    if output:
                        pending.append((output, inverted))
                elif INVERTER.match(cell) and pin == "A" and not inst.startswith("spare_"):
                    output = driver_net.get((inst, "Y"))
                    if output:
                        pending.append((output, 1 - inverted))
        return found

    chains = {}
    problems = []
    index = 0
    while f"scan_in[{index}]" in pins:
        net = port_net.get(f"scan_in[{index}]")
        flops, lockups, end = [], 0, None
        visited = set()
        while net:
            stage = next_stage(net)
            if len(stage) != 1:
                problems.append(f"chain {index} forks or breaks after {len(flops)} flops ({len(stage)} next stages)")
                break
            kind, name = stage[0]
            if kind == "port":
                end = name
                break
            if name in visited:
                problems.append(f"chain {index} loops at {name}")
                break
            visited.add(name)
            if kind == "flop":
                flops.append(name)
            else:
                lockups += 1
            net = driver_net.get((name, "Q"))
        chains[index] = (flops, lockups, end)
        index += 1
    return chains, problems


# SPARE-CELL POOL
# A spare flop is unused while its clock pin sits on a tie net, or on none.
# An unused one must hold every input on a tie-low net and its reset on a
# tie-high net, so that it never toggles and never resets.
def spare_flops(components, nets):
    tie_of_net = {}
    net_of_pin = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            net_of_pin[(inst, pin)] = net
            kind = TIE_OUTPUTS.get((components.get(inst, ("", None))[0], pin))
            if kind:
                tie_of_net[net] = kind
    unused, used, faults = [], [], []
    for name, (master, _) in components.items():
        if not SPARE.match(name) or not SCAN_FLOP.match(master):
            continue
        clock = net_of_pin.get((name, "CLK"))
        if clock is not None and clock not in tie_of_net:
            used.append(name)
            continue
        unused.append(name)
        for pin, wanted in SPARE_FLOP_TIES.items():
            net = net_of_pin.get((name, pin))
            got = tie_of_net.get(net, "open" if net is None else f"net {net}")
            if got != wanted:
                faults.append(f"{name}/{pin} on {got}, not tie-{wanted}")
    return unused, used, faults


def pool_by_kind(components, sizes):
    kinds = defaultdict(lambda: [0, 0.0])
    for name, (master, _) in components.items():
        match = SPARE.match(name)
        if match and master in sizes:
            kind = re.sub(r"_[a-z]$", "", match.group(2))
            kinds[kind][0] += 1
            kinds[kind][1] += sizes[master][0] * sizes[master][1]
    return kinds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", required=True)
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan-mk", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--plan", required=True, help="outline and pin plan of the layout")
    args = parser.parse_args()
    report = Report()
    plan = pin_plan.load(args.plan)
    rectangle = plan["shape"] == "rectangle"
    core_name = "core" if rectangle else "L-shaped core"

    sizes, kinds, pin_edge = read_lef(args.lef)
    config = read_make_variables(args.config)
    outline = read_make_variables(args.floorplan_mk)
    die_points = [float(v) for v in outline["DIE_AREA"].split()]
    die_outline = list(zip(die_points[0::2], die_points[1::2]))
    core = outline_points(outline["CORE_AREA"])

    # Starting utilization at the floorplan, after the scan swap
    die, floorplan_components, _, _, _, _, _ = read_def(args.floorplan_def)
    unknown = sorted({master for master, _ in floorplan_components.values() if master not in sizes})
    report.check("floorplan masters", not unknown, f"{len(unknown)} masters without a LEF size {unknown[:3]}")
    area = sum(sizes[m][0] * sizes[m][1] for m, _ in floorplan_components.values() if m in sizes)
    same_die = sorted(die) == sorted(die_outline)

    # The pool is created after global placement, so its area is taken from
    # the placed layout and added to the floorplan's.
    placed_die, components, pins, nets, wire_layers, special_layers, blockages = read_def(args.placed)
    pool = {name: master for name, (master, _) in components.items()
            if SPARE.match(name) and name not in floorplan_components}
    pool_area = sum(sizes[m][0] * sizes[m][1] for m in pool.values() if m in sizes)
    base = 100 * area / polygon_area(core)
    utilization = 100 * (area + pool_area) / polygon_area(core)
    target, tolerance = plan["utilization_pct"], plan["utilization_tolerance_pct"]
    report.check("starting utilization", abs(utilization - target) <= tolerance,
                 f"{utilization:.2f}% of the {core_name} with the spare pool, {base:.2f}% without it "
                 f"({pool_area:.0f} um2 in {len(pool)} pool cells), target {target}% +/- {tolerance}")
    report.check("die outline", same_die and len(die) == (2 if rectangle else 6),
                 f"{len(die)} {'corners' if rectangle else 'vertices'}, {'matches' if same_die else 'differs from'} the flow's DIE_AREA")
    pool_kinds = pool_by_kind(components, sizes)
    print("INFO spare pool: " + (", ".join(f"{kind} {count}" for kind, (count, _) in sorted(pool_kinds.items())) or "none")
          + f", {sum(count for count, _ in pool_kinds.values())} cells, {sum(a for _, a in pool_kinds.values()):.0f} um2")

    die = placed_die
    if rectangle:
        # The slot's height, whole rows with equal margins, and the die area
        edges = None
        xs, ys = [x for x, _ in die], [y for _, y in die]
        width, height = max(xs) - min(xs), max(ys) - min(ys)
        report.check("die height", len(die) == 2 and abs(height - plan["die_height"]) < 0.0005,
                     f"{height:.3f} um, the plan's {plan['die_height']:.3f} um")
        core_ys = sorted({y for _, y in core})
        below, above = core_ys[0] - min(ys), max(ys) - core_ys[-1]
        rows = (core_ys[-1] - core_ys[0]) / pin_plan.ROW_HEIGHT
        report.check("core rows", abs(rows - plan["rows"]) < 1e-6 and abs(below - above) < 0.0005,
                     f"{rows:.2f} rows of {pin_plan.ROW_HEIGHT} um, the plan's {plan['rows']}, "
                     f"margins {below:.3f} um below and {above:.3f} um above")
        report.check("die area", width * height <= plan["max_die_area_um2"],
                     f"{width:.3f} x {height:.3f} um = {width * height:.0f} um2, at most {plan['max_die_area_um2']:.0f}")
    else:
        edges = l_edges(die)
        report.check("L shape", edges is not None, "die polygon has one inner corner" if edges else f"die polygon {die}")
        if edges is None:
            return finish(report)

    # Cells, macros and keep-outs
    macros = {}
    cells = []
    unplaced = []
    for name, (master, place) in components.items():
        if place is None:
            unplaced.append(name)
            continue
        if master not in sizes:
            unplaced.append(name)
            continue
        box = cell_box(place, sizes[master])
        if kinds.get(master) == "BLOCK":
            macros[name] = (master, place, box)
        else:
            cells.append((name, box))
    report.check("placement", not unplaced, f"{len(unplaced)} instances unplaced or unknown {unplaced[:3]}")
    placed_area = sum(sizes[components[n][0]][0] * sizes[components[n][0]][1] for n, _ in cells)
    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for _, _, b in macros.values())
    print(f"INFO placed utilization: {100 * (placed_area + macro_area) / polygon_area(core):.2f}% "
          f"({len(cells)} cells, {placed_area:.0f} um2 of cells)")

    outside = [n for n, b in cells if not all(inside_polygon(x, y, core) for x, y in
                                              ((b[0] + 0.01, b[1] + 0.01), (b[2] - 0.01, b[1] + 0.01),
                                               (b[0] + 0.01, b[3] - 0.01), (b[2] - 0.01, b[3] - 0.01)))]
    report.check("cells inside the L core" if not rectangle else "cells inside the core", not outside, f"{len(outside)} cells outside, such as {outside[:2]}")

    in_halo = []
    for name, (_, _, mbox) in macros.items():
        keep = (mbox[0] - HALO, mbox[1] - HALO, mbox[2] + HALO, mbox[3] + HALO)
        in_halo += [(cell, name) for cell, box in cells if overlaps(box, keep)]
    report.check("macro halos", not in_halo, f"{len(in_halo)} cells within {HALO} um of a macro {in_halo[:2]}")

    macro_overlap = [(a, b) for a in macros for b in macros if a < b and overlaps(macros[a][2], macros[b][2])]
    outside_macros = [n for n, (_, _, b) in macros.items()
                      if not all(inside_polygon(x, y, core) for x, y in ((b[0], b[1]), (b[2], b[3]), (b[0], b[3]), (b[2], b[1])))]
    report.check("macro positions", not macro_overlap and not outside_macros and len(macros) == 8,
                 f"{len(macros)} macros, {len(macro_overlap)} overlaps, {len(outside_macros)} outside the core")

    # Macro orientation and facing pairs
    bad_orient = [(n, p[2]) for n, (_, p, _) in macros.items() if p[2] not in ALLOWED_MACRO_ORIENTATIONS]
    report.check("macro orientations", not bad_orient, f"only R0 and MX flips, {len(bad_orient)} others {bad_orient[:3]}")
    unfaced = []
    channels = []
    for name, (master, place, box) in macros.items():
        edge = pin_edge.get(master, "bottom")
        if place[2] == "FS":
            edge = "top" if edge == "bottom" else "bottom"
        partner = None
        for other, (other_master, _, obox) in macros.items():
            if other == name or other_master != master or abs(obox[0] - box[0]) > 1.0:
                continue
            gap = obox[1] - box[3] if edge == "top" else box[1] - obox[3]
            if CHANNEL - 1.0 <= gap <= CHANNEL + 10.0:
                partner = other
                if edge == "top":
                    channels.append((box[0], box[3], box[2], obox[1]))
        if partner is None:
            unfaced.append(name)
    report.check("macro pins face a channel", not unfaced,
                 f"{len(macros) - len(unfaced)} of {len(macros)} macros face a partner across {CHANNEL:.0f} um")

    soft = [box for is_soft, box in blockages if is_soft]
    open_mouths = 0
    for x1, y1, x2, y2 in channels:
        for end in ((x1, y1, x1 + 1.0, y2), (x2 - 1.0, y1, x2, y2)):
            if not any(overlaps(end, box) for box in soft):
                open_mouths += 1
    report.check("channel mouth blockages", channels and open_mouths == 0,
                 f"{len(channels)} channels, {len(soft)} soft blockages, {open_mouths} mouths without one")

    # Pins
    wrong_side = []
    bad_layer = []
    supply_pins = 0
    for name, (layers, place, use) in pins.items():
        if use in ("POWER", "GROUND"):
            supply_pins += 1
            if set(layers) != {SUPPLY_PIN_LAYER}:
                bad_layer.append((name, layers))
            continue
        if any(layer not in PIN_LAYERS for layer in layers) or not layers:
            bad_layer.append((name, layers))
        if rectangle:
            continue
        wanted = wanted_side(plan, name)
        got = pin_side(*place, edges) if place else "unplaced"
        if wanted is None or got != wanted:
            wrong_side.append((name, got, wanted))
    if rectangle:
        rectangle_pin_checks(report, plan, pins, width, height)
    else:
        report.check("pin sides", not wrong_side, f"{len(pins) - supply_pins - len(wrong_side)} pins on their edge, {len(wrong_side)} not {wrong_side[:3]}")
    report.check("pin layers", not bad_layer and supply_pins == 2,
                 f"signal pins on {PIN_LAYERS[0]} to {PIN_LAYERS[-1]}, {supply_pins} supply pins on {SUPPLY_PIN_LAYER}, {len(bad_layer)} wrong {bad_layer[:2]}")

    # Routing layers
    low, high = config.get("MIN_ROUTING_LAYER"), config.get("MAX_ROUTING_LAYER")
    report.check("routing layer settings", (low, high) == ROUTING_LAYERS, f"the flow routes signals on {low} to {high}")
    stray = sorted(layer for layer in wire_layers if layer not in SIGNAL_LAYERS)
    report.check("signal wires", not stray, f"{sum(len(v) for v in wire_layers.values())} routed nets, layers outside Metal1 to Metal5: {stray}")
    report.check(f"nothing on {FORBIDDEN_LAYER}", FORBIDDEN_LAYER not in special_layers and FORBIDDEN_LAYER not in wire_layers,
                 f"supply wires on {sorted(special_layers)}")

    # Scan chains
    lockup_cell = config.get("SCAN_LOCKUP_CELL", "sg13g2_dllrq_1")
    first_stage = config.get("SCAN_FIRST_STAGE_PATTERN")
    chains, problems = trace_chains(components, pins, nets, lockup_cell)
    lengths = [len(flops) for flops, _, _ in chains.values()]
    unused_spares, used_spares, spare_faults = spare_flops(components, nets)
    scan_flops = sum(1 for master, _ in components.values() if SCAN_FLOP.match(master))
    chained = {flop for flops, _, _ in chains.values() for flop in flops}
    stray_spares = sorted(set(unused_spares) & chained)
    plain = [n for n, (m, _) in components.items() if re.match(r"^sg13g2_df\w+$", m)]
    report.check("every flop scanned", not plain, f"{scan_flops} scan flops, {len(plain)} plain flops {plain[:2]}")
    report.check("chain count", len(chains) == CHAIN_COUNT and not problems,
                 f"{len(chains)} chains traced from scan_in to scan_out {problems[:2]}")
    ends = [(i, end) for i, (_, _, end) in chains.items() if end != f"scan_out[{i}]"]
    report.check("chain ends", not ends, f"{len(ends)} chains end elsewhere than their own scan_out {ends[:2]}")
    expected = scan_flops - len(unused_spares)
    balanced = bool(lengths) and max(lengths) - min(lengths) <= 1 and sum(lengths) == expected and not stray_spares
    report.check("chain lengths", balanced,
                 f"lengths {min(lengths, default=0)} to {max(lengths, default=0)}, {sum(lengths)} of {expected} flops "
                 f"in chains, {len(unused_spares)} unused spare flops apart, {len(stray_spares)} of them chained {stray_spares[:2]}")
    report.check("spare flop ties", not spare_faults,
                 f"{len(unused_spares)} unused and {len(used_spares)} used spare flops, {len(spare_faults)} pins "
                 f"off their tie {spare_faults[:3]}")
    if first_stage:
        pattern = re.compile(first_stage.replace("\\\\", "\\"))
        on_sync = [(i, flops[-1]) for i, (flops, _, _) in chains.items() if flops and pattern.search(flops[-1])]
        report.check("chain tails", not on_sync, f"{len(on_sync)} chains end on a synchronizer's first stage {on_sync[:2]}")
    print(f"INFO lockup latches: {sum(l for _, l, _ in chains.values())}")
    return finish(report)


def finish(report):
    print(f"{report.passes} passed, {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
