#!/usr/bin/env python3

import argparse
import gzip
import itertools
import re
import sys

# LIBERTY
LIBERTY_TOKEN = re.compile(
    r'(\w+)\s*\(\s*([^()]*?)\s*\)\s*\{|(\{)|(\})'
    r'|\b(direction|function|next_state|clocked_on|clear|preset)\s*:\s*"?([^";{}]*?)"?\s*;')
LIBERTY_COMMENT = re.compile(r'/\*.*?\*/', re.S)
LIBERTY_ATTRIBUTE = re.compile(r'\s*(direction|function|next_state|clocked_on|clear|preset)\s*:')
STATE_GROUPS = ("ff", "latch", "statetable", "ff_bank", "latch_bank")


class Cell:
    def __init__(self):
        self.directions = {}
        self.functions = {}
        self.state = None
        self.state_attributes = {}


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        # Keep only the lines that can open or close a group or hold an attribute we read, because the tables
        # make up most of a file and a full scan of them takes minutes.
        with opener(path, "rt") as handle:
            text = LIBERTY_COMMENT.sub("", handle.read())
        text = "\n".join(line for line in text.splitlines()
                         if "{" in line or "}" in line or LIBERTY_ATTRIBUTE.match(line))
        stack = []
        cell = pin = None
        for match in LIBERTY_TOKEN.finditer(text):
            group, argument, bare_open, close, attribute, value = match.groups()
            if group or bare_open:
                stack.append(group)
                argument = (argument or "").strip('" ')
                if group == "cell":
                    cell = cells[argument] = Cell()
                elif cell and len(stack) == 3 and group in ("pin", "bus"):
                    pin = argument
                elif cell and len(stack) == 3 and group in STATE_GROUPS:
                    cell.state = group
            elif close:
                if not stack:
                    raise ValueError("%s: unbalanced braces" % path)
                stack.pop()
                if len(stack) == 1:
                    cell = None
                elif len(stack) == 2:
                    pin = None
            elif cell and len(stack) == 3 and stack[-1] in ("pin", "bus"):
                if attribute == "direction":
                    cell.directions[pin] = value.strip()
                elif attribute == "function":
                    cell.functions[pin] = value.strip()
            elif cell and len(stack) == 3 and stack[-1] in STATE_GROUPS:
                cell.state_attributes[attribute] = value.strip()
        if stack:
            raise ValueError("%s: unbalanced braces" % path)
    return cells


# BOOLEAN FUNCTIONS
def parse_function(text):
    """Liberty function text as a nested tuple, with its variables."""
    tokens = re.findall(r"[A-Za-z_][\w.\[\]]*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ValueError("unparsed function %r" % text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = either()
            if take() != ")":
                raise ValueError("unbalanced function %r" % text)
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise ValueError("unparsed function %r" % text)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def both():
        node = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    tree = either()
    if peek() is not None:
        raise ValueError("unparsed function %r" % text)
    return tree, set(re.findall(r"[A-Za-z_][\w.\[\]]*", text))


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def single_input_sense(cell):
    """'buffer' or 'inverter' for a combinational cell of one input and one output, otherwise None."""
    inputs = [pin for pin, direction in cell.directions.items() if direction == "input"]
    outputs = [pin for pin, direction in cell.directions.items() if direction == "output"]
    if cell.state or len(inputs) != 1 or len(outputs) != 1 or outputs[0] not in cell.functions:
        return None
    tree, names = parse_function(cell.functions[outputs[0]])
    if names != {inputs[0]}:
        return None
    table = [evaluate(tree, {inputs[0]: value}) for value in (0, 1)]
    return {(0, 1): "buffer", (1, 0): "inverter"}.get(tuple(table))


def masked_by_scan_enable(cell, pin):
    """Why the pin can change the cell's state with SE at 0, or None when it cannot."""
    if cell.state != "ff" or "next_state" not in cell.state_attributes:
        return "it is not a flop"
    if pin == "SE":
        return "it is the flop's scan enable"
    if "SE" not in cell.directions:
        return "the flop has no SE pin"
    for name in ("clocked_on", "clear", "preset"):
        if pin in parse_function(cell.state_attributes.get(name, "0"))[1]:
            return "it is in the flop's %s function" % name
    for output, function in cell.functions.items():
        if pin in parse_function(function)[1]:
            return "it is in the function of output %s" % output
    tree, names = parse_function(cell.state_attributes["next_state"])
    others = sorted(names - {pin, "SE"})
    for values in itertools.product((0, 1), repeat=len(others)):
        assignment = dict(zip(others, values), SE=0)
        if evaluate(tree, dict(assignment, **{pin: 0})) != evaluate(tree, dict(assignment, **{pin: 1})):
            return "with SE at 0 the next state %s depends on it" % cell.state_attributes["next_state"]
    return None


# NETLIST
VERILOG_TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bodhBODH][0-9a-fA-FxzXZ_?]+|\d+)|(.)", re.S)
SIMPLE_NAME = re.compile(r"[A-Za-z_][\w$]*$")


