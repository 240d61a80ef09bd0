#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

import pin_plan

# MACROS
TWO_PORT = "RM_IHPSG13_2P_512x32_c2_bm_bist"
SINGLE_PORT = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Each entry: role, master, instance pattern, orientation. R0 keeps the pin
# edge at the bottom of the macro and MX turns it to the top, so every pair
# has its lower macro in MX and its upper one in R0.
MACROS = [
    ("rrb0", TWO_PORT, r"(^|\.)u_rrb0\.u_macro$", "MX"),
    ("rrb1", TWO_PORT, r"(^|\.)u_rrb1\.u_macro$", "R0"),
    ("wb0", TWO_PORT, r"(^|\.)u_wb0\.u_macro$", "MX"),
    ("wb1", TWO_PORT, r"(^|\.)u_wb1\.u_macro$", "R0"),
    ("sw0", SINGLE_PORT, r"(^|\.)u_sw0\.u_macro$", "MX"),
    ("sw1", SINGLE_PORT, r"(^|\.)u_sw1\.u_macro$", "R0"),
    ("sw2", SINGLE_PORT, r"(^|\.)u_sw2\.u_macro$", "MX"),
    ("sw3", SINGLE_PORT, r"(^|\.)u_sw3\.u_macro$", "R0"),
]

# Cells placed at the notch corner beside the clock pins
CORNER_CELLS = [
    r"(^|\.)u_core_mux\.u_cell$",
    r"(^|\.)u_mem_mux\.u_cell$",
    r"(^|\.)u_cfg_gate\.u_cell$",
]

# GRID AND MARGINS
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
TRACK_X = 0.48
TRACK_Y = 0.42
CORE_MARGIN_X = 10.08            # 21 sites
CORE_MARGIN_Y = 11.34            # 3 rows
HALO = 20.0
CHANNEL = 100.0
MOUTH_DEPTH = 40.0
TARGET_UTILIZATION = 0.52

# The L's strip scale and plan strip widths come from its plan
# (flow/layout_l.toml); the solver scales the strips by one factor until the
# starting utilization is met, and the L keeps release 1.0's scale.
PLAN_STRIPS = {}
LEG_BOTTOM = 20.0

PIN_SIZE_VERTICAL = (0.2, 1.0)     # Metal2, on horizontal edges
PIN_SIZE_HORIZONTAL = (1.0, 0.2)   # Metal3, on vertical edges

# The floorplan covers the notch with an obstruction on every layer, flush
# with the die edge, and the router's checker counts a pin that ends on that
# edge as a short to it. On the pin layers the obstruction is rebuilt with a
# landing in front of each pin, one spacing deep and one spacing clear of its
# sides, where the unit in the notch meets the pin. Metal2 and Metal3 need
# 0.21 um at a parallel run under 1 um, which covers the 0.2 um face of a pin.
LANDING = 0.21


def snap(value, grid, mode="nearest"):
    steps = value / grid
    if mode == "up":
        steps = math.ceil(steps - 1e-9)
    elif mode == "down":
        steps = math.floor(steps + 1e-9)
    else:
        steps = round(steps)
    return round(steps * grid, 4)


# INPUTS
def read_liberty_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        for line in Path(path).read_text().splitlines():
            match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if match and cell and cell not in areas:
                areas[cell] = float(match.group(1))
    return areas


def read_macro_sizes(paths):
    sizes = {}
    pin_edge = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"MACRO\s+(\S+)(.*?)END\s+\1", text, re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                continue
            width, height = float(size.group(1)), float(size.group(2))
            sizes[name] = (width, height)
            signal_y = []
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
                if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                    continue
                for rect in re.finditer(r"RECT\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)", pin.group(2)):
                    signal_y.append((float(rect.group(2)) + float(rect.group(4))) / 2)
            if signal_y:
                pin_edge[name] = "bottom" if max(signal_y) < height / 2 else "top"
    return sizes, pin_edge


