import argparse
import re
import sys
from pathlib import Path

TOLERANCE_NS = 1e-6

LIMIT = re.compile(r"^set_max_transition((?:\s+-\w+)*)\s+(\S+)\s+(\S.*)$")
CLOCK = re.compile(r"^create(?:_generated)?_clock\s")
NAME = re.compile(r"\s-name\s+(\S+)")
OBJECTS = re.compile(r"^\[(current_design|all_clocks|get_clocks|get_ports)(?:\s+\{([^}]*)\}|\s+(\S+))?\]$")
TARGET = re.compile(r"\[get_ports\s+(?:\{([^}]*)\}|([^\]\s]+))\]$")
PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
ATTRIBUTE = re.compile(r"^(\s*)(\w+)\s*:\s*([^;]*);")


class ConstraintError(Exception):
    pass


def matching(ports, pattern):
    """Ports that an SDC name pattern finds, where brackets are bus bits."""
    expression = re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char)
                                    for char in pattern) + "$")
    return [port for port in ports if expression.match(port)]


def commands(text):
    pending = ""
    for line in text.splitlines():
        stripped = line.strip()
        if not pending and (not stripped or stripped.startswith("#")):
            continue
        if stripped.endswith("\\"):
            pending += stripped[:-1] + " "
            continue
        yield pending + stripped
        pending = ""


def read_constraints(path, ports):
    """The transition limit that one mode's SDC puts on each port."""
    clocks = {}
    limits = []
    for command in commands(path.read_text()):
        if CLOCK.match(command):
            target = TARGET.search(command)
            names = (target.group(1) or target.group(2)).split() if target else []
            name = NAME.search(command)
            if not name and not names:
                raise ConstraintError(f"{path}: cannot name the clock: {command}")
            clocks[name.group(1) if name else names[0]] = names
            continue
        if not command.startswith("set_max_transition"):
            continue
        match = LIMIT.match(command)
        objects = OBJECTS.match(match.group(3)) if match else None
        if not objects:
            raise ConstraintError(f"{path}: cannot read the limit: {command}")
        flags = match.group(1).split()
        unknown = set(flags) - {"-clock_path", "-data_path", "-rise", "-fall"}
        if unknown:
            raise ConstraintError(f"{path}: cannot read the option {' '.join(sorted(unknown))}: {command}")
        names = (objects.group(2) or objects.group(3) or "").split()
        limits.append((flags, float(match.group(2)), objects.group(1), names))

    clock_sources = {}
    for clock, names in clocks.items():
        for pattern in names:
            for port in matching(ports, pattern):
                clock_sources.setdefault(port, set()).add(clock)

    # A clock's data-path limit holds every data input, whichever clock
    # launches it, so a data input takes the tightest of them.
    found = {}
    for flags, value, kind, names in limits:
        if kind == "current_design":
            targets = set(ports)
        elif kind == "get_ports":
            targets = {port for pattern in names for port in matching(ports, pattern)}
        else:
            chosen = set(clocks) if kind == "all_clocks" else set(names)
            missing = chosen - set(clocks)
            if missing:
                raise ConstraintError(f"{path}: no clock {' '.join(sorted(missing))} for a transition limit")
            clocked = {port for port, sources in clock_sources.items() if sources & chosen}
            data = {port for port in ports if port not in clock_sources}
            if "-clock_path" in flags:
                targets = clocked
            elif "-data_path" in flags:
                targets = data
            else:
                targets = clocked | data
        for port in targets:
            found[port] = min(found.get(port, value), value)
    return found, set(clock_sources)


def pin_groups(lines):
    """Each pin group of the view: name, first and last line, direction and
    the line of its own max_transition, outside its timing groups."""
    groups = []
    depth = 0
    current = None
    for index, line in enumerate(lines):
        match = PIN.match(line)
        if match and current is None:
            current = {"name": match.group(1), "start": index, "depth": depth, "direction": None,
                       "limit": None, "last_attribute": index, "nested": False}
        elif current is not None and depth == current["depth"] + 1 and not current["nested"]:
            attribute = ATTRIBUTE.match(line)
            if "{" in line:
                current["nested"] = True
            elif not line.strip().startswith("}"):
                current["last_attribute"] = index
            if attribute and attribute.group(2) == "direction":
                current["direction"] = attribute.group(3).strip()
            elif attribute and attribute.group(2) == "max_transition":
                current["limit"] = index
        depth += line.count("{") - line.count("}")
        if current is not None and depth == current["depth"]:
            current["end"] = index
            groups.append(current)
            current = None
    if depth != 0 or current is not None:
        raise ValueError("the view's groups do not close")
    return groups


def view_ports(lines):
    return [group["name"] for group in pin_groups(lines)]


def pin_limits(sdc_paths, ports):
    limits = {}
    clock_ports = set()
    for path in sdc_paths:
        found, clocked = read_constraints(path, ports)
        clock_ports |= clocked
        for port, value in found.items():
            limits[port] = min(limits.get(port, value), value)
    return limits, clock_ports