def tokens_of(text):
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        escaped, name, number, symbol = match.groups()
        if escaped:
            name = escaped[1:] if SIMPLE_NAME.match(escaped[1:]) else escaped
        if name:
            tokens.append(("name", name))
        elif number:
            tokens.append(("number", number))
        elif symbol:
            tokens.append(("symbol", symbol))
    return tokens


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            tokens = tokens_of(handle.read())
        statements = []
        statement = []
        for token in tokens:
            if token == ("symbol", ";"):
                statements.append(statement)
                statement = []
            elif token == ("name", "endmodule"):
                statements.append(statement + [token])
                statement = []
            else:
                statement.append(token)
        if statement:
            raise ValueError("%s ends inside a statement" % path)

        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.pins = {}
        self.connections = {}
        self.unparsed = []
        found = inside = False
        for statement in statements:
            if not statement:
                continue
            if statement[0] == ("name", "module"):
                inside = len(statement) > 1 and statement[1] == ("name", top)
                if inside and found:
                    raise ValueError("%s: module %s is defined twice" % (path, top))
                found = found or inside
            elif statement[-1] == ("name", "endmodule"):
                inside = False
            elif inside and not self.read_statement(statement):
                self.unparsed.append(statement)
        if not found:
            raise ValueError("%s: no module %s" % (path, top))
        if inside:
            raise ValueError("%s: module %s has no endmodule" % (path, top))

    def read_statement(self, statement):
        words = [text for _, text in statement]
        if words[0] in ("input", "output", "inout", "wire"):
            return self.read_declaration(words)
        if words[0] == "assign":
            if len(statement) < 3:
                return False
            equal = words.index("=") if "=" in words else -1
            target = self.net_reference(statement[1:equal]) if equal > 0 else None
            source = self.net_reference(statement[equal + 1:]) if equal > 0 else None
            if not target or not source or len(target) != 1 or len(source) != 1:
                return False
            instance = "assign %s" % target[0]
            self.cells[instance] = "assign"
            self.pins[instance] = {}
            self.connect(instance, "A", source[0])
            self.connect(instance, "Y", target[0])
            return True
        if len(statement) >= 4 and statement[0][0] == "name" and statement[1][0] == "name" and words[2] == "(" \
                and words[-1] == ")":
            return self.read_instance(words[0], words[1], statement[3:-1])
        return False

    def read_declaration(self, words):
        width = None
        rest = words[1:]
        if rest and rest[0] == "[":
            if len(rest) < 5 or rest[2] != ":" or rest[4] != "]" or not (rest[1] + rest[3]).isdigit():
                return False
            width = (int(rest[1]), int(rest[3]))
            rest = rest[5:]
        names = rest[0::2]
        if not names or any(separator != "," for separator in rest[1::2]) or \
                any(not SIMPLE_NAME.match(name) and not name.startswith("\\") for name in names):
            return False
        for name in names:
            if width:
                self.widths[name] = width
            if words[0] != "wire":
                self.ports[name] = words[0]
                for bit in self.bits(name):
                    self.connect("port %s" % bit, "port", bit)
        return True

    def bits(self, name):
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]

    def net_reference(self, tokens):
        """The nets of a pin or assign expression, most significant first, or None if it is not understood."""
        words = [text for _, text in tokens]
        if not tokens:
            return []
        if words[0] == "{" and words[-1] == "}":
            nets = []
            part = []
            for token in tokens[1:-1] + [("symbol", ",")]:
                if token != ("symbol", ","):
                    part.append(token)
                    continue
                inner = self.net_reference(part) if part else None
                if inner is None:
                    return None
                nets += inner
                part = []
            return nets
        if len(tokens) == 1 and tokens[0][0] == "name":
            return self.bits(words[0])
        if len(tokens) == 1 and tokens[0][0] == "number":
            return ["constant"]
        if len(tokens) == 4 and tokens[0][0] == "name" and words[1] == "[" and words[2].isdigit() and words[3] == "]":
            return ["%s[%s]" % (words[0], words[2])]
        return None

    def read_instance(self, cell, instance, body):
        if instance in self.cells:
            return False
        pins = {}
        position = 0
        while position < len(body):
            words = [text for _, text in body[position:position + 3]]
            if len(words) < 3 or words[0] != "." or words[2] != "(":
                return False
            depth, end = 0, position + 2
            while end < len(body):
                depth += {"(": 1, ")": -1}.get(body[end][1], 0)
                if depth == 0:
                    break
                end += 1
            nets = self.net_reference(body[position + 3:end]) if end < len(body) else None
            if nets is None:
                return False
            pins[words[1]] = nets
            position = end + 1
            if position < len(body):
                if body[position][1] != ",":
                    return False
                position += 1
        self.cells[instance] = cell
        self.pins[instance] = {}
        for pin, nets in pins.items():
            for index, net in enumerate(nets):
                self.connect(instance, pin if len(nets) == 1 else "%s[%d]" % (pin, len(nets) - 1 - index), net)
        return True

    def connect(self, instance, pin, net):
        if net == "constant":
            return
        self.pins[instance] = self.pins.get(instance, {})
        self.pins[instance][pin] = net
        self.connections.setdefault(net, []).append((instance, pin))


