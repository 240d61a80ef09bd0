import argparse
import json
import re
import sys
from pathlib import Path

# Sign-off prints its slacks to the picosecond and the timer reads the same
# SPEF, so anything beyond rounding and the reference register is a fault.
TOLERANCE_NS = 0.005

MESSAGE = re.compile(r"^(\[(WARNING|ERROR) [A-Z]+-\d+\].*|Error:.*)$")
FINDING = re.compile(r"^Warning: There (?:is|are) \d+ (.*)\.$")
WORST = re.compile(r"^worst slack (max|min) (\S+)$")
REFERENCE_COUNT = re.compile(r"^reference_pins (\d+) (\d+)$")
REFERENCE = re.compile(r"^reference_register (\S+) (\S+) (ungated|missing|gated_by \S+)$")
LIMIT = re.compile(r"^set_max_transition((?: -\w+)*) (\S+) \[(current_design|get_clocks|get_ports|get_pins|get_cells)"
                   r"(?: \{([^}]*)\}| (\S+))?\]$")


def read_limits(lines):
    """Each transition limit as the timer wrote it back, one entry per object."""
    limits = {}
    unread = []
    for line in lines:
        match = LIMIT.match(line)
        if not match:
            unread.append(line)
            continue
        flags, value, kind, listed, single = match.groups()
        names = (listed or single or "").split() if kind != "current_design" else ["design"]
        for name in names:
            limits[(flags.strip(), kind, name)] = float(value)
    return limits, unread


def describe(key):
    flags, kind, name = key
    return " ".join(word for word in (flags, "current_design" if kind == "current_design" else f"{kind} {name}") if word)


def read_session(path):
    result = {"messages": [], "findings": set(), "worst": {}, "complete": False,
              "reference_count": None, "references": [], "limits": None}
    if not path.exists():
        result["messages"].append(f"missing log {path}")
        return result
    inside = False
    kind = None
    limit_lines = None
    for line in path.read_text(errors="replace").splitlines():
        if line == "transition_limits begin":
            limit_lines = []
            continue
        if line == "transition_limits end" and limit_lines is not None:
            result["limits"], unread = read_limits(limit_lines)
            result["messages"].extend(f"unparsed transition limit: {item}" for item in unread)
            limit_lines = None
            continue
        if limit_lines is not None:
            limit_lines.append(line)
            continue
        if line == "check_setup begin":
            inside = True
            continue
        if line == "check_setup end":
            inside = False
            continue
        if line == "session complete":
            result["complete"] = True
            continue
        if MESSAGE.match(line):
            result["messages"].append(line)
            continue
        if inside:
            match = FINDING.match(line)
            if match:
                kind = match.group(1)
            elif line.startswith("  ") and kind:
                result["findings"].add((kind, line.strip()))
            elif line.strip():
                result["messages"].append(f"unparsed check_setup line: {line}")
            continue
        match = WORST.match(line)
        if match:
            result["worst"][match.group(1)] = float(match.group(2))
            continue
        match = REFERENCE_COUNT.match(line)
        if match:
            result["reference_count"] = (int(match.group(1)), int(match.group(2)))
            continue
        match = REFERENCE.match(line)
        if match:
            result["references"].append(match.groups())
        elif line.startswith("reference_"):
            result["messages"].append(f"unparsed reference line: {line}")
    return result


def signoff_figure(figures, side, mode, corner):
    prefix = f"{side}_slack_{mode}_{corner}_"
    keys = [key for key in figures if key.startswith(prefix) and key.endswith("_ns")]
    if len(keys) != 1:
        return None, f"{len(keys)} sign-off figures match {prefix}*_ns"
    return figures[keys[0]], keys[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--source", action="append", default=[], metavar="MODE=LOG")
    parser.add_argument("--session", action="append", default=[], metavar="MODE:CORNER=LOG")
    options = parser.parse_args()

    passed = 0
    failed = 0

    def verdict(ok, text):
        nonlocal passed, failed
        print(("PASS " if ok else "FAIL ") + text)
        if ok:
            passed += 1
        else:
            failed += 1

    figures = {}
    try:
        figures = json.loads(options.report.read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        verdict(False, f"sign-off report {options.report}: {error}")

    sources = {}
    for entry in options.source:
        mode, log = entry.split("=", 1)
        sources[mode] = read_session(Path(log))
        if not sources[mode]["complete"]:
            verdict(False, f"{mode} constraints file: the session did not finish ({log})")
        if sources[mode]["limits"] is None:
            verdict(False, f"{mode} constraints file: the session listed no transition limits ({log})")

    if not options.session:
        verdict(False, "no session was given")
    for entry in options.session:
        name, log = entry.split("=", 1)
        mode, corner = name.split(":")
        session = read_session(Path(log))
        label = f"{mode} {corner}"
        verdict(session["complete"], f"{label}: session finished ({log})")
        verdict(not session["messages"], f"{label}: {len(session['messages'])} unmatched or refused constraints")
        for message in session["messages"]:
            print(f"  {message}")

        source = sources.get(mode)
        if source is None:
            verdict(False, f"{label}: no session of the constraints file to compare with")
        else:
            extra = sorted(session["findings"] - source["findings"])
            verdict(not extra, f"{label}: {len(extra)} unconstrained items beyond the constraints file's "
                    f"{len(source['findings'])}")
            for kind, item in extra:
                print(f"  {kind}: {item}")

            # Every transition limit of the constraints file must reach the
            # timer unchanged from the generated file.
            limits = session["limits"]
            if limits is None or source["limits"] is None:
                verdict(False, f"{label}: no transition limits listed to compare")
            else:
                expected = source["limits"]
                lost = sorted(key for key in expected if key not in limits)
                looser = sorted(key for key in expected if key in limits and limits[key] > expected[key] + 1e-6)
                other = sorted(key for key in limits if key not in expected or limits[key] < expected[key] - 1e-6)
                verdict(not lost and not looser and not other,
                        f"{label}: {len(expected)} transition limits of the constraints file, {len(lost)} lost, "
                        f"{len(looser)} looser, {len(other)} tighter or added")
                for key in lost:
                    print(f"  lost: {describe(key)} {expected[key]:.4f} ns")
                for key in looser:
                    print(f"  looser: {describe(key)} {limits[key]:.4f} ns, constraints file {expected[key]:.4f} ns")
                for key in other:
                    print(f"  tighter or added: {describe(key)} {limits[key]:.4f} ns")

        # A port budget must count from a register that no clock gate
        # but its own clock's can stop or move.
        counts = session["reference_count"]
        gated = [f"{clock} {pin} ({state})" for clock, pin, state in session["references"] if state != "ungated"]
        if counts is None:
            verdict(False, f"{label}: the session did not list the reference registers")
        else:
            written, parsed = counts
            verdict(written == parsed and not gated,
                    f"{label}: {len(session['references'])} reference registers, {len(gated)} behind a clock gate "
                    f"or missing, {written - parsed} references unread")
            for item in gated:
                print(f"  {item}")

        for side, word in (("max", "setup"), ("min", "hold")):
            expected, key = signoff_figure(figures, word, mode, corner)
            measured = session["worst"].get(side)
            if expected is None or measured is None:
                verdict(False, f"{label} {word}: {'no figure: ' + key if expected is None else 'no worst slack in the log'}")
                continue
            difference = measured - expected
            verdict(abs(difference) <= TOLERANCE_NS,
                    f"{label} {word}: worst slack {measured:.4f} ns, sign-off {expected:.4f} ns "
                    f"({key}), {difference * 1000:+.1f} ps")

    print(f"check_handoff_sdc: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