def read_scan_twins(config):
    for line in Path(config).read_text().splitlines():
        match = re.match(r"\s*export\s+SCAN_TWINS\s*=\s*(.*)$", line)
        if match:
            words = match.group(1).split()
            return dict(zip(words[0::2], words[1::2]))
    sys.exit(f"floorplan: no SCAN_TWINS in {config}")


def read_netlist(path, top):
    text = Path(path).read_text()
    module = re.search(r"module\s+%s\b(.*?)endmodule" % re.escape(top), text, re.S)
    if not module:
        sys.exit(f"floorplan: module {top} not found in {path}")
    body = module.group(1)
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        names = [name.strip() for name in match.group(5).split(",")]
        for name in names:
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.append((match.group(1), f"{name}[{bit}]"))
            else:
                ports.append((match.group(1), name))
    instances = []
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
        master, name = match.group(1), match.group(2)
        if master in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        instances.append((master, name.lstrip("\\")))
    return ports, instances


# OUTLINE
def outline(strips, macro_sizes):
    rrb_w, rrb_h = macro_sizes[TWO_PORT]
    sw_w, sw_h = macro_sizes[SINGLE_PORT]
    width = snap(strips["left"] + 2 * rrb_w + strips["gap"] + strips["right"], SITE_WIDTH)
    long_height = snap(strips["bottom"] + 2 * rrb_h + CHANNEL + strips["middle"], ROW_HEIGHT)
    leg_width = snap(strips["leg_left"] + sw_w + strips["leg_right"], SITE_WIDTH)
    stack = 4 * sw_h + 2 * CHANNEL + 2 * HALO
    leg_height = snap(LEG_BOTTOM + stack + strips["leg_top"], ROW_HEIGHT)
    return width, long_height, leg_width, leg_height


def l_polygon(width, long_height, leg_width, leg_height, inset_x=0.0, inset_y=0.0):
    top = long_height + leg_height
    return [
        (inset_x, inset_y),
        (width - inset_x, inset_y),
        (width - inset_x, long_height - inset_y),
        (leg_width - inset_x, long_height - inset_y),
        (leg_width - inset_x, top - inset_y),
        (inset_x, top - inset_y),
    ]


def polygon_area(points):
    area = 0.0
    for index, (x1, y1) in enumerate(points):
        x2, y2 = points[(index + 1) % len(points)]
        area += x1 * y2 - x2 * y1
    return abs(area) / 2


def core_dimensions(scale, macro_sizes):
    strips = {key: value * scale for key, value in PLAN_STRIPS.items()}
    strips["gap"] = max(strips["gap"], 2 * HALO + 20)
    dims = outline(strips, macro_sizes)
    return strips, dims


def solve_scale(fill_area, macro_sizes):
    low, high = 0.2, 4.0
    for _ in range(60):
        middle = (low + high) / 2
        _, dims = core_dimensions(middle, macro_sizes)
        core = polygon_area(l_polygon(*dims, CORE_MARGIN_X, CORE_MARGIN_Y))
        if fill_area / core > TARGET_UTILIZATION:
            low = middle
        else:
            high = middle
    return high


