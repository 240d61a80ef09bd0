#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path


class ChainError(Exception):
    pass


# LIBERTY
# Only what the walk needs: pin directions, output functions, clock pins,
# the test_cell's scan pins, the asynchronous clear and the latch enable.
class Cell:
    def __init__(self):
        self.inputs, self.outputs, self.clocks = set(), {}, set()
        self.scan = {}
        self.clear = None
        self.clocked_on = None
        self.latch = None
        self.enable = None
        self.gate = False

    def passes(self):
        """Input pin and inversion of a buffer or inverter, else None."""
        if len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        source = next(iter(self.inputs))
        function = next(iter(self.outputs.values())).replace(" ", "")
        if function in (source, f"({source})"):
            return source, 0
        if function in (f"!{source}", f"!({source})", f"{source}'", f"({source})'"):
            return source, 1
        return None


def read_liberty(path):
    cells = {}
    cell = pin = None
    stack = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        group = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", line)
        if group:
            kind, name = group.group(1), group.group(2).strip().strip('"')
            stack.append(kind)
            if kind == "cell":
                cell = cells.setdefault(name, Cell())
            elif kind == "pin" and cell is not None:
                pin = name
            continue
        if line.startswith("}"):
            kind = stack.pop() if stack else None
            if kind == "cell":
                cell = None
            elif kind == "pin":
                pin = None
            continue
        attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
        if not attribute or cell is None:
            continue
        key, value = attribute.groups()
        in_test_cell = "test_cell" in stack
        if key == "signal_type" and in_test_cell and pin:
            cell.scan[value] = pin
        elif in_test_cell:
            continue
        elif key == "direction" and pin:
            if value == "input":
                cell.inputs.add(pin)
            elif value == "output":
                cell.outputs.setdefault(pin, "")
        elif key == "function" and pin:
            cell.outputs[pin] = value
        elif key == "clock" and pin and value == "true":
            cell.clocks.add(pin)
        elif key == "clear" and stack[-1] == "ff":
            cell.clear = value
        elif key == "clocked_on" and stack[-1] == "ff":
            cell.clocked_on = value
        elif key == "data_in" and stack[-1] == "latch":
            cell.latch = value
        elif key == "enable" and stack[-1] == "latch":
            cell.enable = value
        elif key == "clock_gating_integrated_cell":
            cell.gate = True
    return cells