# PROOF
class Proof:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.visited = set()
        self.sources = {}

    def direction(self, instance, pin):
        """Direction of a pin seen from its net: 'drives', 'loads', or an error message."""
        if instance.startswith("port "):
            return {"input": "drives", "output": "loads"}.get(self.netlist.ports[instance[5:].split("[")[0]],
                                                                 "inout port %s" % instance[5:])
        cell = self.netlist.cells[instance]
        if cell == "assign":
            return "drives" if pin == "Y" else "loads"
        if cell not in self.cells:
            return "cell %s of %s is in no Liberty file read" % (cell, instance)
        direction = self.cells[cell].directions.get(pin.split("[")[0])
        if direction is None:
            return "pin %s/%s is not in the Liberty of %s" % (instance, pin, cell)
        if direction not in ("input", "output"):
            return "pin %s/%s has direction %s in the Liberty of %s" % (instance, pin, direction, cell)
        return "drives" if direction == "output" else "loads"

    def driver_and_loads(self, net):
        self.visited.add(net)
        drivers, loads = [], []
        for instance, pin in self.netlist.connections.get(net, []):
            side = self.direction(instance, pin)
            if side == "drives":
                drivers.append((instance, pin))
            elif side == "loads":
                loads.append((instance, pin))
            else:
                raise ProofError("net %s: %s" % (net, side))
        if len(drivers) != 1:
            raise ProofError("net %s has %d drivers" % (net, len(drivers)))
        return drivers[0], loads

    def output_net(self, instance):
        cell = self.netlist.cells[instance]
        pin = "Y" if cell == "assign" else next(
            pin for pin, direction in self.cells[cell].directions.items() if direction == "output")
        net = self.netlist.pins[instance].get(pin)
        if net is None:
            raise ProofError("%s/%s (%s) drives nothing" % (instance, pin, cell))
        return net

    def input_net(self, instance):
        cell = self.netlist.cells[instance]
        pin = "A" if cell == "assign" else next(
            pin for pin, direction in self.cells[cell].directions.items() if direction == "input")
        net = self.netlist.pins[instance].get(pin)
        if net is None:
            raise ProofError("%s/%s (%s) is not connected" % (instance, pin, cell))
        return net

    def source(self, instance, pin):
        """The first driver behind an input pin that is not a buffer, the net it drives, and the buffers between."""
        net = self.netlist.pins[instance].get(pin)
        if net is None:
            raise ProofError("%s of %s is not connected" % (pin, instance))
        trail = []
        while net not in self.sources:
            if len(trail) > len(self.netlist.connections):
                raise ProofError("%s of %s sits on a loop of buffers" % (pin, instance))
            (driver, driver_pin), _ = self.driver_and_loads(net)
            cell = None if driver.startswith("port ") else self.netlist.cells[driver]
            if cell is None or cell != "assign" and single_input_sense(self.cells[cell]) != "buffer":
                self.sources[net] = (driver, driver_pin, net, 0)
                break
            trail.append((net, 0 if cell == "assign" else 1))
            net = self.input_net(driver)
        driver, driver_pin, driven, depth = self.sources[net]
        for name, step in reversed(trail):
            depth += step
            self.sources[name] = (driver, driver_pin, driven, depth)
        return self.sources[self.netlist.pins[instance][pin]]

    def buffer_depth(self, instance, pin, root):
        """Buffers between the root, an input port or the output of an instance, and an input pin."""
        driver, driver_pin, net, depth = self.source(instance, pin)
        if driver == root:
            return depth
        if driver.startswith("port "):
            raise ProofError("%s of %s: net %s comes from the input port %s, not %s" % (
                pin, instance, net, driver[5:], root[5:] if root.startswith("port ") else "the output of " + root))
        raise ProofError("%s of %s: net %s is driven by %s/%s (%s), which is not a buffer" % (
            pin, instance, net, driver, driver_pin, self.netlist.cells[driver]))

    def prove_port(self, port):
        """Every SI pin reached from the port, with buffers on the way and on its SE, or a ProofError."""
        reached = []
        pending = [(port, 0)]
        seen = set()
        while pending:
            net, depth = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            _, loads = self.driver_and_loads(net)
            if not loads:
                raise ProofError("net %s has no loads" % net)
            for instance, pin in loads:
                if instance.startswith("port "):
                    raise ProofError("%s reaches the output port %s" % (port, instance[5:]))
                cell = self.netlist.cells[instance]
                if cell == "assign":
                    pending.append((self.output_net(instance), depth))
                    continue
                sense = single_input_sense(self.cells[cell])
                if sense:
                    pending.append((self.output_net(instance), depth + 1))
                    continue
                reason = masked_by_scan_enable(self.cells[cell], pin)
                if reason:
                    raise ProofError("%s reaches %s/%s (%s), and %s" % (port, instance, pin, cell, reason))
                reached.append((instance, pin, depth, self.buffer_depth(instance, "SE", "port scan_en")))
        return reached

    def unparsed_on_proof(self):
        names = self.visited | {net.split("[")[0] for net in self.visited}
        for statement in self.netlist.unparsed:
            if names & {text for kind, text in statement if kind == "name"}:
                return " ".join(text for _, text in statement)[:200]
        return None