# PLACEMENT OF MACROS
def macro_locations(strips, dims, macro_sizes):
    long_height = dims[1]
    rrb_w, rrb_h = macro_sizes[TWO_PORT]
    sw_w, sw_h = macro_sizes[SINGLE_PORT]

    def grid_x(value):
        return CORE_MARGIN_X + snap(value - CORE_MARGIN_X, SITE_WIDTH)

    def grid_y(value, mode="nearest"):
        return CORE_MARGIN_Y + snap(value - CORE_MARGIN_Y, ROW_HEIGHT, mode)

    places = {}
    rrb_x = grid_x(strips["left"])
    wb_x = grid_x(strips["left"] + rrb_w + strips["gap"])
    lower_y = grid_y(strips["bottom"])
    upper_y = grid_y(lower_y + rrb_h + CHANNEL, "up")
    places["rrb0"] = (rrb_x, lower_y)
    places["rrb1"] = (rrb_x, upper_y)
    places["wb0"] = (wb_x, lower_y)
    places["wb1"] = (wb_x, upper_y)

    sw_x = grid_x(strips["leg_left"])
    y0 = grid_y(long_height + LEG_BOTTOM, "up")
    y1 = grid_y(y0 + sw_h + CHANNEL, "up")
    y2 = grid_y(y1 + sw_h + 2 * HALO, "up")
    y3 = grid_y(y2 + sw_h + CHANNEL, "up")
    for role, y in zip(("sw0", "sw1", "sw2", "sw3"), (y0, y1, y2, y3)):
        places[role] = (sw_x, y)
    return places


# PINS
def pin_sides(ports, dims, plan):
    width, long_height, leg_width, leg_height = dims
    top = long_height + leg_height
    segments = pin_plan.expand(plan, [name for _, name in ports])
    side_of = {}
    order_on = {}
    for segment, names in segments:
        for index, name in enumerate(names):
            side_of[name] = segment["name"]
            order_on[name] = index

    edges = {
        "bottom": ("h", 0.0, 60.0, width - 60.0),
        "long_left": ("v", 0.0, 30.0, long_height - 30.0),
        "leg_left": ("v", 0.0, long_height + 30.0, top - 30.0),
        "notch_bottom": ("h", long_height, leg_width + 30.0, width - 30.0),
        "notch_left": ("v", leg_width, long_height + 10.0, top - 30.0),
    }
    packed = {segment["name"]: segment["pitch"] for segment, _ in segments if "pitch" in segment}

    commands = []
    for side, (kind, fixed, start, end) in edges.items():
        names = sorted((n for n in side_of if side_of[n] == side), key=lambda n: order_on[n])
        if not names:
            continue
        if side in packed:
            step = packed[side]
        else:
            step = (end - start) / len(names)
        for index, name in enumerate(names):
            along = start + step * (index + 0.5)
            if kind == "h":
                x = snap(along, TRACK_X)
                inward = 1 if side == "bottom" else -1
                y = fixed + inward * PIN_SIZE_VERTICAL[1] / 2
                commands.append((name, "Metal2", x, y, PIN_SIZE_VERTICAL))
            else:
                y = snap(along, TRACK_Y)
                inward = 1 if side in ("long_left", "leg_left") else -1
                x = fixed + inward * PIN_SIZE_HORIZONTAL[0] / 2
                commands.append((name, "Metal3", x, y, PIN_SIZE_HORIZONTAL))
    return side_of, commands


# NOTCH OBSTRUCTIONS
def subtract(box, holes):
    xs = sorted({box[0], box[2]} | {h[0] for h in holes} | {h[2] for h in holes})
    ys = sorted({box[1], box[3]} | {h[1] for h in holes} | {h[3] for h in holes})
    pieces = []
    column_top = {}
    for y1, y2 in zip(ys, ys[1:]):
        runs = []
        for x1, x2 in zip(xs, xs[1:]):
            if any(h[0] <= x1 and x2 <= h[2] and h[1] <= y1 and y2 <= h[3] for h in holes):
                continue
            if runs and runs[-1][1] == x1:
                runs[-1] = (runs[-1][0], x2)
            else:
                runs.append((x1, x2))
        for x1, x2 in runs:
            index = column_top.get((x1, x2))
            if index is not None and pieces[index][3] == y1:
                pieces[index] = (x1, pieces[index][1], x2, y2)
            else:
                column_top[(x1, x2)] = len(pieces)
                pieces.append((x1, y1, x2, y2))
    return pieces


