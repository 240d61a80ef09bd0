#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
import time
import tomllib
from collections import defaultdict, deque
from pathlib import Path


class CheckError(Exception):
    pass


def unquote(token):
    if len(token) >= 2 and token[0] == '"' and token[-1] == '"':
        return token[1:-1]
    return token


def variables(expression):
    return set(re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*", expression or ""))


# LIBERTY
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\n|[{}();:,]|[^\s{}();:,"]+')


class Group:
    __slots__ = ("kind", "args", "attrs", "groups")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    tokens = LIBERTY_TOKEN.findall(text)
    root = Group("file", [])
    stack = [root]
    count = len(tokens)
    index = 0

    def fail(at, why):
        context = " ".join(token for token in tokens[max(0, at - 8):at + 8] if token != "\n")
        raise CheckError(f"{path}: cannot parse the Liberty file ({why}) near '{context}'")

    while index < count:
        token = tokens[index]
        if token == "\n":
            index += 1
            continue
        if token == "}":
            stack.pop()
            if not stack:
                fail(index, "unbalanced brace")
            index += 1
            continue
        if token in ("{", "(", ")", ";", ":", ","):
            fail(index, f"unexpected '{token}'")
        following = tokens[index + 1] if index + 1 < count else ""
        if following == ":":
            end = index + 2
            values = []
            # Some kits end a simple attribute at the line end, without ';'.
            while end < count and tokens[end] not in (";", "}", "\n"):
                if tokens[end] in (":", "{", "("):
                    fail(end, "attribute without an end")
                values.append(unquote(tokens[end]))
                end += 1
            stack[-1].attrs[token] = " ".join(values)
            index = end + 1 if end < count and tokens[end] == ";" else end
        elif following == "(":
            end = index + 2
            args = []
            while end < count and tokens[end] != ")":
                if tokens[end] in ("{", "}", "(", ";"):
                    fail(end, "unclosed argument list")
                if tokens[end] not in (",", "\n"):
                    args.append(unquote(tokens[end]))
                end += 1
            end += 1
            while end < count and tokens[end] == "\n" and end + 1 < count and tokens[end + 1] == "{":
                end += 1
            if end < count and tokens[end] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 1
            else:
                stack[-1].attrs.setdefault(token, args)
                index = end + 1 if end < count and tokens[end] == ";" else end
        else:
            fail(index, f"'{token}' is neither an attribute nor a group")
    if len(stack) != 1:
        raise CheckError(f"{path}: cannot parse the Liberty file (unclosed group)")
    return root


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.inputs = set()
        self.outputs = set()
        self.arcs = {}             # output pin -> input pins it depends on
        self.constant = {}         # output pin -> '0' or '1'
        self.clock = set()
        self.data = set()          # pins whose setup window a reset edge can hit
        self.asynchronous = set()
        self.test = set()
        self.static = set()        # pins with no role, allowed only when tied off
        self.gated_output = set()

    def role(self, pin):
        if pin in self.outputs:
            return "output"
        for role in ("clock", "data", "asynchronous", "test", "static"):
            if pin in getattr(self, role):
                return role
        if self.kind == "comb" and pin in self.inputs:
            return "data"
        return None


def bus_base(name):
    return re.sub(r"\[.*$", "", name)


def cell_pins(cell_group):
    pins = {}
    for group in cell_group.groups:
        if group.kind == "pin":
            for name in group.args:
                pins.setdefault(bus_base(name), []).append(group)
        elif group.kind == "bus":
            name = group.args[0]
            pins.setdefault(name, []).append(group)
            for member in group.find("pin"):
                pins[name].append(member)
    return pins


def pin_attribute(groups, attribute):
    for group in groups:
        if attribute in group.attrs:
            return group.attrs[attribute]
    return None


def timing_types(groups):
    types = set()
    related = set()
    for group in groups:
        for timing in group.find("timing"):
            types.add(timing.attrs.get("timing_type", "combinational"))
            related |= variables(timing.attrs.get("related_pin", ""))
    return types, related


def build_cell(group):
    cell = Cell(group.args[0])
    pins = cell_pins(group)
    for name, groups in pins.items():
        direction = pin_attribute(groups, "direction")
        if direction == "input":
            cell.inputs.add(name)
        elif direction == "output":
            cell.outputs.add(name)
        elif direction == "internal":
            continue
        else:
            raise CheckError(f"cell {cell.name}: pin {name} has direction '{direction}'")

    scan = set()
    for test_cell in group.find("test_cell"):
        for pin in test_cell.find("pin"):
            if pin.attrs.get("signal_type") in ("test_scan_in", "test_scan_enable", "test_scan_clock"):
                scan.update(bus_base(name) for name in pin.args)

    flops = group.find("ff") + group.find("ff_bank")
    latches = group.find("latch") + group.find("latch_bank")
    if "clock_gating_integrated_cell" in group.attrs:
        cell.kind = "gate"
        for name, groups in pins.items():
            if pin_attribute(groups, "clock_gate_enable_pin") == "true":
                cell.data.add(name)
            elif pin_attribute(groups, "clock_gate_test_pin") == "true":
                cell.test.add(name)
            elif pin_attribute(groups, "clock_gate_clock_pin") == "true":
                cell.clock.add(name)
            elif pin_attribute(groups, "clock_gate_out_pin") == "true":
                cell.gated_output.add(name)
    elif flops or latches:
        cell.kind = "flop" if flops else "latch"
        for state in flops:
            cell.clock |= variables(state.attrs.get("clocked_on")) | variables(state.attrs.get("clocked_on_also"))
            cell.data |= variables(state.attrs.get("next_state"))
        for state in latches:
            cell.clock |= variables(state.attrs.get("enable"))
            cell.data |= variables(state.attrs.get("data_in"))
        for state in flops + latches:
            cell.asynchronous |= variables(state.attrs.get("clear")) | variables(state.attrs.get("preset"))
        cell.test = scan & cell.inputs
        cell.data = (cell.data & cell.inputs) - cell.test
        cell.clock &= cell.inputs
        cell.asynchronous &= cell.inputs
        if cell.kind == "latch":
            cell.data |= cell.clock
            cell.clock = set()
    elif group.find("memory") or group.find("statetable") or any(
            timing_types(groups)[0] & {"setup_rising", "setup_falling", "rising_edge", "falling_edge"}
            for groups in pins.values()):
        cell.kind = "macro"
        for name in cell.inputs:
            types, related = timing_types(pins[name])
            if pin_attribute(pins[name], "clock") == "true":
                cell.clock.add(name)
            elif types & {"setup_rising", "setup_falling", "hold_rising", "hold_falling"}:
                cell.data.add(name)
            elif types & {"recovery_rising", "recovery_falling", "removal_rising", "removal_falling"}:
                cell.asynchronous.add(name)
            else:
                cell.static.add(name)
            cell.clock |= related & cell.inputs
        cell.data -= cell.clock
        cell.static -= cell.clock
    elif not cell.outputs:
        cell.kind = "passive"
        cell.static = set(cell.inputs)
    else:
        cell.kind = "comb"
        for name in cell.outputs:
            function = pin_attribute(pins[name], "function")
            if function is None:
                raise CheckError(f"cell {cell.name}: output {name} has no function and the cell holds no state")
            if function.strip() in ("0", "1"):
                cell.constant[name] = function.strip()
            cell.arcs[name] = (variables(function) | variables(pin_attribute(pins[name], "three_state"))) & cell.inputs
        unused = cell.inputs - set().union(*cell.arcs.values()) if cell.arcs else cell.inputs
        if unused:
            raise CheckError(f"cell {cell.name}: inputs {sorted(unused)} reach no output function")

    unknown = sorted(name for name in cell.inputs if cell.role(name) is None)
    if unknown:
        raise CheckError(f"cell {cell.name} ({cell.kind}): no role for pins {unknown}")
    return cell


class Cells:
    """The Liberty cells, each modelled when the netlist first uses it."""

    def __init__(self, paths):
        self.groups = {}
        self.models = {}
        for path in paths:
            if not Path(path).is_file():
                raise CheckError(f"missing Liberty file {path}")
            for library in parse_liberty(path).find("library"):
                for group in library.find("cell"):
                    self.groups.setdefault(group.args[0], group)
        if not self.groups:
            raise CheckError("the Liberty files hold no cells")

    def get(self, name):
        if name not in self.models:
            if name not in self.groups:
                return None
            self.models[name] = build_cell(self.groups[name])
        return self.models[name]

    def __getitem__(self, name):
        return self.models[name]


# NETLIST
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+|[^\s]")


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    def __init__(self):
        self.top = None
        self.ports = {}            # net -> direction
        self.instances = []
        self.assigns = []          # (target net, source net)


def constant_bits(token):
    match = re.fullmatch(r"(\d*)\s*'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", token)
    size = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "d":
        bits = bin(int(digits))[2:]
    else:
        width = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += "x" * width
            else:
                bits += bin(int(digit, 16))[2:].zfill(width)
    bits = bits[-size:].rjust(size, "0")
    return [f"'{bit}" for bit in bits]


def parse_netlist(path):
    if not Path(path).is_file():
        raise CheckError(f"missing netlist {path}")
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = [token[1:] if token.startswith("\\") else token for token in VERILOG_TOKEN.findall(text)]
    netlist = Netlist()
    ranges = {}
    position = 0
    count = len(tokens)

    def fail(why):
        context = " ".join(tokens[max(0, position - 8):position + 8])
        raise CheckError(f"{path}: cannot parse the netlist ({why}) near '{context}'")

    def take(expected=None):
        nonlocal position
        if position >= count:
            fail("unexpected end")
        token = tokens[position]
        if expected is not None and token != expected:
            fail(f"expected '{expected}', found '{token}'")
        position += 1
        return token

    def peek():
        return tokens[position] if position < count else ""

    def number():
        token = take()
        if not token.isdigit():
            fail(f"expected a number, found '{token}'")
        return int(token)

    def name_bits(name):
        if name in ranges:
            msb, lsb = ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def expression():
        token = peek()
        if token == "{":
            take("{")
            if peek().isdigit() and tokens[position + 1] == "{":
                repeat = number()
                inner = expression()
                take("}")
                return inner * repeat
            bits = expression()
            while peek() == ",":
                take(",")
                bits += expression()
            take("}")
            return bits
        if "'" in token:
            take()
            return constant_bits(token)
        if token.isdigit():
            take()
            return constant_bits(f"32'd{token}")
        name = take()
        if name in ("[", "]", "{", "}", "(", ")", ",", ";", ".", "=", ":"):
            fail(f"unexpected '{name}'")
        if peek() == "[":
            take("[")
            high = number()
            low = high
            if peek() == ":":
                take(":")
                low = number()
            take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return name_bits(name)

    def declaration(kind):
        span = None
        if peek() == "[":
            take("[")
            msb = number()
            take(":")
            lsb = number()
            take("]")
            span = (msb, lsb)
        while True:
            name = take()
            if span:
                ranges[name] = span
            if kind in ("input", "output", "inout"):
                for bit in name_bits(name):
                    netlist.ports[bit] = kind
            if peek() == ",":
                take(",")
                continue
            take(";")
            return

    take("module")
    netlist.top = take()
    if peek() == "(":
        depth = 0
        while True:
            token = take()
            depth += token == "("
            depth -= token == ")"
            if depth == 0:
                break
    take(";")
    while True:
        token = take()
        if token == "endmodule":
            break
        if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            declaration(token)
        elif token == "assign":
            target = expression()
            take("=")
            source = expression()
            take(";")
            if len(target) != len(source):
                fail("assignment of unequal widths")
            netlist.assigns.extend(zip(target, source))
        elif re.match(r"[A-Za-z_]", token):
            instance = Instance(take(), token)
            take("(")
            while peek() != ")":
                take(".")
                pin = take()
                take("(")
                bits = [] if peek() == ")" else expression()
                take(")")
                instance.pins[pin] = bits
                if peek() != ")":
                    take(",")
            take(")")
            take(";")
            netlist.instances.append(instance)
        else:
            fail(f"unexpected '{token}'")
    if position != count:
        fail("more than one module; a flat netlist is expected")
    return netlist


# RTL HIERARCHY
def synchronizer_scopes(file_list, top, kinds):
    """Scope patterns (regular expressions over instance names) of every synchronizer instance."""
    list_path = Path(file_list)
    if not list_path.is_file():
        raise CheckError(f"missing RTL file list {file_list}")
    text = ""
    for line in list_path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith(("#", "+", "-", "//")):
            continue
        source = Path(line) if Path(line).is_file() else list_path.parent / line
        if not source.is_file():
            raise CheckError(f"missing RTL source {line} named in {file_list}")
        text += source.read_text() + "\n"
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    bodies = dict(re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S))
    for name in kinds:
        if name not in bodies:
            raise CheckError(f"the RTL defines no module {name}")
    if top not in bodies:
        raise CheckError(f"the RTL defines no module {top}, the netlist's top")

    names = "|".join(sorted(map(re.escape, bodies), key=len, reverse=True))
    instance_pattern = re.compile(
        rf"\b({names})\s*(?:#\s*\((?:[^()]|\((?:[^()]|\([^()]*\))*\))*\))?\s*([A-Za-z_]\w*)\s*\(")
    block_pattern = re.compile(r"\bbegin\b(?:\s*:\s*(\w+))?|\bend\b")
    children = {}
    for module, body in bodies.items():
        found = []
        for match in instance_pattern.finditer(body):
            if match.group(1) == module or match.group(2) in ("if", "for", "case"):
                continue
            labels = []
            for block in block_pattern.finditer(body, 0, match.start()):
                if block.group(0).startswith("begin"):
                    labels.append(block.group(1))
                elif labels:
                    labels.pop()
            scope = [rf"{re.escape(label)}(?:\[\d+\])?" for label in labels if label]
            found.append((match.group(1), scope + [re.escape(match.group(2))]))
        for name in kinds:
            written = len(re.findall(rf"^\s*{name}\b", body, flags=re.M))
            read = sum(child == name for child, _ in found)
            if written != read:
                raise CheckError(f"module {module}: cannot read every instance of {name}")
        children[module] = found

    scopes = []

    def walk(module, path, depth):
        if depth > 64:
            raise CheckError(f"the RTL hierarchy under {top} is recursive")
        for child, scope in children[module]:
            if child in kinds:
                scopes.append((child, kinds[child], path + scope))
            else:
                walk(child, path + scope, depth + 1)

    walk(top, [], 0)
    return [(module, kind, re.compile(r"\.".join(path) + r"\.[^.]+")) for module, kind, path in scopes]


# DESIGN GRAPH
def display(name):
    return re.sub(r"\$[\w$]*$", "", name)


class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for net, direction in netlist.ports.items():
            if direction == "input":
                self.drive(net, ("port", net))
        for index, instance in enumerate(netlist.instances):
            cell = cells.get(instance.cell)
            if cell is None:
                raise CheckError(f"instance {instance.name}: cell {instance.cell} is in no Liberty file")
            for pin, bits in instance.pins.items():
                if cell.role(pin) is None:
                    raise CheckError(f"instance {instance.name}: cell {cell.name} has no pin {pin}")
                for net in bits:
                    if pin in cell.outputs or pin in cell.gated_output:
                        self.drive(net, (index, pin))
                    else:
                        self.loads[net].append((index, pin))
        for target, source in netlist.assigns:
            self.drive(target, ("assign", source))
            self.loads[source].append(("assign", target))
        for index, instance in enumerate(netlist.instances):
            cell = cells[instance.cell]
            for pin in cell.static:
                for net in instance.pins.get(pin, []):
                    if not self.constant(net):
                        raise CheckError(f"instance {instance.name}: pin {pin} of {cell.name} has no known role "
                                         f"and is not tied off")

    def drive(self, net, source):
        if net.startswith("'"):
            raise CheckError(f"a constant is driven by {source}")
        if net in self.driver:
            raise CheckError(f"net {net} has more than one driver")
        self.driver[net] = source

    def constant(self, net):
        seen = set()
        while net not in seen:
            seen.add(net)
            if net.startswith("'"):
                return True
            source = self.driver.get(net)
            if source is None:
                return False
            if source[0] == "assign":
                net = source[1]
                continue
            if source[0] == "port":
                return False
            instance = self.netlist.instances[source[0]]
            return source[1] in self.cells[instance.cell].constant
        return False

    def cell(self, index):
        return self.cells[self.netlist.instances[index].cell]

    def nets(self, index, pins):
        instance = self.netlist.instances[index]
        return [net for pin in pins for net in instance.pins.get(pin, [])]


def held_test_inputs(design):
    """Inputs that reach a test or scan pin through buffers and inverters alone."""
    found = set()
    for port, direction in design.netlist.ports.items():
        if direction != "input":
            continue
        queue = deque([port])
        seen = {port}
        while queue and port not in found:
            net = queue.popleft()
            for load in design.loads.get(net, []):
                if load[0] == "assign":
                    if load[1] not in seen:
                        seen.add(load[1])
                        queue.append(load[1])
                    continue
                index, pin = load
                cell = design.cell(index)
                if pin in cell.test:
                    found.add(port)
                    break
                if cell.kind == "comb" and len(cell.inputs) == 1:
                    for net_out in design.nets(index, cell.outputs):
                        if net_out not in seen:
                            seen.add(net_out)
                            queue.append(net_out)
    return found


class ResetTrace:
    """Which reset inputs, or flops without an asynchronous control, assert each asynchronous pin."""

    def __init__(self, design, ignored):
        self.design = design
        self.ignored = ignored
        self.net_memo = {}
        self.instance_memo = {}

    def instance(self, index):
        if index in self.instance_memo:
            return self.instance_memo[index]
        self.instance_memo[index] = frozenset()
        design = self.design
        cell = design.cell(index)
        roots = set()
        for net in design.nets(index, cell.asynchronous):
            roots |= self.net(net)
        self.instance_memo[index] = frozenset(roots)
        return self.instance_memo[index]

    def net(self, net):
        if net in self.net_memo:
            return self.net_memo[net]
        self.net_memo[net] = frozenset()
        design = self.design
        roots = set()
        source = design.driver.get(net)
        if net.startswith("'"):
            pass
        elif source is None:
            raise CheckError(f"net {net} reaches an asynchronous pin and has no driver")
        elif source[0] == "port":
            if source[1] not in self.ignored:
                roots.add(source[1])
        elif source[0] == "assign":
            roots |= self.net(source[1])
        else:
            index, pin = source
            cell = design.cell(index)
            name = display(design.netlist.instances[index].name)
            if cell.kind == "comb":
                for net_in in design.nets(index, cell.arcs.get(pin, ())):
                    roots |= self.net(net_in)
            elif cell.kind in ("flop", "latch"):
                roots |= self.instance(index) or {name}
            else:
                roots.add(name)
        self.net_memo[net] = frozenset(roots)
        return self.net_memo[net]


# CROSSINGS
class Crossing:
    __slots__ = ("source", "source_resets", "destination", "destination_resets", "kind", "pins", "status", "entry")

    def __init__(self, source, source_resets, destination, destination_resets, kind, pins):
        self.source = source
        self.source_resets = source_resets
        self.destination = destination
        self.destination_resets = destination_resets
        self.kind = kind
        self.pins = pins
        self.status = None
        self.entry = None


def find_crossings(design, resets, scopes, ignored):
    netlist = design.netlist
    trace = ResetTrace(design, ignored)
    instances = netlist.instances
    sequential = [index for index, instance in enumerate(instances)
                  if design.cells[instance.cell].kind in ("flop", "latch", "gate", "macro")]

    # reset sets of flops, latches and macros
    resets_of = {}
    for index in sequential:
        if design.cell(index).kind != "gate":
            resets_of[index] = trace.instance(index)

    # A gate's destination set is what every element it clocks shares.
    for index in sequential:
        cell = design.cell(index)
        if cell.kind != "gate":
            continue
        clocked = []
        queue = deque(design.nets(index, cell.gated_output))
        seen = set(queue)
        while queue:
            net = queue.popleft()
            for load in design.loads.get(net, []):
                if load[0] == "assign":
                    follow = [load[1]]
                else:
                    load_cell = design.cell(load[0])
                    follow = []
                    if load_cell.kind == "comb":
                        follow = [out for out in load_cell.outputs if load[1] in load_cell.arcs[out]]
                        follow = design.nets(load[0], follow)
                    elif load_cell.kind == "gate" and load[1] in load_cell.clock:
                        follow = design.nets(load[0], load_cell.gated_output)
                    elif load_cell.kind in ("flop", "macro") and load[1] in load_cell.clock:
                        clocked.append(resets_of[load[0]])
                    elif load_cell.kind == "latch" and load[1] in load_cell.data:
                        clocked.append(resets_of[load[0]])
                for net_next in follow:
                    if net_next not in seen:
                        seen.add(net_next)
                        queue.append(net_next)
        resets_of[index] = frozenset.intersection(*clocked) if clocked else frozenset()

    # synchronizer stages, exempt as destinations
    exempt = set()
    members = defaultdict(list)
    flops = [index for index in sequential if design.cell(index).kind == "flop"]
    for index in flops:
        name = display(instances[index].name)
        for module, kind, pattern in scopes:
            match = pattern.fullmatch(name)
            if match:
                members[(module, kind, name.rsplit(".", 1)[0])].append(index)
                break
    for (module, kind, scope), group in members.items():
        if kind == "all":
            exempt.update(group)
            continue
        outputs = {net: index for index in group for net in design.nets(index, design.cell(index).outputs)}
        for index in group:
            fed = False
            for net in design.nets(index, design.cell(index).data):
                passed = set()
                while net not in passed:
                    passed.add(net)
                    if net in outputs:
                        fed = True
                        break
                    source = design.driver.get(net)
                    if source is None or source[0] == "port":
                        break
                    if source[0] == "assign":
                        net = source[1]
                        continue
                    source_cell = design.cell(source[0])
                    if source_cell.kind != "comb" or len(source_cell.inputs) != 1:
                        break
                    net = design.nets(source[0], source_cell.inputs)[0]
            if not fed:
                exempt.add(index)

    # destination pins, and the comb fan-out of each net
    endpoints = defaultdict(list)
    fanout = defaultdict(list)
    for net, loads in design.loads.items():
        for load in loads:
            if load[0] == "assign":
                fanout[net].append(load[1])
                continue
            index, pin = load
            cell = design.cell(index)
            if cell.kind == "comb":
                fanout[net].extend(design.nets(index, [out for out in cell.outputs if pin in cell.arcs[out]]))
            elif pin in cell.data:
                endpoints[net].append((index, pin))

    watched = frozenset(resets)
    cleared = {reset: 0 for reset in resets}
    crossings = []
    for index in sequential:
        source_resets = resets_of[index]
        if not (source_resets & watched) or design.cell(index).kind == "gate":
            continue
        for reset in source_resets & watched:
            cleared[reset] += 1
        start = design.nets(index, design.cell(index).outputs)
        seen = set(start)
        queue = deque(start)
        reached = defaultdict(set)
        while queue:
            net = queue.popleft()
            for target, pin in endpoints.get(net, ()):
                reached[target].add(pin)
            for net_next in fanout.get(net, ()):
                if net_next not in seen:
                    seen.add(net_next)
                    queue.append(net_next)
        for target, pins in reached.items():
            if (source_resets & watched) - resets_of[target]:
                crossing = Crossing(display(instances[index].name), source_resets,
                                    display(instances[target].name), resets_of[target],
                                    design.cell(target).kind, sorted(pins))
                crossing.status = "exempt" if target in exempt else None
                crossings.append(crossing)
    crossings.sort(key=lambda crossing: (crossing.source, crossing.destination))
    return crossings, len(exempt), cleared


# ACCEPTED CROSSINGS
def read_entries(path):
    if not Path(path).is_file():
        raise CheckError(f"missing crossing list {path}")
    try:
        data = tomllib.loads(Path(path).read_text())
    except tomllib.TOMLDecodeError as error:
        raise CheckError(f"{path}: {error}")
    unknown = set(data) - {"crossing"}
    if unknown:
        raise CheckError(f"{path}: unknown tables {sorted(unknown)}")
    entries = data.get("crossing", [])
    for number, entry in enumerate(entries, 1):
        if set(entry) != {"source", "destination", "reason"}:
            raise CheckError(f"{path}: crossing {number} must have exactly source, destination and reason")
        for key in entry:
            if not isinstance(entry[key], str) or not entry[key].strip():
                raise CheckError(f"{path}: crossing {number} has an empty {key}")
    return entries


def judge(crossings, entries):
    used = [0] * len(entries)
    for crossing in crossings:
        if crossing.status == "exempt":
            continue
        crossing.status = "unlisted"
        for number, entry in enumerate(entries):
            if fnmatch.fnmatchcase(crossing.source, entry["source"]) and \
                    fnmatch.fnmatchcase(crossing.destination, entry["destination"]):
                crossing.status = "listed"
                crossing.entry = number + 1
                used[number] += 1
                break
    return [entries[number] for number, count in enumerate(used) if count == 0]


def check(netlist_path, liberty_paths, rtl, synchronizers, reset_synchronizers, resets, test_inputs=()):
    cells = Cells(liberty_paths)
    netlist = parse_netlist(netlist_path)
    for name in list(resets) + list(test_inputs):
        if netlist.ports.get(name) != "input":
            raise CheckError(f"the netlist has no input {name}")
    kinds = {name: "first" for name in synchronizers}
    kinds.update({name: "all" for name in reset_synchronizers})
    scopes = synchronizer_scopes(rtl, netlist.top, kinds)
    design = Design(netlist, cells)
    ignored = held_test_inputs(design) | set(test_inputs)
    crossings, exempt_flops, cleared = find_crossings(design, resets, scopes, ignored)
    return design, ignored, crossings, exempt_flops, cleared


def register(name):
    return re.sub(r"\[\d+\]$", "", name)


def names(resets):
    return ",".join(sorted(resets)) or "-"


def main():
    parser = argparse.ArgumentParser(description="Reset-domain crossings of a flat gate-level netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--rtl", required=True, help="file list of the RTL, for the synchronizer instances")
    parser.add_argument("--synchronizer", nargs="*", default=[],
                        help="module whose first stage takes asynchronous edges")
    parser.add_argument("--reset-synchronizer", nargs="*", default=[],
                        help="module whose every flop takes asynchronous edges")
    parser.add_argument("--resets", nargs="+", required=True, help="reset inputs whose crossings are checked")
    parser.add_argument("--test-inputs", nargs="*", default=[],
                        help="inputs held inactive in function, besides those found on test pins")
    parser.add_argument("--crossings", required=True, help="TOML list of accepted crossings")
    parser.add_argument("--report", help="file for the list of every crossing")
    args = parser.parse_args()

    started = time.time()
    try:
        entries = read_entries(args.crossings)
        design, ignored, crossings, exempt_flops, cleared = check(args.netlist, args.liberty, args.rtl, args.synchronizer,
                                                          args.reset_synchronizer, args.resets, args.test_inputs)
    except (CheckError, OSError, UnicodeDecodeError) as error:
        print(f"rdc_check: FAIL {error}")
        return 1
    stale = judge(crossings, entries)

    # SUMMARY
    print(f"netlist {args.netlist}: {len(design.netlist.instances)} instances")
    print("flops and latches that each checked reset clears at once: "
          + ", ".join(f"{reset} {count}" for reset, count in cleared.items()))
    print(f"test inputs left out of the reset trace: {' '.join(sorted(ignored)) or 'none'}")
    print(f"synchronizer flops exempt as destinations: {exempt_flops}")
    groups = defaultdict(list)
    for crossing in crossings:
        key = (crossing.status, register(crossing.source), names(crossing.source_resets),
               register(crossing.destination), names(crossing.destination_resets), crossing.kind)
        groups[key].append(crossing)
    print()
    print("status  source register  its resets  destination register  its resets  kind  pins  crossings")
    for key, members in sorted(groups.items(), key=lambda item: (item[0][0] != "unlisted",) + item[0]):
        pins = sorted(set().union(*(crossing.pins for crossing in members)))
        entry = {crossing.entry for crossing in members if crossing.entry}
        status = key[0] + "".join(f" #{number}" for number in sorted(entry))
        print("  ".join((status,) + key[1:]) + f"  {','.join(pins)}  {len(members)}")
    for entry in stale:
        print(f"stale entry: source '{entry['source']}', destination '{entry['destination']}'")

    # EVERY CROSSING
    lines = ["status  source  its resets  destination  its resets  kind  pins"]
    for crossing in crossings:
        status = crossing.status + (f" #{crossing.entry}" if crossing.entry else "")
        lines.append(f"{status}  {crossing.source}  {names(crossing.source_resets)}  {crossing.destination}  "
                     f"{names(crossing.destination_resets)}  {crossing.kind}  {','.join(crossing.pins)}")
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(lines) + "\n")
        print(f"every crossing: {args.report}")
    else:
        print()
        print("\n".join(lines))

    counts = defaultdict(int)
    for crossing in crossings:
        counts[crossing.status] += 1
    failed = counts["unlisted"] > 0 or bool(stale)
    print(f"rdc_check: {len(crossings)} crossings, {counts['exempt']} exempt, {counts['listed']} listed, "
          f"{counts['unlisted']} unlisted, {len(stale)} stale entries: {'FAIL' if failed else 'PASS'} "
          f"({time.time() - started:.0f} s)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
