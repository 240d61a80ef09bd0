#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path


def moved(path, source):
    copy = source / path
    if not copy.exists():
        raise SystemExit(f"write_design: {path} is not in {source}")
    return copy.as_posix()


def join_test(plusargs, run, test):
    for index, entry in enumerate(plusargs):
        words = entry.split()
        if f"+test={run}" in words:
            words[words.index(f"+test={run}")] = f"+test={run},{test}"
            plusargs[index] = " ".join(words)
            return
    raise SystemExit(f"write_design: no bench run +test={run}")


def main():
    parser = argparse.ArgumentParser(description="Design description of the patched copy")
    parser.add_argument("--design", required=True)
    parser.add_argument("--source", required=True, help="patched copy, relative to the project root")
    parser.add_argument("--join-run", required=True, help="test list of the run that takes the new test")
    parser.add_argument("--test", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    source = Path(args.source)
    design = json.loads(Path(args.design).read_text())
    bench = design["bench"]

    # SOURCES INTO THE COPY
    design["files"] = [moved(path, source) for path in design["files"]]
    design["inc"] = [moved(path, source) for path in design["inc"]]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path, source) for path in bench[key]]

    # NEW TEST
    if any(args.test in entry for entry in bench["plusargs"]):
        raise SystemExit(f"write_design: test {args.test} is already run")
    join_test(bench["plusargs"], args.join_run, args.test)

    Path(args.output).write_text(json.dumps(design, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