class ProofError(Exception):
    pass


def prove_scan_enables(netlist, cells, proof, root, enable_pins):
    """Failures, and the buffer depths from the root, for the SE pin of every scan flop of the module and for
    every input pin of the module's instances named in enable_pins."""
    failures, depths, pin_depths = [], [], []
    for instance, cell in sorted(netlist.cells.items()):
        library = cells.get(cell)
        enable_inputs = [pin for pin in enable_pins if library and library.directions.get(pin) == "input"]
        # Tap and fill cells connect to nothing in the netlist and cannot hold state.
        if cell == "assign" or not netlist.pins.get(instance) and not enable_inputs:
            continue
        if cell not in cells:
            failures.append("cell %s of %s is in no Liberty file read" % (cell, instance))
            continue

        for pin in enable_inputs:
            try:
                pin_depths.append(proof.buffer_depth(instance, pin, root))
            except (ProofError, ValueError) as error:
                failures.append(str(error))

        is_scan_flop = library.state == "ff" and "SE" in library.directions and "SI" in library.directions
        if is_scan_flop != cell.startswith("SDF"):
            failures.append("%s (%s) is %sa flop with SE and SI, against its name" % (
                instance, cell, "" if is_scan_flop else "not "))
            continue
        if not is_scan_flop:
            continue
        try:
            depths.append(proof.buffer_depth(instance, "SE", root))
        except (ProofError, ValueError) as error:
            failures.append(str(error))
    if not depths and not failures:
        failures.append("the module has no scan flops")
    if enable_pins and not pin_depths and not failures:
        failures.append("no instance of the module has an input pin %s" % " or ".join(enable_pins))
    return failures, depths, pin_depths


