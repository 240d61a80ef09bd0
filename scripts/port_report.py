#!/usr/bin/env python3
"""Transitions at the block's ports, and what the hand-off views allow there.

For the integration notes: the transition that the SDC's drivers and loads
give at each port in sign-off's timer on sign-off's own slow SPEF, in each
mode, and from the router's raw slow view the inputs whose setup and hold
tables end under the data limit and the outputs' capacitance limits.
"""
import argparse
import os
import re
import statistics
import subprocess
import sys
from collections import Counter
from pathlib import Path

TCL = Path(__file__).with_name("port_report.tcl")
CLOCKS = ("core_clk", "mem_clk", "scan_clk")
PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')


def session(args, mode, sdc):
    env = {**os.environ, "PORT_LEFS": " ".join(args.lef), "PORT_LIBS": " ".join(args.lib),
           "PORT_DEF": args.def_file, "PORT_SDC": os.path.abspath(sdc), "PORT_SPEF": args.spef}
    log = Path(args.work) / f"ports_{mode}.log"
    with open(log, "w") as out:
        status = subprocess.run(["openroad", "-no_init", "-threads", "1", "-exit", str(TCL)], env=env,
                                stdout=out, stderr=subprocess.STDOUT).returncode
    ports, done = {}, None
    for line in log.read_text(errors="replace").splitlines():
        words = line.split()
        if words[:1] == ["PORT"] and len(words) == 4:
            ports[words[1]] = (words[2], float(words[3]))
        elif words[:1] == ["PORT_DONE"]:
            done = int(words[1])
        elif words[:1] and (words[0].startswith("[ERROR") or words[0] == "Error:"):
            raise SystemExit(f"port_report: {mode}: {line}")
    if status != 0 or done is None or done != len(ports) or not ports:
        raise SystemExit(f"port_report: the {mode} session failed (status {status}, log {log})")
    return ports


def view_pins(path):
    """Each pin's direction, capacitance limit and the last transition index of its constraint tables."""
    lines = Path(path).read_text().splitlines()
    templates, current = {}, None
    for line in lines:
        match = re.match(r"\s*lu_table_template\((\w+)\)", line)
        if match:
            current = match.group(1)
        index = re.match(r'\s*index_2\("([^"]+)"\)', line)
        if current and index:
            templates[current] = float(index.group(1).split(",")[-1])
            current = None
    pins, name = {}, None
    for line in lines:
        match = PIN.match(line)
        if match:
            name = match.group(1)
            pins[name] = {"direction": None, "max_capacitance": None, "table_end": []}
            continue
        if not name:
            continue
        attribute = re.match(r"\s*(direction|max_capacitance)\s*:\s*([^;]+);", line)
        if attribute and pins[name][attribute.group(1)] is None:
            pins[name][attribute.group(1)] = attribute.group(2).strip()
        constraint = re.match(r"\s*(rise|fall)_constraint\((\w+)\)", line)
        if constraint and constraint.group(2) in templates:
            pins[name]["table_end"].append(templates[constraint.group(2)])
    return pins


def output_loads(path, limit):
    """For each output, the load outside the block at which its transition reaches the limit."""
    text = Path(path).read_text()
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        variables = dict(re.findall(r"variable_(\d) : (\w+);", match.group(2)))
        indexes = {key: [float(value) for value in values.split(",")]
                   for key, values in re.findall(r'index_(\d)\("([^"]*)"\)', match.group(2))}
        templates[match.group(1)] = (variables, indexes)
    loads = []
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{\s*direction : output;(.*?)\n    \}', text, re.S):
        name, body = match.groups()
        reach = None
        for table in re.finditer(r"(?:rise|fall)_transition\((\w+)\)\s*\{\s*values\(([^;]*)\);", body, re.S):
            variables, indexes = templates[table.group(1)]
            rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', table.group(2))]
            if variables.get("1") == "total_output_net_capacitance" and len(rows) == 1:
                caps, values = indexes["1"], rows[0]
            elif variables.get("2") == "total_output_net_capacitance":
                caps, values = indexes["2"], rows[-1]
            else:
                continue
            load = caps[-1]
            for step in range(1, len(caps)):
                if values[step] >= limit:
                    load = caps[step - 1] + (limit - values[step - 1]) * (caps[step] - caps[step - 1]) \
                        / (values[step] - values[step - 1])
                    break
            reach = load if reach is None else min(reach, load)
        pin_cap = re.search(r"\bcapacitance : ([\d.]+)", body)
        if reach is not None and pin_cap:
            loads.append((reach - float(pin_cap.group(1)), name))
    return sorted(loads)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--mode", action="append", required=True, help="NAME=SDC")
    parser.add_argument("--view", required=True, help="the router's raw slow view")
    parser.add_argument("--data-limit", type=float, default=0.75)
    parser.add_argument("--short-end", type=float, default=0.7,
                        help="a data input whose constraint tables end under this is listed")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    for name in [args.def_file, args.spef, args.view, *args.lef, *args.lib]:
        if not os.path.isfile(name):
            raise SystemExit(f"port_report: missing input {name}")
    Path(args.work).mkdir(parents=True, exist_ok=True)

    for item in args.mode:
        mode, _, sdc = item.partition("=")
        ports = session(args, mode, sdc)
        inputs = {name: slew for name, (direction, slew) in ports.items()
                  if direction == "input" and name.split("[")[0] not in CLOCKS}
        outputs = {name: slew for name, (direction, slew) in ports.items() if direction == "output"}
        worst_in = max(inputs, key=inputs.get)
        worst_out = max(outputs, key=outputs.get)
        print(f"{mode} data inputs: {len(inputs)}, {min(inputs.values()):.3f} to {inputs[worst_in]:.3f} ns "
              f"({worst_in}), median {statistics.median(inputs.values()):.3f} ns")
        for clock in CLOCKS:
            if clock in ports:
                print(f"{mode} {clock}: {ports[clock][1]:.3f} ns")
        print(f"{mode} outputs: {len(outputs)}, {min(outputs.values()):.3f} to {outputs[worst_out]:.3f} ns "
              f"({worst_out})")

    pins = view_pins(args.view)
    short = sorted(name for name, pin in pins.items() if pin["direction"] == "input"
                   and pin["table_end"] and min(pin["table_end"]) < args.short_end)
    ends = [min(pin["table_end"]) for pin in pins.values() if pin["direction"] == "input" and pin["table_end"]]
    if not ends:
        raise SystemExit(f"port_report: no constraint table found in {args.view}")
    groups = Counter(name.split("[")[0] for name in short)
    print(f"view: constraint tables of data inputs end at {min(ends):.3f} to {max(ends):.3f} ns; "
          f"{len(short)} inputs end under {args.short_end} ns: "
          + (", ".join(f"{group} {count}" for group, count in sorted(groups.items())) or "none"))
    loads = output_loads(args.view, args.data_limit)
    if not loads:
        raise SystemExit(f"port_report: no output transition table found in {args.view}")
    print(f"view: outside load at which an output reaches {args.data_limit} ns, slowest input edge: "
          + ", ".join(f"{name} {load:.3f} pF" for load, name in loads[:4])
          + f"; {sum(1 for load, _ in loads if load < 0.05)} outputs under 0.05 pF")
    caps = Counter(pin["max_capacitance"] for pin in pins.values() if pin["direction"] == "output")
    print("view: output max_capacitance " + ", ".join(f"{value} pF on {count}" for value, count in sorted(caps.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