# DEF
def read_def(path):
    masters, nets = {}, {}
    section, statement = None, ""
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith(("COMPONENTS", "NETS")):
                section = text.split()[0]
                continue
            if text.startswith("END "):
                section = None
                continue
            if section is None:
                continue
            statement += " " + text
            if not text.endswith(";"):
                continue
            words = statement.split()
            name = words[1].replace("\\", "")
            if section == "COMPONENTS":
                masters[name] = words[2]
            else:
                head = statement.split(" + ")[0]
                nets[name] = [(inst.replace("\\", ""), pin.replace("\\", ""))
                              for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            statement = ""
    if not masters or not nets:
        raise ChainError(f"no COMPONENTS or NETS in {path}")
    return masters, nets


# CHAIN LIST
def read_chains(path):
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            chains.append({"index": int(words[1]), "in": words[2], "out": words[3], "cells": []})
        elif words[0] == "flop" and chains:
            chains[-1]["cells"].append(("flop", words[1], words[2]))
        elif words[0] == "lockup" and chains:
            chains[-1]["cells"].append(("lockup", words[1], f"{words[2]}>{words[3]}"))
        else:
            raise ChainError(f"{path}:{number}: unparsed line: {line}")
    return chains


class Netlist:
    def __init__(self, masters, nets, cells):
        self.masters, self.nets, self.cells = masters, nets, cells
        self.roots = set()
        self.net_of = {}
        for net, pins in nets.items():
            for pin in pins:
                self.net_of[pin] = net

    def cell(self, inst):
        return self.cells.get(self.masters.get(inst, ""), Cell())

    def driver(self, net):
        for inst, pin in self.nets.get(net, []):
            if inst == "PIN" or pin in self.cell(inst).outputs:
                return inst, pin
        return None

    # Forward through buffers and inverters, giving every other load with the
    # number of inversions on the way.
    def loads(self, net, inverted=0):
        for inst, pin in self.nets.get(net, []):
            cell = self.cell(inst)
            through = cell.passes()
            if through and pin == through[0]:
                output = self.net_of.get((inst, next(iter(cell.outputs))))
                yield from self.loads(output, inverted ^ through[1])
            elif inst == "PIN" or pin in cell.inputs or inst not in self.masters:
                yield inst, pin, inverted

    # Backward through buffers, inverters and clock gates to the first
    # instance that is none of them, or to a port. The clock gates passed
    # are returned too.
    def source(self, net, inverted=0):
        gates = []
        for _ in range(64):
            driver = self.driver(net)
            if driver is None:
                break
            inst, pin = driver
            if inst == "PIN":
                return pin, inverted, gates
            cell = self.cell(inst)
            through = cell.passes()
            if through:
                net, inverted = self.net_of.get((inst, through[0])), inverted ^ through[1]
            elif cell.gate and len(cell.clocks) == 1 and inst not in self.roots:
                gates.append(inst)
                net = self.net_of.get((inst, next(iter(cell.clocks))))
            else:
                return inst, inverted, gates
        return None, inverted, gates


def scan_input(netlist, inst):
    cell = netlist.cell(inst)
    return cell.scan.get("test_scan_in") or (None if cell.gate else cell.latch)


def scan_output(netlist, inst):
    cell = netlist.cell(inst)
    return cell.scan.get("test_scan_out") or next(iter(cell.outputs), None)


# WALK
# Each chain is followed in the DEF from its scan_in port, and every element
# found must be the next one of the list.
def walk(netlist, chain, tree_of_root, domains):
    cells = chain["cells"]
    net = netlist.net_of.get(("PIN", chain["in"]))
    found = []
    for position in range(len(cells) + 1):
        reached = [(inst, pin, inverted) for inst, pin, inverted in netlist.loads(net)
                   if (inst == "PIN" and pin == chain["out"])
                   or (inst != "PIN" and pin == scan_input(netlist, inst))]
        after = cells[position - 1][1] if position else chain["in"]
        if len(reached) != 1:
            raise ChainError(f"chain {chain['index']} after {after}: {len(reached)} scan inputs reached "
                             f"{[inst for inst, _, _ in reached][:3]}")
        inst, pin, inverted = reached[0]
        if position == len(cells):
            if inst != "PIN":
                raise ChainError(f"chain {chain['index']} goes on to {inst} after the last listed cell {after}")
            return found, inverted
        kind, name, tree = cells[position]
        if inst != name:
            raise ChainError(f"chain {chain['index']} position {position + 1}: the list has {name}, the DEF has {inst}")
        clock_pins = netlist.cell(inst).clocks
        if len(clock_pins) != 1:
            raise ChainError(f"{inst} has {len(clock_pins)} clock pins in the Liberty")
        root, _, gates = netlist.source(netlist.net_of.get((inst, next(iter(clock_pins)))))
        domain = next((domains[gate] for gate in gates if gate in domains), domains.get(root, root))
        found.append((kind, name, tree, tree_of_root.get(root, root), inverted, domain))
        net = netlist.net_of.get((inst, scan_output(netlist, inst)))
    raise ChainError(f"chain {chain['index']}: the walk did not end")


def read_shift_constraints(path):
    text = Path(path).read_text()
    clock = re.search(r"create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)", text)
    values = {port: int(value) for value, port in re.findall(r"set_case_analysis\s+([01])\s+\[get_ports\s+(\S+)\]", text)}
    if not clock or not values:
        raise ChainError(f"no scan clock or no case values in {path}")
    return clock.group(1), float(clock.group(2)), values


def describe(args):
    cells = read_liberty(args.liberty)
    masters, nets = read_def(args.def_path)
    chains = read_chains(args.chains)
    netlist = Netlist(masters, nets, cells)
    tree_of_root = {}
    for item in args.root:
        tree, root = item.split("=")
        tree_of_root[root] = tree
    netlist.roots = set(tree_of_root)
    domains = dict(reversed(item.split("=")) for item in args.domain)
    clock, period, shift = read_shift_constraints(args.sdc)

    # Every scan flop of the layout must be listed once, except the unused
    # spare flops of the pool, whose clock pin sits on a tie-low net.
    listed = [name for chain in chains for kind, name, _ in chain["cells"] if kind == "flop"]
    scan_flops = {inst for inst, master in masters.items() if "test_scan_in" in cells.get(master, Cell()).scan}
    tie_low = {net for net, pins in nets.items() if any(masters.get(inst) == "sg13g2_tielo" for inst, _ in pins)}
    unused_spares = {inst for inst in scan_flops if re.match(r"^spare_g\d+_flop$", inst)
                     and any(pins_of == (inst, "CLK") for net in tie_low for pins_of in nets[net])}
    scan_flops -= unused_spares
    missing = sorted(scan_flops - set(listed))
    repeated = sorted(name for name, count in Counter(listed).items() if count > 1)
    if missing or repeated or set(listed) - scan_flops:
        raise ChainError(f"{len(missing)} scan flops of the DEF not listed {missing[:3]}, {len(repeated)} listed twice, "
                         f"{len(set(listed) - scan_flops)} listed but not scan flops in the DEF")

    # The enable and the clears must come from ports, which are held for shift and capture.
    enables, clears = set(), {}
    for inst in sorted(scan_flops):
        cell = netlist.cell(inst)
        port, inverted, _ = netlist.source(netlist.net_of.get((inst, cell.scan["test_scan_enable"])))
        enables.add((port, 1 ^ inverted))
        clear = re.fullmatch(r"!?\(?(\w+)\)?'?", cell.clear or "")
        if clear:
            active_low = cell.clear.startswith("!") or cell.clear.endswith("'")
            port, inverted, _ = netlist.source(netlist.net_of.get((inst, clear.group(1))))
            if ("PIN", port) in netlist.net_of:
                clears[port] = int(active_low) ^ inverted
    if len(enables) != 1 or ("PIN", next(iter(enables))[0]) not in netlist.net_of:
        raise ChainError(f"the scan enables do not come from one port: {sorted(enables, key=str)[:3]}")
    enable, active = next(iter(enables))
    if shift.get(enable) != active:
        raise ChainError(f"the shift constraints set {enable} to {shift.get(enable)}, the flops shift at {active}")
    for port, inactive in clears.items():
        if shift.get(port, inactive) != inactive:
            raise ChainError(f"the shift constraints assert the clear {port}")
    shift.update(sorted(clears.items()))
    capture = dict(shift)
    capture[enable] = 1 - active

    edges = {"falling" if re.search(r"!|'", netlist.cell(inst).clocked_on or "") else "rising" for inst in scan_flops}
    lines = ["# written by scripts/scan_description.py from the stitching list and the routed DEF",
             f"design {args.design}",
             f"clock {clock} period {period:g} ns, scan flops clocked on the {' and '.join(sorted(edges))} edge",
             "shift " + " ".join(f"{port}={value}" for port, value in shift.items()),
             "capture " + " ".join(f"{port}={value}" for port, value in capture.items()),
             f"chains {len(chains)} flops {len(listed)} lockups {sum(len(c['cells']) for c in chains) - len(listed)}",
             f"unused spare flops {len(unused_spares)}, in no chain, with clock, scan enable and data tied low",
             "cell lines give position, instance, cell, clock tree and clock domain",
             ""]
    for chain in chains:
        found, tail = walk(netlist, chain, tree_of_root, domains)
        wrong = [(name, tree, traced) for kind, name, tree, traced, _, _ in found if kind == "flop" and traced != tree]
        if wrong:
            raise ChainError(f"chain {chain['index']}: {len(wrong)} flops on another tree than listed, such as {wrong[0]}")

        # SEGMENTS
        segments, lockups, body = [[]], [], []
        for position, (kind, name, tree, traced, inverted, domain) in enumerate(found):
            if kind == "lockup":
                before, after = tree.split(">")
                if (position in (0, len(found) - 1) or found[position - 1][2] != before
                        or found[position + 1][2] != after or traced != before):
                    raise ChainError(f"chain {chain['index']}: lockup {name} does not sit between {before} and {after}")
                lockups.append((name, len(body), before))
                segments.append([])
                continue
            if segments[-1] and segments[-1][-1][0] != tree:
                raise ChainError(f"chain {chain['index']}: {name} changes tree with no lockup latch")
            segments[-1].append((tree, domain))
            body.append(f"  {len(body) + 1:4d} {name} {masters[name]} {tree} {domain}" + (" inverted" if inverted else ""))

        lines.append(f"chain {chain['index']} in {chain['in']} out {chain['out']} length {len(body)} lockups {len(lockups)}")
        first = 1
        for number, segment in enumerate(segments):
            counts = Counter(domain for _, domain in segment)
            lines.append(f"  segment {first} to {first + len(segment) - 1} tree {segment[0][0]} domains "
                         + " ".join(f"{domain} {count}" for domain, count in sorted(counts.items())))
            first += len(segment)
            if number < len(lockups):
                name, after, tree = lockups[number]
                low = re.search(r"!|'", netlist.cell(name).enable or "")
                lines.append(f"  lockup {name} {masters[name]} between {after} and {after + 1}, "
                             f"transparent while the {tree} tree's clock is {'low' if low else 'high'}")
        lines.extend(body)
        if tail:
            lines.append(f"  {chain['out']} inverted")
        lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--sdc", required=True, help="shift constraints")
    parser.add_argument("--root", action="append", required=True, help="TREE=INSTANCE of each clock tree root")
    parser.add_argument("--domain", action="append", required=True,
                        help="CLOCK=INSTANCE of each clock root or gate that starts a clock domain")
    parser.add_argument("--design", default="adrastea_mif")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        for path in (args.chains, args.def_path, args.liberty, args.sdc):
            if not Path(path).is_file():
                raise ChainError(f"missing input {path}")
        lines = describe(args)
    except ChainError as error:
        print(f"scan description: FAIL {error}")
        return 1
    Path(args.output).write_text("\n".join(lines))
    print(f"scan description: {lines[5]}, each chain of the list found in the DEF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