def notch_obstructions(pins, dims):
    width, long_height, leg_width, leg_height = dims
    notch = (leg_width, long_height, width, long_height + leg_height)
    landings = {}
    for _, layer, x, y, (pin_width, pin_height) in pins:
        left, bottom = round(x - pin_width / 2, 4), round(y - pin_height / 2, 4)
        right, top = round(x + pin_width / 2, 4), round(y + pin_height / 2, 4)
        if right == notch[0] and bottom >= notch[1]:
            landing = (notch[0], bottom - LANDING, notch[0] + LANDING, top + LANDING)
        elif top == notch[1] and left >= notch[0]:
            landing = (left - LANDING, notch[1], right + LANDING, notch[1] + LANDING)
        else:
            continue
        landing = (max(landing[0], notch[0]), max(landing[1], notch[1]),
                   min(landing[2], notch[2]), min(landing[3], notch[3]))
        landings.setdefault(layer, []).append(tuple(round(v, 4) for v in landing))
    return notch, {layer: subtract(notch, holes) for layer, holes in sorted(landings.items())}


# OUTPUT
def tcl_name(name):
    return "{" + name + "}"


def write_tcl(path, macros, places, orientations, macro_sizes, corner_cells, corner_places, pins, dims=None,
              rows=None, capture=False, corridor=None):
    lines = []
    lines.append("set block [ord::get_db_block]")
    lines.append("set dbu [$block getDbUnitsPerMicron]")
    lines.append("")
    if rows:
        # The floorplan tool snaps the core and its rows to a multiple of the
        # row height from the die's origin, so a core whose margins above
        # and below are equal and not such a multiple is set again, and its
        # rows are made again from the bottom up, R0 first as the tool lays
        # them.
        x0, y0, count, sites = rows
        lines.append("# ROWS")
        lines.append(f"$block setCoreArea [odb::Rect [expr {{round({x0:.3f} * $dbu)}}] [expr {{round({y0:.3f} * $dbu)}}] "
                     f"[expr {{round({x0 + sites * SITE_WIDTH:.3f} * $dbu)}}] "
                     f"[expr {{round({y0 + count * ROW_HEIGHT:.3f} * $dbu)}}]]")
        lines.append("set site [[lindex [$block getRows] 0] getSite]")
        lines.append("foreach row [$block getRows] {")
        lines.append("  odb::dbRow_destroy $row")
        lines.append("}")
        lines.append(f"for {{set i 0}} {{$i < {count}}} {{incr i}} {{")
        lines.append("  set orient [expr {$i % 2 ? \"MX\" : \"R0\"}]")
        lines.append(f"  odb::dbRow_create $block ROW_$i $site [expr {{round({x0:.3f} * $dbu)}}] "
                     f"[expr {{round(({y0:.3f} + $i * {ROW_HEIGHT}) * $dbu)}}] $orient HORIZONTAL {sites} "
                     f"[expr {{round({SITE_WIDTH} * $dbu)}}]")
        lines.append("}")
        lines.append("")
    lines.append("# MACROS")
    for role, name in macros.items():
        x, y = places[role]
        lines.append(f"place_macro -macro_name {tcl_name(name)} -location {{{x:.3f} {y:.3f}}} "
                     f"-orientation {orientations[role]} -exact")
        lines.append(f"[$block findInst {tcl_name(name)}] setPlacementStatus FIRM")
    lines.append("")

    lines.append("# CHANNEL MOUTHS")
    for lower, upper in (("rrb0", "rrb1"), ("wb0", "wb1"), ("sw0", "sw1"), ("sw2", "sw3")):
        x, y_low = places[lower]
        _, y_up = places[upper]
        w, h = macro_sizes[masters_of[lower]]
        y1, y2 = y_low + h + HALO, y_up - HALO
        for x1, x2 in ((x, x + MOUTH_DEPTH), (x + w - MOUTH_DEPTH, x + w)):
            box = (x1, y1, x2, y2)
            lines.append("set mouth [odb::dbBlockage_create $block " +
                         " ".join(f"[expr {{round({v:.3f} * $dbu)}}]" for v in box) + "]")
            lines.append("$mouth setSoft")
    lines.append("")

    if corridor:
        lines.append("# CORRIDOR BETWEEN THE MACRO COLUMNS")
        lines.append("odb::dbBlockage_create $block " +
                     " ".join(f"[expr {{round({v:.3f} * $dbu)}}]" for v in corridor))
        lines.append("")
    if rows:
        # The rows are cut around the macros before any cell is fixed in
        # them, since a row that holds a placed cell is left whole.
        lines.append("# ROWS AROUND THE MACROS")
        lines.append("cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)")
        lines.append("")
    lines.append("# CLOCK CELLS")
    lines.append("proc place_in_row { inst x y } {")
    lines.append("  set block [ord::get_db_block]")
    lines.append("  foreach row [$block getRows] {")
    lines.append("    set box [$row getBBox]")
    lines.append("    if { [$box yMin] == $y && [$box xMin] <= $x && [$box xMax] > $x } {")
    lines.append("      $inst setOrient [$row getOrient]")
    lines.append("    }")
    lines.append("  }")
    lines.append("  $inst setLocation $x $y")
    lines.append("  $inst setPlacementStatus FIRM")
    lines.append("}")
    for name, (x, y) in zip(corner_cells, corner_places):
        lines.append(f"place_in_row [$block findInst {tcl_name(name)}] "
                     f"[expr {{round({x:.3f} * $dbu)}}] [expr {{round({y:.3f} * $dbu)}}]")
    lines.append("")

    lines.append("# PINS")
    for name, layer, x, y, size in pins:
        lines.append(f"place_pin -pin_name {tcl_name(name)} -layer {layer} "
                     f"-location {{{x:.3f} {y:.3f}}} -pin_size {{{size[0]} {size[1]}}}")
    lines.append("")

    if capture:
        lines.append("# CAPTURE FLOPS")
        lines.append("source $::env(FLOW_DIR)/capture_place.tcl")
        lines.append("place_capture_flops")
        lines.append("")
    if dims is None:
        Path(path).write_text("\n".join(lines) + "\n")
        return
    lines.append("# NOTCH OBSTRUCTIONS")
    notch, pieces = notch_obstructions(pins, dims)
    layers = " ".join(pieces)
    lines.append("set notch [list " + " ".join(f"[expr {{round({v:.3f} * $dbu)}}]" for v in notch) + "]")
    lines.append("set replaced 0")
    lines.append("foreach obstruction [$block getObstructions] {")
    lines.append("  set box [$obstruction getBBox]")
    lines.append("  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]")
    lines.append(f"  if {{ [[$box getTechLayer] getName] in {{{layers}}} && $corners eq $notch }} {{")
    lines.append("    odb::dbObstruction_destroy $obstruction")
    lines.append("    incr replaced")
    lines.append("  }")
    lines.append("}")
    lines.append(f"if {{ $replaced != {len(pieces)} }} {{")
    lines.append(f"  error \"found $replaced of {len(pieces)} notch obstructions on {layers}\"")
    lines.append("}")
    lines.append("set tech [$block getTech]")
    for layer, boxes in pieces.items():
        for box in boxes:
            lines.append(f"odb::dbObstruction_create $block [$tech findLayer {layer}] " +
                         " ".join(f"[expr {{round({v:.3f} * $dbu)}}]" for v in box))
    Path(path).write_text("\n".join(lines) + "\n")