def prove_enable_gate(netlist, cells, proof, gate):
    """Failures, the gate's function, and the port, net and buffer depth behind each of its inputs."""
    cell = netlist.cells[gate]
    if cell not in cells:
        return ["cell %s of %s is in no Liberty file read" % (cell, gate)], None, {}

    # Gate function
    library = cells[cell]
    inputs = sorted(pin for pin, direction in library.directions.items() if direction == "input")
    outputs = [pin for pin, direction in library.directions.items() if direction == "output"]
    functions = "; ".join("%s = %s" % (pin, library.functions.get(pin, "no function")) for pin in outputs)
    try:
        tree, names = parse_function(library.functions[outputs[0]])
        table = [evaluate(tree, dict(zip(inputs, values))) for values in itertools.product((0, 1), repeat=2)]
        is_and = not library.state and len(inputs) == 2 and len(outputs) == 1 and names == set(inputs) and \
            table == [0, 0, 0, 1]
    except (IndexError, KeyError, ValueError):
        is_and = False
    if not is_and:
        return ["%s (%s) is not the AND of exactly two inputs: %s" % (gate, cell, functions or "no output")], None, {}

    # Gate inputs
    failures, sources = [], {}
    for pin in inputs:
        try:
            driver, driver_pin, net, depth = proof.source(gate, pin)
        except (ProofError, ValueError) as error:
            failures.append(str(error))
            continue
        if not driver.startswith("port "):
            failures.append("%s of %s: net %s is driven by %s/%s (%s), which is not a buffer" % (
                pin, gate, net, driver, driver_pin, netlist.cells[driver]))
            continue
        sources[pin] = (driver[5:], net, depth)
    controls = {"scan_en", "test_mode"}
    for pin, (port, net, _) in sorted(sources.items()):
        others = [sources[other][0] for other in inputs if other != pin and other in sources]
        wanted = controls - set(others) if set(others) <= controls else controls
        if port not in wanted:
            failures.append("%s of %s: net %s comes from the input port %s, not %s" % (
                pin, gate, net, port, " or ".join(sorted(wanted))))
    return failures, library.functions[outputs[0]], sources


