#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys
from pathlib import Path

CONDITION = 'when : "(ENA) + (!ENA * SE)";'
GATE_NAME = re.compile(r"ICGx\w+_ASAP7_75t_\w+")
HEADER = re.compile(r'(\w+)\s*\(\s*"?([^")]*?)"?\s*\)$')


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.conditions = []


def parse_args():
    parser = argparse.ArgumentParser(
        description="Copy a SEQ Liberty file with the condition of the clock gates' CLK to GCLK arcs removed.")
    parser.add_argument("source", help="the kit's SEQ Liberty, plain or gzipped")
    parser.add_argument("output", help="the copy, written plain")
    return parser.parse_args()


def read_lines(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read().splitlines(keepends=True)


# SCAN
# Groups are found by their braces outside strings and comments. A timing group that holds the condition is kept
# with the cell and pin around it and judged once the whole file is read, since a cell's attributes may follow
# its pins.
def find_conditions(lines):
    stack = []
    found = []
    gates = []
    statement = ""
    in_string = False
    in_comment = False
    for number, line in enumerate(lines):
        i = 0
        while i < len(line):
            char = line[i]
            if in_comment:
                if line.startswith("*/", i):
                    in_comment = False
                    i += 1
            elif in_string:
                statement += char
                if char == '"':
                    in_string = False
            elif line.startswith("/*", i):
                in_comment = True
                i += 1
            elif char == '"':
                statement += char
                in_string = True
            elif char == "{":
                match = HEADER.search(statement.strip())
                kind, name = (match[1], match[2]) if match else ("", "")
                stack.append(Group(kind, name))
                statement = ""
            elif char == "}":
                if not stack:
                    raise ValueError(f"line {number + 1}: a brace closes no group")
                group = stack.pop()
                if group.kind == "cell" and is_gate(group):
                    gates.append(group.name)
                if group.kind == "timing" and group.conditions:
                    cell = next((g for g in reversed(stack) if g.kind == "cell"), None)
                    pin = next((g for g in reversed(stack) if g.kind == "pin"), None)
                    for condition in group.conditions:
                        found.append([condition, cell, pin, group])
                statement = ""
            elif char == ";":
                text = " ".join((statement + ";").split())
                if stack:
                    if text == CONDITION:
                        stack[-1].conditions.append(number)
                    elif match := re.fullmatch(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', text):
                        stack[-1].attributes[match[1]] = match[2]
                statement = ""
            elif char != "\\":
                statement += char
            i += 1
    if stack or in_string or in_comment:
        raise ValueError("the file ends inside a group, a string or a comment")
    return found, gates


def is_gate(cell):
    return cell is not None and GATE_NAME.fullmatch(cell.name) and "clock_gating_integrated_cell" in cell.attributes


def main():
    args = parse_args()
    source = Path(args.source)
    output = Path(args.output)
    try:
        lines = read_lines(source)
        found, all_gates = find_conditions(lines)
    except (OSError, ValueError) as error:
        print(f"ICG OPEN FAIL {source}: {error}")
        output.unlink(missing_ok=True)
        return 1

    failures = []
    gates = {}
    for number, cell, pin, timing in found:
        if pin is None or pin.name != "GCLK" or timing.attributes.get("related_pin") != "CLK":
            continue
        where = f"line {number + 1}, cell {cell.name if cell else '-'}"
        if not is_gate(cell):
            failures.append(f"a CLK to GCLK arc outside the clock gates holds the condition ({where})")
        elif lines[number].strip() != CONDITION:
            failures.append(f"the condition shares its line with other text ({where})")
        else:
            gates.setdefault(cell.name, []).append(number)
    if not gates:
        failures.append(f"no CLK to GCLK arc of a clock gate holds {CONDITION}")
    for name in all_gates:
        if len(gates.get(name, [])) != 1:
            failures.append(f"{name} has {len(gates.get(name, []))} conditioned CLK to GCLK arcs, not one")
    # A copy left from an earlier run is removed, so that no timing script reads it after a failure.
    if failures:
        for failure in failures:
            print(f"ICG OPEN FAIL {source}: {failure}")
        output.unlink(missing_ok=True)
        return 1

    # Written beside the target and renamed, so that a stopped run leaves no copy that make takes as done.
    removed = {number for numbers in gates.values() for number in numbers}
    output.parent.mkdir(parents=True, exist_ok=True)
    partial = output.with_name(output.name + ".partial")
    with open(partial, "w") as handle:
        handle.writelines(line for number, line in enumerate(lines) if number not in removed)
    os.replace(partial, output)
    print(f"ICG OPEN {output}: CLK to GCLK condition removed in {len(gates)} clock gates, {', '.join(sorted(gates))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
