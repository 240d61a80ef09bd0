#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SIMULATE = ROOT / "tools" / "sim.sh"
SRAMS = ["RM_IHPSG13_1P_256x64_c2_bm_bist.v", "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
         "RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]


def file_list(work, gate_model, source, design):
    pdk = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    cells = pdk / "sg13g2_stdcell" / "verilog"
    files = [str(cells / "sg13g2_udp.v"), str(cells / "sg13g2_stdcell.v")]
    files += [str(pdk / "sg13g2_sram" / "verilog" / name) for name in SRAMS]
    replaced = 0
    for line in (source / "rtl" / "files.f").read_text().splitlines():
        name = line.strip()
        if not name:
            continue
        if name == "rtl/clock_gate.sv":
            files.append(str(Path(gate_model).resolve()))
            replaced += 1
        else:
            files.append(str(source / name))
    if replaced != 1:
        raise SystemExit("gate_bench: rtl/files.f does not list rtl/clock_gate.sv once")
    files += [str(ROOT / name) for name in json.loads(design.read_text())["bench"]["files"]]
    path = work / "files.f"
    path.write_text("".join(f"{name}\n" for name in files))
    return path


def run(work, files, top, index, plusargs):
    log = work / f"run{index}.log"
    with open(log, "w") as output:
        result = subprocess.run([str(SIMULATE), top, str(files)] + plusargs.split(), cwd=work,
                                env=dict(os.environ, SIM_THREADS="1"), stdout=output,
                                stderr=subprocess.STDOUT, timeout=1800)
    passed = result.returncode == 0 and "BENCH PASS" in log.read_text(errors="replace").splitlines()
    return passed, log


def main():
    parser = argparse.ArgumentParser(description="Every bench run with the clock gates replaced by a model")
    parser.add_argument("--gate-model", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--source", default=str(ROOT), help="folder that holds rtl/files.f and the RTL")
    parser.add_argument("--design", default=str(ROOT / "design.json"))
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    source = Path(args.source).resolve()
    design = Path(args.design).resolve()
    bench = json.loads(design.read_text())["bench"]
    files = file_list(work, args.gate_model, source, design)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda item: run(work, files, bench["top"], *item),
                                enumerate(bench["plusargs"])))

    failed = 0
    for plusargs, (passed, log) in zip(bench["plusargs"], results):
        print(f"{'PASS' if passed else 'FAIL'} {plusargs} ({log})")
        failed += not passed
    print(f"gate_bench: {len(results) - failed} of {len(results)} runs passed with {args.gate_model}")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
