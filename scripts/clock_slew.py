#!/usr/bin/env python3
"""Clock-path slew against the plan's limit, in each mode and corner.

Sign-off's electrical check holds the SDC's data-path limit, but not a
clock-path limit set on the clocks, so this check reads the slew at every pin
of the clock network (clock ports, buffers, inverters, muxes and gates of the
trees, and the clock pins of registers, latches and macros) in one timer
session for each mode and corner, on sign-off's own parasitics of the same
layout, and fails where one is over the limit. It also summarises the data
outputs' slews, which the record quotes.
"""
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from collections import Counter
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

TCL = Path(__file__).with_name("clock_slew.tcl")
DATA_STEPS = (0.5, 0.75, 1.0, 1.5)
RESET_PINS = {"RESET_B", "SCE", "GATE", "S", "SET_B"}


def data_class(master, name, load_pins):
    """The class of a data output, by its driver and the pins it drives"""
    pins = set(load_pins.split(","))
    if master.startswith("RM_") or "capture" in name:
        return "SRAM read data and capture flops"
    if name.startswith("rebuffer"):
        return "rebuffer chains"
    if "SCD" in pins:
        return "scan hops into SCD"
    if pins & RESET_PINS:
        return "reset, scan-enable and gate-enable fans"
    if "port" in pins:
        return "output ports"
    return "other logic"


