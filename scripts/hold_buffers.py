#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

TCL = Path(__file__).with_name("hold_buffers.tcl")
CLASSES = ("cfg_core", "sram_input", "shift_hop", "gate_enable", "other")
CORE_SIDE = {"core_clk", "cfg_clk"}


def parse_pairs(items, what):
    pairs = {}
    for item in items:
        name, sep, value = item.partition("=")
        if not sep or not name or not value:
            raise SystemExit(f"hold_buffers: {what} '{item}' is not NAME=VALUE")
        pairs[name] = value
    return pairs


def run_session(args, mode, sdc, corner, libs, roots, spef):
    env = dict(os.environ)
    env.update({
        "REPORT_LEFS": " ".join(args.lef),
        "REPORT_DEF": args.def_file,
        "REPORT_SDC": os.path.abspath(sdc),
        "REPORT_CORNERS": corner,
        "REPORT_RULES": args.rules,
        "REPORT_SPEF": str(spef),
        "REPORT_ROOTS": " ".join(f"{tree} {inst}" for tree, inst in roots.items()),
        "REPORT_MODE": mode,
        "HOLD_PATTERN": args.pattern,
        "HOLD_SPARE_PATTERN": args.spare_pattern,
    })
    env[f"REPORT_LIBS_{corner.upper()}"] = libs.replace(",", " ")
    log = Path(args.work) / f"hold_{mode}_{corner}.log"
    with open(log, "w") as out:
        try:
            result = subprocess.run(["openroad", "-no_init", "-exit", str(TCL)], env=env,
                                    stdout=out, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            return f"a time-out after {args.timeout} s", log
    return result.returncode, log


def read_log(log):
    paths, slacks, problems = {}, [], []
    cell_area, done = None, None
    spares, unused_spares = set(), None
    for line in log.read_text(errors="replace").splitlines():
        words = line.split()
        if not words:
            continue
        try:
            if words[0] == "HOLD_CELL_AREA" and len(words) == 2:
                cell_area = float(words[1])
            elif words[0] == "HOLD_PATH" and len(words) == 11:
                mode, name, master, area, slack = words[1:6]
                paths[name] = {
                    "master": master, "area": float(area),
                    "slack": None if slack == "untimed" else float(slack),
                    "clocks": (words[6], words[7]), "start": words[8], "end": words[9], "endpoint": words[10],
                }
            elif words[0] == "HOLD_SLACK" and len(words) == 6:
                slacks.append((words[1], words[2], words[3], words[4], words[5]))
            elif words[0] == "HOLD_DONE" and len(words) == 2:
                done = int(words[1])
            elif words[0] == "HOLD_SPARE" and len(words) == 2:
                spares.add(words[1])
            elif words[0] == "HOLD_SPARE_UNUSED" and len(words) == 2:
                unused_spares = int(words[1])
            elif words[0].startswith("HOLD_"):
                problems.append(f"unparsed line: {line}")
            elif words[0].startswith("[ERROR") or words[0] == "Error:":
                problems.append(line)
        except ValueError:
            problems.append(f"unparsed line: {line}")
    if cell_area is None or cell_area <= 0:
        problems.append("no cell area was reported")
    if done is None:
        problems.append("the run did not finish")
    elif done != len(paths):
        problems.append(f"{done} hold buffers found, {len(paths)} reported")
    if unused_spares is None:
        problems.append("no count of unused pool delay cells was reported")
    return cell_area, paths, slacks, (spares, unused_spares), problems


def classify(mode, path):
    start_kind, _, start_tree = path["start"].partition(":")
    end_kind, _, end_tree = path["end"].partition(":")
    if end_kind == "block":
        return "sram_input"
    if path["endpoint"].endswith("/GATE"):
        return "gate_enable"
    if mode == "shift" and start_kind == "cell" and end_kind == "cell" and start_tree != end_tree:
        return "shift_hop"
    start_clock, end_clock = path["clocks"]
    if mode != "shift" and {start_clock, end_clock} == CORE_SIDE:
        return "cfg_core"
    return "other"


def main():
    parser = argparse.ArgumentParser(description="Hold-buffer area against cell area, split by path class")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--corner", action="append", required=True, help="NAME=LIB,LIB,...")
    parser.add_argument("--mode", action="append", required=True, help="NAME=SDC; the shift mode is named shift")
    parser.add_argument("--root", action="append", required=True, help="TREE=INSTANCE")
    parser.add_argument("--rules", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--pattern", default=r"^hold[0-9]+$", help="regular expression of the repair's hold-buffer names")
    parser.add_argument("--spare-pattern", default=r"^spare_g[0-9]+_delay$",
                        help="regular expression of the pool's delay cells, counted once their output drives a load")
    parser.add_argument("--max-share", type=float, required=True, help="percent of cell area")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    corners = parse_pairs(args.corner, "corner")
    modes = parse_pairs(args.mode, "mode")
    roots = parse_pairs(args.root, "root")
    inputs = [args.def_file, args.rules, *args.lef, *modes.values()]
    inputs += [lib for libs in corners.values() for lib in libs.split(",")]
    missing = [name for name in inputs if not os.path.isfile(name)]
    if missing:
        print("hold_buffers: missing input " + ", ".join(missing))
        return 1

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    spef = work / (Path(args.def_file).stem + ".spef")
    if spef.exists() and spef.stat().st_mtime < os.path.getmtime(args.def_file):
        spef.unlink()

    failures = []
    cell_area = None
    buffers = {}
    slack_rows = []
    pool_sessions = set()
    # One session for each mode and corner, because a generated clock's
    # latency mixes the corners of a session.
    sessions = [(mode, sdc, corner, libs) for mode, sdc in modes.items() for corner, libs in corners.items()]
    # The first session writes the SPEF that the others read, side by side.
    first = run_session(args, *sessions[0], roots, spef)
    with ThreadPoolExecutor(max_workers=4) as pool:
        rest = list(pool.map(lambda session: run_session(args, *session, roots, spef), sessions[1:]))
    for (mode, sdc, corner, libs), (code, log) in zip(sessions, [first, *rest]):
        area, paths, slacks, spares, problems = read_log(log)
        pool_sessions.add((frozenset(spares[0]), spares[1]))
        if code != 0:
            problems.append(f"openroad ended with {code}")
        failures += [f"{mode} {corner}: {problem} (see {log})" for problem in problems[:20]]
        cell_area = area if cell_area is None else cell_area
        slack_rows += slacks
        for name, path in paths.items():
            buffers.setdefault(name, {})[(mode, corner)] = path

    # A buffer belongs to the class of the tightest hold path through it,
    # over all modes and corners.
    areas = {name: 0.0 for name in CLASSES}
    counts = {name: 0 for name in CLASSES}
    pool_counts = {name: 0 for name in CLASSES}
    if len(pool_sessions) > 1:
        failures.append("the sessions disagree on the pool delay cells in use")
    used_spares = set().union(*(used for used, _ in pool_sessions))
    unused_spares = max((unused for _, unused in pool_sessions if unused is not None), default=0)
    untimed = 0
    for name, by_mode in sorted(buffers.items()):
        timed = [(path["slack"], mode, path) for (mode, _), path in by_mode.items() if path["slack"] is not None]
        any_path = next(iter(by_mode.values()))
        if not timed:
            untimed += 1
            kind = "other"
        else:
            _, mode, path = min(timed, key=lambda item: item[0])
            kind = classify(mode, path)
        areas[kind] += any_path["area"]
        counts[kind] += 1
        pool_counts[kind] += name in used_spares

    if not buffers:
        failures.append(f"no instance matches the hold-buffer pattern {args.pattern}, and no pool delay cell is in use")
    total = sum(areas.values())
    share = 100.0 * total / cell_area if cell_area else float("nan")
    print(f"{'class':>12} {'buffers':>8} {'pool':>6} {'area_um2':>10} {'share_pct':>9}")
    for kind in CLASSES:
        part = 100.0 * areas[kind] / cell_area if cell_area else float("nan")
        print(f"{kind:>12} {counts[kind]:>8} {pool_counts[kind]:>6} {areas[kind]:>10.1f} {part:>9.2f}")
    print(f"{'total':>12} {len(buffers):>8} {len(used_spares):>6} {total:>10.1f} {share:>9.2f}")
    pool_area = sum(next(iter(buffers[name].values()))["area"] for name in used_spares if name in buffers)
    print(f"pool delay cells: {len(used_spares)} in use and counted as hold buffers ({pool_area:.1f} um2), "
          f"{unused_spares} unused")
    print(f"cell area {cell_area} um2, limit {args.max_share}% = "
          f"{args.max_share * cell_area / 100 if cell_area else float('nan'):.1f} um2, untimed buffers {untimed}")
    print(f"{'mode':>8} {'corner':>8} {'check':>6} {'wns_ns':>10} {'tns_ns':>10}")
    for mode, corner, check, worst, total_slack in slack_rows:
        print(f"{mode:>8} {corner:>8} {check:>6} {worst:>10} {total_slack:>10}")
    if cell_area and share >= args.max_share:
        failures.append(f"hold buffers take {share:.2f}% of cell area, limit {args.max_share}%")
    for failure in failures:
        print("FAIL " + failure)
    print(f"hold_buffers: {len(buffers)} buffers, {share:.2f}% of cell area, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