def span(values):
    return "%d" % values[0] if min(values) == max(values) else "%d to %d" % (min(values), max(values))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", action="extend", required=True)
    parser.add_argument("--top", default="llc_subbank")
    parser.add_argument("--scan-enables", action="store_true",
                        help="prove instead that the SE pin of every scan flop (every SDF* cell) is buffered "
                             "from scan_en")
    parser.add_argument("--enable-gate", metavar="INSTANCE",
                        help="with --scan-enables, trace every SE to the output of this instance instead, and prove "
                             "that it is the AND of scan_en and test_mode")
    parser.add_argument("--enable-pins", nargs="+", default=[], metavar="PIN",
                        help="with --scan-enables, trace these input pins of every instance whose cell has them "
                             "as well")
    arguments = parser.parse_args()
    if (arguments.enable_gate or arguments.enable_pins) and not arguments.scan_enables:
        parser.error("--enable-gate and --enable-pins need --scan-enables")

    try:
        cells = read_liberty(arguments.liberty)
        netlist = Netlist(arguments.netlist, arguments.top)
    except (OSError, ValueError) as error:
        print("FAIL %s" % error)
        print("SCAN_IN PROOF FAIL: the netlist or the Liberty could not be read")
        return 1

    if arguments.scan_enables:
        proof = Proof(netlist, cells)
        gate = arguments.enable_gate
        root = gate or "port scan_en"
        failures, function, sources = [], None, {}
        depths, pin_depths = [], []
        for port in ("scan_en", "test_mode") if gate else ("scan_en",):
            if netlist.ports.get(port) != "input":
                failures.append("%s has no input port %s" % (arguments.top, port))
        # Without the gate every trace would fail on its missing output, so report the gate alone.
        if gate and not failures and netlist.cells.get(gate, "assign") == "assign":
            failures.append("%s has no instance %s" % (arguments.top, gate))
        if not failures:
            if gate:
                failures, function, sources = prove_enable_gate(netlist, cells, proof, gate)
            more, depths, pin_depths = prove_scan_enables(netlist, cells, proof, root, arguments.enable_pins)
            failures += more
        statement = proof.unparsed_on_proof()
        if statement:
            failures.append("unparsed statement on the nets of the proof: %s" % statement)
        for failure in failures:
            print("FAIL %s" % failure)
        if failures:
            print("SCAN ENABLE PROOF FAIL: %d failures, %d scan flops%s proved" % (
                len(failures), len(depths),
                " and %d %s pins" % (len(pin_depths), " or ".join(arguments.enable_pins)) if arguments.enable_pins
                else ""))
            return 1

        if not gate:
            print("scan flops %d, buffers from scan_en to SE %s" % (len(depths), span(depths)))
            print("SCAN ENABLE PROOF PASS: the SE pin of every scan flop of %s is buffered from scan_en, so with "
                  "scan_en at 1 every one of them loads SI and its D pin changes no state." % arguments.top)
            return 0
        pins = " or ".join(arguments.enable_pins)
        inputs = ", ".join("%s from %s (buffer depth %d)" % (pin, port, depth)
                           for pin, (port, _, depth) in sorted(sources.items()))
        print("%s (%s) = %s, %s" % (gate, netlist.cells[gate], function, inputs))
        print("scan flops %d, buffers from %s to SE %s" % (len(depths), gate, span(depths)))
        if pin_depths:
            print("%s pins %d, buffers from %s to %s %s" % (pins, len(pin_depths), gate, pins, span(pin_depths)))
        print("SCAN ENABLE PROOF PASS: the SE pins of %d scan flops (buffer depth %s)%s of %s are buffered from "
              "%s, whose output is scan_en AND test_mode, so every one of them is 0 while test_mode is low and 1 "
              "in shift, where every scan flop loads SI and its D pin changes no state." % (
                  len(depths), span(depths),
                  " and the %s pins of %d instances (buffer depth %s)" % (pins, len(pin_depths), span(pin_depths))
                  if pin_depths else "", arguments.top, gate))
        return 0

    failures = []
    ports = netlist.bits("scan_in")[::-1] if netlist.ports.get("scan_in") == "input" else []
    if not ports or netlist.ports.get("scan_en") != "input":
        failures.append("%s has no input ports scan_in and scan_en" % arguments.top)
        ports = []
    proof = Proof(netlist, cells)
    proved = 0
    for port in ports:
        try:
            reached = proof.prove_port(port)
        except (ProofError, ValueError) as error:
            failures.append(str(error))
            continue
        proved += 1
        print("%-11s SI pins %d, buffers or inverters to SI %s, buffers from scan_en to SE %s" % (
            port, len(reached), span([item[2] for item in reached]), span([item[3] for item in reached])))
    statement = proof.unparsed_on_proof()
    if statement:
        failures.append("unparsed statement on the nets of the proof: %s" % statement)
        proved = 0

    for failure in failures:
        print("FAIL %s" % failure)
    if failures:
        print("SCAN_IN PROOF FAIL: %d of %d scan_in ports proved" % (proved, len(ports)))
        return 1
    print("SCAN_IN PROOF PASS: every pin reached from %s is the SI of a scan flop whose SE is buffered from "
          "scan_en." % ", ".join(ports))
    print("With scan_en at 0 every flop reached from scan_in loads D, so a path ending at the partition's scan_in "
          "pins cannot change any state in func or capture mode.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