def parse_pairs(items, what):
    pairs = {}
    for item in items:
        name, sep, value = item.partition("=")
        if not sep or not name or not value:
            raise SystemExit(f"clock_slew: {what} '{item}' is not NAME=VALUE")
        pairs[name] = value
    return pairs


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def run_session(args, mode, sdc, corner, libs, spef):
    env = dict(os.environ)
    env.update({
        "SLEW_LEFS": " ".join(args.lef),
        "SLEW_DEF": args.def_file,
        "SLEW_SDC": os.path.abspath(sdc),
        "SLEW_CORNER": corner,
        "SLEW_LIBS": libs.replace(",", " "),
        "SLEW_SPEF": spef,
    })
    log = Path(args.work) / f"slew_{mode}_{corner}.log"
    with open(log, "w") as out:
        try:
            result = subprocess.run(["openroad", "-no_init", "-threads", "1", "-exit", str(TCL)], env=env,
                                    stdout=out, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            return f"a time-out after {args.timeout} s", log
    return result.returncode, log


def read_log(log):
    clock, data, inputs, problems = [], [], [], []
    done = None
    for line in log.read_text(errors="replace").splitlines():
        words = line.split()
        if not words:
            continue
        try:
            if words[0] == "SLEW_CLOCK" and len(words) == 5:
                clock.append((float(words[1]), words[2], words[3], words[4]))
                continue
            if words[0] == "SLEW_DATA" and len(words) == 6:
                data.append((float(words[1]), words[2], int(words[3]), words[5], words[4]))
                continue
            if words[0] == "SLEW_DATA_IN" and len(words) == 4:
                inputs.append((float(words[1]), words[2], words[3]))
                continue
            if words[0] == "SLEW_DONE" and len(words) == 4:
                done = (int(words[1]), int(words[2]), int(words[3]))
                continue
        except ValueError:
            pass
        if words[0].startswith("SLEW_"):
            problems.append(f"unparsed line: {line}")
        elif words[0].startswith("[ERROR") or words[0] == "Error:":
            problems.append(line)
    if done is None:
        problems.append("the session did not finish")
    elif done != (len(clock), len(data), len(inputs)):
        problems.append(f"the session counted {done} pins, and {len(clock)} clock, {len(data)} data output and "
                        f"{len(inputs)} data input lines were read")
    elif not clock:
        problems.append("no clock-network pin was found")
    return clock, data, inputs, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--corner", action="append", required=True, help="NAME=LIB,LIB,...")
    parser.add_argument("--spef", action="append", required=True, help="CORNER=SPEF")
    parser.add_argument("--mode", action="append", required=True, help="NAME=SDC")
    parser.add_argument("--signoff-report", required=True,
                        help="sign-off's report.json, whose inputs must hold this DEF's hash")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--show", type=int, default=10, help="pins listed over the limit, and worst data outputs")
    args = parser.parse_args()

    corners = parse_pairs(args.corner, "corner")
    spefs = parse_pairs(args.spef, "spef")
    modes = parse_pairs(args.mode, "mode")
    problems = []
    if set(spefs) != set(corners):
        problems.append(f"corners {sorted(corners)} and SPEF corners {sorted(spefs)} differ")
    inputs = [args.def_file, args.signoff_report, *args.lef, *modes.values(), *spefs.values()]
    inputs += [lib for libs in corners.values() for lib in libs.split(",")]
    missing = [name for name in inputs if not os.path.isfile(name)]
    if missing:
        problems.append("missing input: " + ", ".join(missing))
    # The limit is the one that each mode's constraints set on the clock paths.
    limits = {}
    for mode, sdc in modes.items():
        if not os.path.isfile(sdc):
            continue
        found = re.findall(r"^\s*set_max_transition\s+-clock_path\s+([0-9.]+)\s", Path(sdc).read_text(), re.M)
        if len(found) != 1:
            problems.append(f"{sdc} sets {len(found)} clock-path transition limits, not one")
        else:
            limits[mode] = float(found[0])
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        print("clock-slew: failed")
        return 1

    # The parasitics must be sign-off's for this very layout.
    report = json.loads(Path(args.signoff_report).read_text())
    digest = sha256(args.def_file)
    held = [path for path, value in report.get("inputs", {}).items()
            if path.endswith(".def") and value == digest]
    if not held:
        print(f"FAIL sign-off's run {args.signoff_report} was not run on {args.def_file} (sha256 {digest[:12]})")
        print("clock-slew: failed")
        return 1

    Path(args.work).mkdir(parents=True, exist_ok=True)
    jobs = [(mode, sdc, corner, libs, spefs[corner]) for mode, sdc in modes.items()
            for corner, libs in corners.items()]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: run_session(args, *job), jobs))

    failed = False
    over_all = []
    print("clock-path limits " + ", ".join(f"{mode} {limit * 1000:.0f} ps" for mode, limit in limits.items())
          + f"; layout {args.def_file} (sha256 {digest[:12]})")
    print(f"{'mode':6} {'corner':6} {'clock pins':>10} {'worst ps':>9} {'over':>5}  worst clock pin"
          f"  | data outputs >{'/>'.join(str(step) for step in DATA_STEPS)} ns, worst data output")
    for (mode, _sdc, corner, _libs, _spef), (status, log) in zip(jobs, results):
        clock, data, inputs, session_problems = read_log(log)
        if status != 0:
            session_problems.append(f"the timer ended with {status} (log {log})")
        if session_problems:
            failed = True
            for problem in session_problems:
                print(f"FAIL {mode} {corner}: {problem}")
            continue
        clock.sort(reverse=True)
        data.sort(reverse=True)
        over = [entry for entry in clock if entry[0] > limits[mode]]
        over_all += [(mode, corner, *entry) for entry in over]
        worst = clock[0]
        counts = "/".join(str(sum(1 for entry in data if entry[0] > step)) for step in DATA_STEPS)
        data_worst = f"{data[0][0]:.3f} ns {data[0][3]} ({data[0][1]}, {data[0][2]} loads)" if data else "none"
        print(f"{mode:6} {corner:6} {len(clock):10d} {worst[0] * 1000:9.1f} {len(over):5d}  {worst[3]} ({worst[1]})"
              f"  | {counts}, {data_worst}")
        classes = Counter(data_class(entry[1], entry[3], entry[4]) for entry in data if entry[0] > DATA_STEPS[0])
        if classes:
            print(f"       {corner:6} classes over {DATA_STEPS[0]} ns: "
                  + ", ".join(f"{name} {count}" for name, count in classes.most_common()))
        drivers = Counter(entry[1] for entry in data if entry[0] > DATA_STEPS[0])
        if drivers:
            print(f"       {corner:6} drivers over {DATA_STEPS[0]} ns: "
                  + ", ".join(f"{master} {count}" for master, count in drivers.most_common(6)))
        if inputs:
            worst_in = max(inputs)
            print(f"       {corner:6} worst data input pin {worst_in[0]:.3f} ns {worst_in[2]} ({worst_in[1]})")
        for entry in data[:args.show]:
            print(f"       {corner:6} data {entry[0]:.3f} ns {entry[3]} ({entry[1]}, {entry[2]} loads)")
    if over_all:
        failed = True
        over_all.sort(key=lambda entry: -entry[2])
        print(f"FAIL {len(over_all)} clock-network pin slews over the limit:")
        for mode, corner, slew, master, direction, name in over_all[:args.show]:
            print(f"  {mode} {corner} {slew * 1000:.1f} ps {name} ({master} {direction})")
    print("clock-slew: failed" if failed else "clock-slew: passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
