#!/usr/bin/env python3

import argparse
import gzip
import itertools
import os
import re
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_in_proof import Cell, Netlist, Proof, evaluate, parse_function, read_liberty  # noqa: E402

# LIBERTY STATE VARIABLES
# The shared reader keeps the kind of a cell's state group but not its variables, and ASAP7 names them both ways
# round (ff (IQN,IQNN) and ff (IQ,IQN)), so the outputs of a cleared flop cannot be told from the pin names.
STATE_HEADER = re.compile(
    r'\bcell\s*\(\s*"?([^"()\s]+)"?\s*\)|\b(ff|latch)\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{([^{}]*)\}')
LATCH_ATTRIBUTE = re.compile(r'\b(data_in|enable)\s*:\s*"([^"]*)"')


def read_cells(paths):
    cells = {}
    for path in paths:
        found = read_liberty([path])
        cells.update(found)
        if not any(cell.state in ("ff", "latch") for cell in found.values()):
            continue
        with (gzip.open if path.endswith(".gz") else open)(path, "rt") as handle:
            text = handle.read()
        name = None
        for match in STATE_HEADER.finditer(text):
            if match.group(1):
                name = match.group(1)
            elif name in found:
                found[name].variables = (match.group(3), match.group(4))
                found[name].state_attributes.update(LATCH_ATTRIBUTE.findall(match.group(5)))
    return cells


# NETLIST
LITERAL = re.compile(r"(\d*)'[sS]?([bodhBODH])([0-9a-fA-F_]+)$")


class GateNetlist(Netlist):
    """The shared netlist reader, with tied pins kept as nets 'constant 0' and 'constant 1' and part selects read."""

    def net_reference(self, tokens):
        words = [text for _, text in tokens]
        if len(tokens) == 1 and tokens[0][0] == "number":
            match = LITERAL.match(words[0])
            if not match:
                return ["constant x"] if "'" in words[0] else [
                    "constant %s" % bit for bit in format(int(words[0]), "032b")]
            width = int(match.group(1) or 32)
            value = int(match.group(3).replace("_", ""), {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()])
            return ["constant %d" % (value >> bit & 1) for bit in range(width - 1, -1, -1)]
        if len(tokens) == 6 and tokens[0][0] == "name" and words[1] == "[" and words[3] == ":" and words[5] == "]" \
                and words[2].isdigit() and words[4].isdigit():
            high, low = int(words[2]), int(words[4])
            step = -1 if high >= low else 1
            return ["%s[%d]" % (words[0], bit) for bit in range(high, low + step, step)]
        return super().net_reference(tokens)


class Model:
    def __init__(self, name, cell):
        self.name = name
        self.inputs = sorted(pin for pin, direction in cell.directions.items() if direction == "input")
        self.outputs = sorted(pin for pin, direction in cell.directions.items() if direction == "output")
        self.functions = {}
        for pin in self.outputs:
            if pin in cell.functions:
                tree, names = parse_function(cell.functions[pin])
                self.functions[pin] = (tree, tuple(sorted(names)))
        attributes = cell.state_attributes
        self.clock_pins = self.data = self.clear = self.preset = None
        self.variables = getattr(cell, "variables", None)

        if cell.state in ("ff", "latch") and not {"clocked_on", "next_state"} <= set(attributes) and \
                not {"enable", "data_in"} <= set(attributes):
            raise ValueError("the %s group of cell %s has no clock or data function" % (cell.state, name))

        if cell.state == "ff":
            self.kind = "flop"
            self.clock_pins = sorted(parse_function(attributes["clocked_on"])[1])
            tree, names = parse_function(attributes["next_state"])
            self.data = (tree, tuple(sorted(names)))
            for name in ("clear", "preset"):
                if name in attributes:
                    tree, names = parse_function(attributes[name])
                    setattr(self, name, (tree, tuple(sorted(names))))
        elif cell.state == "latch":
            self.kind = "latch"
            self.clock_pins = sorted(parse_function(attributes["enable"])[1])
            tree, names = parse_function(attributes["data_in"])
            self.data = (tree, tuple(sorted(names)))
        elif cell.state == "statetable" and {"CLK", "ENA", "GCLK"} <= set(cell.directions):
            self.kind = "gate"
            self.clock_pins = ["CLK"]
        elif cell.state:
            raise ValueError("cell %s has a %s group that the check cannot model" % (name, cell.state))
        elif self.outputs and len(self.functions) == len(self.outputs):
            self.kind = "logic"
        elif not self.functions:
            self.kind = "macro"
        else:
            raise ValueError("cell %s has outputs with and without a function" % name)

        if self.kind in ("flop", "latch") and not self.variables:
            raise ValueError("the state variables of cell %s were not found in its Liberty" % name)