masters_of = {role: master for role, master, _, _ in MACROS}


def l_corner_places(dims):
    """The clock cells at the notch corner, 40 um left of it, a row apart."""
    _, long_height, leg_width, _ = dims
    corner_x = leg_width - CORE_MARGIN_X
    corner_y = long_height - CORE_MARGIN_Y
    places = []
    for index in range(len(CORNER_CELLS)):
        x = CORE_MARGIN_X + snap(corner_x - 40.0 - CORE_MARGIN_X, SITE_WIDTH)
        y = CORE_MARGIN_Y + snap(corner_y - (index + 2) * ROW_HEIGHT - CORE_MARGIN_Y, ROW_HEIGHT, "down")
        places.append((x, y))
    return places


# RECTANGLE
def rectangle_floorplan(plan, fill_area, macro_sizes):
    """Width, core and macro places of a rectangular die (derivative R).

    The core's height is the plan's whole rows; its width is the plan's
    die_width where the outline is held, else the narrowest whole number of
    sites that keeps the starting utilization at or under the plan's target. From the left: the client ports' strip, the
    search-window column with its two facing pairs at the top, near the ME
    pins, the two-port column with its two facing pairs stacked from the
    bottom, and the SDRAM strip in what is left."""
    rrb_w, rrb_h = macro_sizes[TWO_PORT]
    sw_w, sw_h = macro_sizes[SINGLE_PORT]
    core_height = plan["rows"] * ROW_HEIGHT
    if "die_width" in plan:
        width = plan["die_width"]
    else:
        target = plan["utilization_pct"] / 100
        core_width = snap(fill_area / (target * core_height), SITE_WIDTH, "up")
        width = round(core_width + 2 * plan["core_margin_x"], 4)
    core = pin_plan.rectangle_core(plan, width)
    x0, y0, x1, y1 = core

    def grid_x(value, mode="nearest"):
        return round(x0 + snap(value - x0, SITE_WIDTH, mode), 4)

    def grid_y(value, mode="nearest"):
        return round(y0 + snap(value - y0, ROW_HEIGHT, mode), 4)

    places = {}
    sw_x = grid_x(x0 + plan["left_strip"] + HALO, "up")
    two_port_x = grid_x(sw_x + sw_w + 2 * HALO + plan.get("column_gap", 0.0), "up")
    places["sw3"] = (sw_x, grid_y(y1 - HALO - sw_h, "down"))
    places["sw2"] = (sw_x, grid_y(places["sw3"][1] - CHANNEL - sw_h, "down"))
    places["sw1"] = (sw_x, grid_y(places["sw2"][1] - 2 * HALO - sw_h, "down"))
    places["sw0"] = (sw_x, grid_y(places["sw1"][1] - CHANNEL - sw_h, "down"))
    if plan.get("two_port_align", "bottom") == "top":
        places["rrb1"] = (two_port_x, grid_y(y1 - HALO - rrb_h, "down"))
        places["rrb0"] = (two_port_x, grid_y(places["rrb1"][1] - CHANNEL - rrb_h, "down"))
        places["wb1"] = (two_port_x, grid_y(places["rrb0"][1] - 2 * HALO - rrb_h, "down"))
        places["wb0"] = (two_port_x, grid_y(places["wb1"][1] - CHANNEL - rrb_h, "down"))
    else:
        places["wb0"] = (two_port_x, grid_y(y0 + HALO, "up"))
        places["wb1"] = (two_port_x, grid_y(places["wb0"][1] + rrb_h + CHANNEL, "up"))
        places["rrb0"] = (two_port_x, grid_y(places["wb1"][1] + rrb_h + 2 * HALO, "up"))
        places["rrb1"] = (two_port_x, grid_y(places["rrb0"][1] + rrb_h + CHANNEL, "up"))
    if places["rrb1"][1] + rrb_h + HALO > y1 or places["sw0"][1] - HALO < y0:
        sys.exit("floorplan: the macro columns do not fit the core's height")
    if two_port_x + rrb_w + HALO > x1:
        sys.exit("floorplan: the two-port column does not fit the core's width")

    # The clock muxes and the cfg_clk gate stand in the top rows under the
    # clock pins, right of the search-window column's halo, above the
    # two-port column.
    clock_x = grid_x(max(width / 2, sw_x + sw_w + HALO + 10.0), "up")
    corner_places = [(clock_x, grid_y(y1 - (index + 2) * ROW_HEIGHT, "down")) for index in range(len(CORNER_CELLS))]
    # The gap between the columns is kept free of cells beside the two-port
    # column, so that it stays a routing corridor and the placer does not
    # fill it.
    corridor = None
    if plan.get("column_gap", 0.0) > 0:
        top = min(places["rrb1"][1] + rrb_h + HALO, corner_places[-1][1] - 2 * ROW_HEIGHT)
        corridor = (sw_x + sw_w + HALO, places["wb0"][1] - HALO, two_port_x - HALO, top)
    strips = {
        "left": sw_x - HALO - x0,
        "search_window": sw_w + 2 * HALO,
        "column_gap": two_port_x - HALO - (sw_x + sw_w + HALO),
        "two_port": rrb_w + 2 * HALO,
        "right": x1 - (two_port_x + rrb_w + HALO),
    }
    return width, core, places, corner_places, strips, corridor