def write_view(lines, limits):
    groups = [group for group in pin_groups(lines) if group["direction"] in ("input", "inout")]
    missing = [group["name"] for group in groups if group["name"] not in limits]
    if missing:
        raise ConstraintError(f"no constraint sets a transition limit on {' '.join(missing[:5])}")
    result = list(lines)
    # Inserted lines shift the later groups, so they are placed last first.
    for group in sorted(groups, key=lambda item: item["start"], reverse=True):
        value = limits[group["name"]]
        if group["limit"] is not None:
            indent = ATTRIBUTE.match(result[group["limit"]]).group(1)
            result[group["limit"]] = f"{indent}max_transition : {value:.5f};"
        else:
            indent = re.match(r"\s*", result[group["last_attribute"]]).group(0)
            result.insert(group["last_attribute"] + 1, f"{indent}max_transition : {value:.5f};")
    return result, len(groups)


def without_input_limits(lines):
    dropped = {group["limit"] for group in pin_groups(lines)
               if group["direction"] in ("input", "inout") and group["limit"] is not None}
    return [line for index, line in enumerate(lines) if index not in dropped]


def check_view(path, router, limits, clock_ports):
    passed = 0
    failed = 0

    def verdict(ok, text):
        nonlocal passed, failed
        print(("PASS " if ok else "FAIL ") + text)
        if ok:
            passed += 1
        else:
            failed += 1

    lines = path.read_text().splitlines()
    name = path.stem
    faults = []
    compared = 0
    for group in pin_groups(lines):
        if group["direction"] not in ("input", "inout"):
            continue
        compared += 1
        expected = limits.get(group["name"])
        kind = "clock" if group["name"] in clock_ports else "data"
        if expected is None:
            faults.append(f"{group['name']}: no constraint sets a limit")
        elif group["limit"] is None:
            faults.append(f"{group['name']} ({kind}): no max_transition, constraints {expected:.4f} ns")
        else:
            value = float(ATTRIBUTE.match(lines[group["limit"]]).group(3))
            if value > expected + TOLERANCE_NS:
                faults.append(f"{group['name']} ({kind}): max_transition {value:.4f} ns, constraints {expected:.4f} ns")
    clocks = sorted(port for port in clock_ports if port in limits)
    verdict(compared > 0 and not faults,
            f"{name}: {compared} inputs within the constraints' transition limits "
            f"({', '.join(f'{port} {limits[port]:.3f}' for port in clocks)} ns on clocks), {len(faults)} faults")
    for fault in faults:
        print(f"  {fault}")

    # Apart from the inputs' limits the view must be the router's own, tables
    # and the outputs' limits included.
    if router is not None:
        if not router.exists():
            verdict(False, f"{name}: no router's view {router} to compare with")
        else:
            ours = without_input_limits(lines)
            theirs = without_input_limits(router.read_text().splitlines())
            differ = [index for index, (left, right) in enumerate(zip(ours, theirs)) if left != right]
            same = not differ and len(ours) == len(theirs)
            verdict(same, f"{name}: the router's view apart from the inputs' limits, "
                    f"{len(differ) + abs(len(ours) - len(theirs))} lines differ")
            for index in differ[:3]:
                print(f"  {ours[index].strip()} against {theirs[index].strip()}")
    return passed, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", nargs="+", required=True, type=Path, help="the constraints of every mode")
    parser.add_argument("--liberty", type=Path, help="the router's view")
    parser.add_argument("--output", type=Path)
    parser.add_argument("--check", nargs="+", type=Path, help="views to hold to the limits")
    parser.add_argument("--router", nargs="+", type=Path, help="the router's views, in the order of --check")
    options = parser.parse_args()
    if bool(options.check) == bool(options.liberty and options.output):
        parser.error("give --liberty with --output, or --check")

    try:
        if options.check:
            routers = options.router or [None] * len(options.check)
            if len(routers) != len(options.check):
                parser.error("--router needs one view for each of --check")
            passed = failed = 0
            for path, router in zip(options.check, routers):
                if not path.exists():
                    print(f"FAIL {path.stem}: no view {path}")
                    failed += 1
                    continue
                limits, clock_ports = pin_limits(options.sdc, view_ports(path.read_text().splitlines()))
                result = check_view(path, router, limits, clock_ports)
                passed += result[0]
                failed += result[1]
            print(f"view_limits: {passed} passed, {failed} failed")
            return 1 if failed else 0

        lines = options.liberty.read_text().splitlines()
        limits, clock_ports = pin_limits(options.sdc, view_ports(lines))
        result, count = write_view(lines, limits)
        options.output.write_text("\n".join(result) + "\n")
        clocks = ", ".join(f"{port} {limits[port]:.3f}" for port in sorted(clock_ports) if port in limits)
        print(f"view_limits: {options.output.name}: {count} inputs limited, clocks {clocks} ns")
        return 0
    except (ConstraintError, ValueError, OSError) as error:
        print(f"view_limits: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