WIRE = Cell()
WIRE.directions = {"A": "input", "Y": "output"}
WIRE.functions = {"Y": "A"}
ASSIGN = Model("assign", WIRE)


# THREE-VALUED LOGIC
# Values are 0, 1 or None for X. A cell's output is exact for X inputs, because every value of them is tried.
memo_ternary = {}
memo_depends = {}


def ternary(function, values):
    tree, names = function
    key = (id(tree), tuple(values.get(name) for name in names))
    if key not in memo_ternary:
        unknown = [name for name in names if values.get(name) is None]
        results = set()
        for combination in itertools.product((0, 1), repeat=len(unknown)):
            results.add(evaluate(tree, dict(values, **dict(zip(unknown, combination)))))
            if len(results) > 1:
                break
        memo_ternary[key] = results.pop() if len(results) == 1 else None
    return memo_ternary[key]


def depends(function, values, pin):
    tree, names = function
    key = (id(tree), pin, tuple(values.get(name) for name in names if name != pin))
    if key not in memo_depends:
        others = [name for name in names if name != pin and values.get(name) is None]
        memo_depends[key] = pin in names and any(
            evaluate(tree, dict(values, **dict(zip(others, combination)), **{pin: 0}))
            != evaluate(tree, dict(values, **dict(zip(others, combination)), **{pin: 1}))
            for combination in itertools.product((0, 1), repeat=len(others)))
    return memo_depends[key]