def rectangle_pin_commands(plan, ports, width):
    placed, _ = pin_plan.rectangle_pins(plan, [name for _, name in ports], width)
    commands = []
    height = plan["die_height"]
    for name, (edge, x, y) in placed.items():
        if edge in ("top", "bottom"):
            inward = 1 if edge == "bottom" else -1
            commands.append((name, pin_plan.PIN_LAYER[edge], x, round(y + inward * PIN_SIZE_VERTICAL[1] / 2, 4),
                             PIN_SIZE_VERTICAL))
        else:
            inward = 1 if edge == "left" else -1
            commands.append((name, pin_plan.PIN_LAYER[edge], round(x + inward * PIN_SIZE_HORIZONTAL[0] / 2, 4), y,
                             PIN_SIZE_HORIZONTAL))
    return commands


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="adrastea_mif")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--plan", required=True, help="outline and pin plan of the layout")
    parser.add_argument("--make-include", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    plan = pin_plan.load(args.plan)
    areas = read_liberty_areas(args.liberty)
    macro_sizes, pin_edge = read_macro_sizes(args.lef)
    ports, instances = read_netlist(args.netlist, args.top)

    # Macros by master and name
    macros = {}
    for role, master, pattern, orientation in MACROS:
        found = [name for cell, name in instances if cell == master and re.search(pattern, name)]
        if len(found) != 1:
            sys.exit(f"floorplan: {len(found)} instances of {master} match {pattern}")
        macros[role] = found[0]
        turned = pin_edge[master] if orientation == "R0" else {"top": "bottom", "bottom": "top"}[pin_edge[master]]
        lower = role in ("rrb0", "wb0", "sw0", "sw2")
        facing = "top" if lower else "bottom"
        if turned != facing:
            sys.exit(f"floorplan: {role} in {orientation} puts its pins on the {turned} edge")
    orientations = {role: orientation for role, _, _, orientation in MACROS}

    corner_cells = []
    for pattern in CORNER_CELLS:
        found = [name for _, name in instances if re.search(pattern, name)]
        if len(found) != 1:
            sys.exit(f"floorplan: {len(found)} instances match {pattern}")
        corner_cells.append(found[0])

    # Measured area and the scan estimate
    missing = sorted({cell for cell, _ in instances if cell not in areas and cell not in macro_sizes})
    if missing:
        sys.exit(f"floorplan: no area for {', '.join(missing[:5])}")
    cell_area = sum(areas[cell] for cell, _ in instances if cell in areas)
    macro_area = sum(macro_sizes[cell][0] * macro_sizes[cell][1] for cell, _ in instances if cell in macro_sizes)
    twins = read_scan_twins(args.config)
    flops = [cell for cell, _ in instances if cell in twins]
    scan_area = sum(areas[twins[cell]] - areas[cell] for cell in flops)
    fill_area = cell_area + scan_area + macro_area

    def flat(points):
        return " ".join(f"{x:.3f} {y:.3f}" for x, y in points)

    report = [
        f"layout {plan['layout']}",
        f"cells_um2 {cell_area:.1f}",
        f"scan_estimate_um2 {scan_area:.1f}",
        f"flops {len(flops)}",
        f"macros_um2 {macro_area:.1f}",
    ]
    if plan["shape"] == "L":
        global LEG_BOTTOM
        PLAN_STRIPS.update(plan["strips"])
        LEG_BOTTOM = plan["leg_bottom"]
        scale = plan["strip_scale"]
        target_scale = solve_scale(fill_area, macro_sizes)
        strips, dims = core_dimensions(scale, macro_sizes)
        width, long_height, leg_width, leg_height = dims
        die = l_polygon(*dims)
        core = l_polygon(*dims, CORE_MARGIN_X, CORE_MARGIN_Y)
        utilization = fill_area / polygon_area(core)
        places = macro_locations(strips, dims, macro_sizes)
        side_of, pins = pin_sides(ports, dims, plan)
        Path(args.make_include).write_text(
            f"export DIE_AREA = {flat(die)}\n"
            f"export CORE_AREA = {flat(core)}\n"
            + (f"export SPARE_REACH_MARGIN = {plan['spare_reach_margin']}\n"
               if "spare_reach_margin" in plan else ""))
        write_tcl(args.tcl, macros, places, orientations, macro_sizes, corner_cells, l_corner_places(dims),
                  pins, dims)
        report += [
            f"strip_scale {scale:.4f}",
            f"strip_scale_at_target {target_scale:.4f}",
            f"die_bbox_um {width:.3f} {long_height + leg_height:.3f}",
            f"notch_um {width - leg_width:.3f} {leg_height:.3f}",
            f"core_area_um2 {polygon_area(core):.1f}",
            f"utilization_pct {100 * utilization:.2f}",
        ]
    elif plan["shape"] == "rectangle":
        width, core, places, corner_places, strips, corridor = rectangle_floorplan(plan, fill_area, macro_sizes)
        height = plan["die_height"]
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        utilization = fill_area / core_area
        try:
            pins = rectangle_pin_commands(plan, ports, width)
        except pin_plan.PlanError as error:
            sys.exit(f"floorplan: {error}")
        Path(args.make_include).write_text(
            f"export DIE_AREA = 0.000 0.000 {width:.3f} {height:.3f}\n"
            f"export CORE_AREA = {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}\n"
            f"export TRACK_Y_OFFSET = {pin_plan.track_offset_y(plan)}\n"
            + (f"export CAPTURE_FLOP_DISTANCE = {plan['capture_flop_distance']}\n"
               if "capture_flop_distance" in plan else "")
            + (f"export SPARE_REACH_MARGIN = {plan['spare_reach_margin']}\n"
               if "spare_reach_margin" in plan else ""))
        rows = (core[0], core[1], plan["rows"], round((core[2] - core[0]) / SITE_WIDTH))
        write_tcl(args.tcl, macros, places, orientations, macro_sizes, corner_cells, corner_places, pins,
                  rows=rows, capture="capture_flop_distance" in plan, corridor=corridor)
        report += [
            f"die_um {width:.3f} {height:.3f}",
            f"die_area_um2 {width * height:.1f}",
            f"core_um {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}",
            f"core_area_um2 {core_area:.1f}",
            f"utilization_pct {100 * utilization:.2f}",
            "strips_um " + " ".join(f"{key} {value:.2f}" for key, value in strips.items()),
        ]
    else:
        sys.exit(f"floorplan: {args.plan} has no shape '{plan['shape']}'")
    for role in places:
        report.append(f"macro {role} {macros[role]} {places[role][0]:.3f} {places[role][1]:.3f} {orientations[role]}")
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(r for r in report if not r.startswith("macro ")))


if __name__ == "__main__":
    main()