# ANALYSIS
class Analysis:
    def __init__(self, netlist, cells, constants, clocks):
        self.netlist = netlist
        self.clocks = clocks
        self.proof = Proof(netlist, cells)
        self.visited = self.proof.visited
        self.failures = []

        models = {}
        self.models = {}
        for instance, cell in sorted(netlist.cells.items()):
            # Tap and fill cells connect to nothing and take no part.
            if cell != "assign" and not netlist.pins.get(instance):
                continue
            if cell == "assign":
                self.models[instance] = ASSIGN
            elif cell not in cells:
                self.failures.append("cell %s of %s is in no Liberty file read" % (cell, instance))
            else:
                if cell not in models:
                    models[cell] = Model(cell, cells[cell])
                self.models[instance] = models[cell]

        self.drivers = {}
        self.loads = {}
        for net, connections in netlist.connections.items():
            for instance, pin in connections:
                if not instance.startswith("port ") and instance not in self.models:
                    continue
                side = self.proof.direction(instance, pin)
                if side == "drives":
                    if net in self.drivers:
                        self.failures.append("net %s has more than one driver" % net)
                    self.drivers[net] = (instance, pin)
                elif side == "loads":
                    self.loads.setdefault(net, []).append((instance, pin))
                else:
                    self.failures.append("net %s: %s" % (net, side))

        # Constants alone
        self.baseline = {"constant 0": 0, "constant 1": 1}
        for port, value in constants.items():
            self.baseline[port] = value
            self.visited.add(port)
        seeds = list(self.baseline)
        for instance, model in self.models.items():
            if model.kind == "logic" and not any(pin in model.inputs for pin in self.netlist.pins[instance]):
                seeds += self.evaluate_cell(self.baseline, instance)
        self.propagate(self.baseline, seeds)
        self.clock_memo = {}
        self.source_memo = {}

    def pin_values(self, values, instance):
        return {pin: values.get(net) for pin, net in self.netlist.pins[instance].items()}

    def evaluate_cell(self, values, instance):
        model = self.models[instance]
        inputs = self.pin_values(values, instance)
        changed = []
        for pin, function in model.functions.items():
            net = self.netlist.pins[instance].get(pin)
            if net is None or values.get(net) is not None:
                continue
            value = ternary(function, inputs)
            if value is not None:
                values[net] = value
                changed.append(net)
        return changed

    def propagate(self, values, nets):
        pending = deque(nets)
        while pending:
            net = pending.popleft()
            for instance, _ in self.loads.get(net, []):
                if not instance.startswith("port ") and self.models[instance].kind == "logic":
                    pending.extend(self.evaluate_cell(values, instance))

    def followed(self, instance, pin):
        model = self.models[instance]
        net = self.netlist.pins[instance].get(pin)
        if net is None or self.baseline.get(net) is not None:
            return False
        inputs = self.pin_values(self.baseline, instance)
        return any(depends(function, inputs, pin) for function in model.functions.values())

    def data_pins(self, instance):
        model = self.models[instance]
        inputs = self.pin_values(self.baseline, instance)
        connected = [pin for pin in self.netlist.pins[instance] if self.baseline.get(self.netlist.pins[instance][pin])
                     is None]
        if model.kind == "gate":
            return [pin for pin in ("ENA", "SE") if pin in connected]
        return [pin for pin in model.data[1] if pin in connected and depends(model.data, inputs, pin)]

    def driver(self, net):
        self.visited.add(net)
        return self.drivers.get(net)

    def clock_ports(self, net):
        if net in self.clock_memo:
            return self.clock_memo[net]
        self.clock_memo[net] = frozenset()
        found = frozenset()
        driver = self.driver(net)
        if driver and self.baseline.get(net) is None:
            instance, pin = driver
            if instance.startswith("port "):
                found = frozenset([net]) & self.clocks
            elif self.models[instance].kind == "gate" and pin == "GCLK" and self.data_pins(instance):
                found = self.clock_ports(self.netlist.pins[instance].get("CLK", "constant x"))
            elif self.models[instance].kind == "logic":
                for input_pin in self.models[instance].inputs:
                    if self.followed(instance, input_pin):
                        found |= self.clock_ports(self.netlist.pins[instance][input_pin])
        self.clock_memo[net] = found
        return found

    def register_clocks(self, instance):
        found = frozenset()
        for pin in self.models[instance].clock_pins:
            found |= self.clock_ports(self.netlist.pins[instance].get(pin, "constant x"))
        return found

    def find_sources(self, port):
        """Flops that the port at 0 clears or presets, also through the outputs of other such flops."""
        values = dict(self.baseline)
        values[port] = 0
        self.propagate(values, [port])
        sources = {}
        while True:
            found = []
            for instance, model in self.models.items():
                if instance in sources or model.kind != "flop" or not (model.clear or model.preset):
                    continue
                self.visited.update(self.netlist.pins[instance].values())
                state = self.forced_state(model, self.pin_values(values, instance),
                                          self.pin_values(self.baseline, instance))
                if state is not None:
                    found.append((instance, state))
            if not found:
                return sources
            # Asserted outputs
            nets = []
            for instance, state in found:
                model = self.models[instance]
                first, second = model.variables
                sources[instance] = {}
                for pin, (tree, _) in model.functions.items():
                    net = self.netlist.pins[instance].get(pin)
                    if net is not None:
                        sources[instance][net] = evaluate(tree, {first: state, second: 1 - state})
                        values[net] = sources[instance][net]
                        nets.append(net)
            self.propagate(values, nets)

    @staticmethod
    def forced_state(model, values, baseline):
        active = {name: ternary(getattr(model, name), values) if getattr(model, name) else 0
                  for name in ("clear", "preset")}
        before = {name: ternary(getattr(model, name), baseline) if getattr(model, name) else 0
                  for name in ("clear", "preset")}
        if active == {"clear": 1, "preset": 0} and before["clear"] is None:
            return 0
        if active == {"clear": 0, "preset": 1} and before["preset"] is None:
            return 1
        return None

    def reach(self, sources):
        parent = {}
        for outputs in sources.values():
            for net in outputs:
                parent[net] = None
        pending = deque(parent)
        endpoints = {}
        while pending:
            net = pending.popleft()
            self.visited.add(net)
            for instance, pin in self.loads.get(net, []):
                if instance.startswith("port "):
                    continue
                model = self.models[instance]
                if model.kind == "logic":
                    if not self.followed(instance, pin):
                        continue
                    for output in model.functions:
                        target = self.netlist.pins[instance].get(output)
                        if target is not None and target not in parent:
                            parent[target] = (instance, net)
                            pending.append(target)
                elif model.kind in ("flop", "latch", "gate") and pin in self.data_pins(instance):
                    endpoints.setdefault((instance, pin), net)
        return endpoints, parent

    def sources_of(self, net, parent, sources):
        if net in self.source_memo:
            return self.source_memo[net]
        self.source_memo[net] = frozenset()
        found = frozenset(instance for instance, outputs in sources.items() if net in outputs)
        driver = self.drivers.get(net)
        if driver and not found and self.models.get(driver[0]) and self.models[driver[0]].kind == "logic":
            instance = driver[0]
            for pin in self.models[instance].inputs:
                source_net = self.netlist.pins[instance].get(pin)
                if source_net in parent and self.followed(instance, pin):
                    found |= self.sources_of(source_net, parent, sources)
        self.source_memo[net] = found
        return found

    def path(self, net, parent):
        steps = []
        while parent.get(net):
            instance, net = parent[net]
            steps.append(name_of(instance))
        steps.reverse()
        if len(steps) > 6:
            steps = steps[:3] + ["(%d more)" % (len(steps) - 5)] + steps[-2:]
        return "through " + " -> ".join(steps) if steps else "directly"


def count(number, noun):
    return "%d %s%s" % (number, noun, "" if number == 1 else "s")


def name_of(instance):
    return instance[1:] if instance.startswith("\\") else instance


def report_lines(failures):
    groups = {}
    for instance, reason, detail in failures:
        name = name_of(instance)
        match = re.match(r"(.*)\[(\d+)\]([^\[]*)$", name)
        key = "%s[*]%s" % (match.group(1), match.group(3)) if match else name
        groups.setdefault((key, reason), []).append((name, detail))
    # One line per bus register
    lines = []
    for (key, reason), members in sorted(groups.items()):
        name, detail = sorted(members)[0]
        label = name if len(members) == 1 else "%s (%d bits)" % (key, len(members))
        lines.append("FAIL %s %s%s" % (label, reason, detail))
    return lines


# CHECK
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="llc_slice")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--reset", action="append", default=[], metavar="PORT=CLOCK", required=True)
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], metavar="PORT=VALUE")
    arguments = parser.parse_args()

    try:
        resets = dict(item.split("=", 1) for item in arguments.reset)
        constants = {port: int(value) for port, value in (item.split("=", 1) for item in arguments.constant)}
        if any(value not in (0, 1) for value in constants.values()):
            raise ValueError("a constant must be 0 or 1")
    except ValueError as error:
        print("FAIL bad --reset or --constant: %s" % error)
        print("RESET CROSSING FAIL: the check could not run")
        return 1

    try:
        cells = read_cells(arguments.liberty)
        netlist = GateNetlist(arguments.netlist, arguments.top)
        analysis = Analysis(netlist, cells, constants, frozenset(arguments.clock) | frozenset(resets.values()))
    except (OSError, ValueError, KeyError) as error:
        print("FAIL %s" % error)
        print("RESET CROSSING FAIL: the netlist or the Liberty could not be read")
        return 1

    failures = list(analysis.failures)
    for port in sorted(set(resets) | set(resets.values()) | set(constants) | set(arguments.clock)):
        if netlist.ports.get(port) != "input" or port in netlist.widths:
            failures.append("%s has no one-bit input port %s" % (arguments.top, port))
    if failures:
        for failure in failures[:20]:
            print("FAIL %s" % failure)
        print("RESET CROSSING FAIL: the check could not run (%s)" % count(len(failures), "problem"))
        return 1

    # CLOCKS
    # A register whose data pins the constants hold cannot change state in func mode and needs no clock.
    register_failures = []
    clock_of = {}
    census = {}
    for instance, model in sorted(analysis.models.items()):
        if model.kind not in ("flop", "latch", "gate") or not analysis.data_pins(instance):
            continue
        clocks = analysis.register_clocks(instance)
        if len(clocks) == 1:
            clock_of[instance] = next(iter(clocks))
            census[clock_of[instance]] = census.get(clock_of[instance], 0) + 1
        else:
            register_failures.append((instance, "has no single clock", ": its clock pin reaches %s" % (
                ", ".join(sorted(clocks)) or "no clock port")))
    print("registers by clock: %s" % ", ".join("%s %d" % item for item in sorted(census.items())))

    # RESET PINS
    for port, own_clock in resets.items():
        sources = analysis.find_sources(port)
        if not sources:
            failures.append("no flop is cleared or preset by %s at 0" % port)
            continue
        endpoints, parent = analysis.reach(sources)
        analysis.source_memo = {}
        values = dict(analysis.baseline)
        for outputs in sources.values():
            values.update(outputs)
        analysis.propagate(values, [net for outputs in sources.values() for net in outputs])

        other = reset = 0
        for (instance, pin), net in sorted(endpoints.items()):
            clock = clock_of.get(instance)
            if clock is None or clock == own_clock:
                continue
            other += 1
            if instance in sources or values.get(net) is not None:
                reset += 1
                continue
            origins = sorted(name_of(source) for source in analysis.sources_of(net, parent, sources))
            register_failures.append((instance, "on %s is not reset by %s" % (clock, port), ", yet its %s takes "
                                      "the synchronized reset from %s %s" % (
                                          pin, ", ".join(origins), analysis.path(net, parent))))
        print("%s (clock %s): %s, %s on other clocks reached, %d of them reset by %s" % (
            port, own_clock, count(len(sources), "source"), count(other, "endpoint"), reset, port))

    statement = analysis.proof.unparsed_on_proof()
    if statement:
        failures.append("unparsed statement on the nets of the check: %s" % statement[:200])

    # VERDICT
    for failure in failures:
        print("FAIL %s" % failure)
    lines = report_lines(register_failures)
    for line in lines:
        print(line)
    if failures:
        print("RESET CROSSING FAIL: the check could not finish (%s)" % count(len(failures), "problem"))
        return 1
    if register_failures:
        print("RESET CROSSING FAIL: %s (%s) take a synchronized reset as data on another clock without being "
              "reset by it, or have no single clock" % (count(len(lines), "register"),
                                                         count(len(register_failures), "cell")))
        return 1
    print("RESET CROSSING PASS: every register on another clock that a synchronized reset of %s reaches as data "
          "is reset by it." % " or ".join(sorted(resets)))
    return 0


if __name__ == "__main__":
    sys.setrecursionlimit(20000)
    sys.exit(main())
