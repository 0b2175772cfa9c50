#!/usr/bin/env python3

import argparse
import csv
import gzip
import re
import sys
import tomllib
from collections import defaultdict

PERIOD_PS = 8000
WINDOW_PS = 2000
WINDOWS = 4

SCALE = 1.25
CORE_PERIOD_NS = 1.25

# Macro power in mW at one access each core cycle, and idle. An access costs the difference over one core cycle.
SRAM_MW = {"fakeram_256x128": (3.0, 0.1), "fakeram7_64x28": (0.8, 0.1), "fakeram7_64x21": (0.8, 0.1)}

# Clock group of each partition, and so the window in which its clock rises.
GROUPS = {"u_bank_0": 0, "u_bank_6": 0, "u_bank_1": 1, "u_bank_7": 1,
          "u_bank_2": 2, "u_bank_4": 2, "u_bank_3": 3, "u_bank_5": 3}

DECLARATION = re.compile(r"^\s*(?:wire|input|output|inout)\s+(?:\[\d+:\d+\]\s+)?(\\\S+|\w+)\s*;", re.M)
INSTANCE = re.compile(r"^(\s*)(\w+)(\s+)(\\\S+|\w+)(\s*\()", re.M)
PIN = re.compile(r"\.(\w+)\((\\\S+ |[\w\[\]]+)\s*\)")


def fail(message):
    print("SHIFT IR FAIL: %s" % message)
    sys.exit(1)


def plain(name):
    return name[1:].rstrip() if name.startswith("\\") else name


# NETLIST FOR SIMULATION
def netlist(args):
    """Copy a netlist for Verilator, whose C++ model refuses an instance named like a net."""
    with open(args.input) as handle:
        text = handle.read()
    nets = {plain(name) for name in DECLARATION.findall(text)}
    instances = {plain(match.group(4)) for match in INSTANCE.finditer(text)}
    clashes = nets & instances

    def rename(match):
        name = plain(match.group(4))
        if name not in clashes:
            return match.group(0)
        new = name + "_cell"
        if new in nets or new in instances:
            fail("%s: no free name for instance %s" % (args.input, name))
        return "%s%s%s\\%s %s" % (match.group(1), match.group(2), match.group(3), new, match.group(5).lstrip())

    with open(args.output, "w") as out:
        out.write(INSTANCE.sub(rename, text))
    print("shift_ir: %s copied to %s, %d instances renamed" % (args.input, args.output, len(clashes)))

    if args.srams:
        write_srams(text, args.srams)


def write_srams(text, path):
    """Each macro instance with the nets on its clock and chip enable."""
    rows = []
    for match in re.finditer(r"^\s*(fakeram\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        pins = {pin: plain(net.strip()) for pin, net in PIN.findall(match.group(3))}
        if "clk" not in pins or "ce_in" not in pins:
            fail("macro %s has no clk or ce_in connection" % plain(match.group(2)))
        rows.append((plain(match.group(2)), match.group(1), pins["clk"], pins["ce_in"]))
    if not rows:
        fail("the partition netlist has no fakeram macro")
    with open(path, "w") as out:
        out.write("instance\tmaster\tclk\tce_in\n")
        for row in rows:
            out.write("\t".join(row) + "\n")


# WINDOWED ACTIVITY
class Slots:
    """Every traced bit of the kept scopes: its value, when it took it, and per window its toggles and time high."""

    def __init__(self):
        self.value = []
        self.since = []
        self.toggles = []
        self.high = []

    def add(self):
        self.value.append("0")
        self.since.append(0)
        self.toggles.append([0] * WINDOWS)
        self.high.append([0] * WINDOWS)
        return len(self.value) - 1


def covered(x, window):
    """Time in window from the start of the count up to x."""
    whole, rest = divmod(x, PERIOD_PS)
    return whole * WINDOW_PS + min(max(rest - window * WINDOW_PS, 0), WINDOW_PS)


def read_header(stream, slots):
    """Variables of the top's scope and of each partition's, as {code: [slot per bit, high bit first]} and names."""
    scopes = []
    codes = {}
    names = defaultdict(list)
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            if len(scopes) >= 2 and scopes[-1] == "dut":
                scope = "llc_slice"
            elif len(scopes) >= 3 and scopes[-2] == "dut" and scopes[-1] in GROUPS:
                scope = scopes[-1]
            else:
                continue
            width, code, name = int(words[2]), words[3], words[4]
            if code not in codes:
                codes[code] = [slots.add() for _ in range(width)]
            bits = [name]
            if width > 1:
                high, low = (int(bound) for bound in re.match(r"\[(\d+):(\d+)\]", words[5]).groups())
                step = -1 if high >= low else 1
                bits = ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
            for bit, slot in zip(bits, codes[code]):
                names[scope].append((bit, slot))
        elif words[0] == "$enddefinitions":
            return codes, names
    fail("the dump ends inside its header")


def timesteps(stream):
    """(time in ps, [(code, value)]) for each timestep of the dump."""
    time = None
    changes = []
    for line in stream:
        first = line[:1]
        if first == "#":
            if time is not None:
                yield time, changes
            time = int(line[1:])
            changes = []
        elif first in "01xzXZ":
            changes.append((line[1:].rstrip(), first))
        elif first in "bB":
            value, code = line[1:].split()
            changes.append((code, value))
    if time is not None:
        yield time, changes


def windows(args):
    srams = []
    with open(args.srams) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle][1:]
    slots = Slots()
    with open(args.vcd) as stream:
        if not stream.readline().startswith("$"):
            fail("%s is not a value change dump" % args.vcd)
        stream.seek(0)
        codes, names = read_header(stream, slots)
        missing = sorted(set(GROUPS) - set(names)) + ([] if "llc_slice" in names else ["llc_slice"])
        if missing:
            fail("the dump has no nets of %s" % ", ".join(missing))
        slot_of = {scope: dict(pairs) for scope, pairs in names.items()}

        # Each partition's clock port shows its group clock, and u_bank_0 gives the start of the count. The
        # simulator may trace two clocks that are equal at zero delay as one.
        clocks = defaultdict(list)
        for bank in GROUPS:
            if "clk" not in slot_of[bank]:
                fail("the dump has no clk port of %s" % bank)
            clocks[slot_of[bank]["clk"]].append(bank)
        reference = slot_of["u_bank_0"]["clk"]
        rises = {bank: [0] * WINDOWS for bank in GROUPS}
        falls = {bank: [0] * WINDOWS for bank in GROUPS}

        # An access is a rising clock at a macro while its chip enable was high before the edge.
        for bank in GROUPS:
            for instance, master, clock, enable in rows:
                if clock not in slot_of[bank] or enable not in slot_of[bank]:
                    fail("the dump has no clock or chip enable net of %s.%s" % (bank, instance))
                srams.append([bank, instance, master, slot_of[bank][clock], slot_of[bank][enable], [0] * WINDOWS])
        sram_clocks = defaultdict(list)
        for sram in srams:
            sram_clocks[sram[3]].append(sram)

        start = None
        end = None
        value, since, toggles, high = slots.value, slots.since, slots.toggles, slots.high
        for time, changes in timesteps(stream):
            bits = []
            for code, word in changes:
                targets = codes.get(code)
                if targets is None:
                    continue
                if len(targets) == 1:
                    bits.append((targets[0], word[-1]))
                else:
                    word = word.rjust(len(targets), "0")
                    bits.extend(zip(targets, word))
            if start is None and any(slot == reference and new == "1" and value[slot] == "0" for slot, new in bits):
                start = time
                end = start + args.periods * PERIOD_PS
            if start is None or time < start:
                for slot, new in bits:
                    value[slot] = new
                    since[slot] = time
                continue
            if time >= end:
                break
            window = (time - start) // WINDOW_PS % WINDOWS
            for slot, new in bits:
                if slot in sram_clocks and new == "1" and value[slot] == "0":
                    for sram in sram_clocks[slot]:
                        sram[5][window] += value[sram[4]] == "1"
            for slot, new in bits:
                old = value[slot]
                if new == old:
                    continue
                if old == "1":
                    first = max(since[slot], start) - start
                    for w in range(WINDOWS):
                        high[slot][w] += covered(time - start, w) - covered(first, w)
                toggles[slot][window] += 1
                value[slot] = new
                since[slot] = time
                for bank in clocks.get(slot, ()):
                    (rises if new == "1" else falls)[bank][window] += 1
        else:
            fail("the dump ends before %d periods from the first group 0 edge" % args.periods
                 if start is not None else "u_bank_0's clock never rises in the dump")

    for slot, old in enumerate(value):
        if old == "1":
            first = max(since[slot], start) - start
            for w in range(WINDOWS):
                high[slot][w] += covered(end - start, w) - covered(first, w)

    # OUTPUT
    problems = []
    totals = {}
    for scope, pairs in sorted(names.items()):
        with open("%s/%s.tsv" % (args.output, scope), "w") as out:
            out.write("# periods %d window_ps %d\n" % (args.periods, WINDOW_PS))
            out.write("net\t%s\t%s\n" % ("\t".join("toggles_%d" % w for w in range(WINDOWS)),
                                           "\t".join("high_ps_%d" % w for w in range(WINDOWS))))
            counted = [0] * WINDOWS
            for name, slot in pairs:
                out.write("%s\t%s\t%s\n" % (name, "\t".join(map(str, toggles[slot])), "\t".join(map(str, high[slot]))))
                counted = [a + b for a, b in zip(counted, toggles[slot])]
        totals[scope] = counted

    with open("%s/windows.tsv" % args.output, "w") as out:
        out.write("scope\t%s\n" % "\t".join("toggles_%d" % w for w in range(WINDOWS)))
        for scope, counted in sorted(totals.items()):
            out.write("%s\t%s\n" % (scope, "\t".join(map(str, counted))))
    with open("%s/srams.tsv" % args.output, "w") as out:
        out.write("scope\tinstance\tmaster\t%s\n" % "\t".join("accesses_%d" % w for w in range(WINDOWS)))
        for bank, instance, master, _, _, accesses in srams:
            out.write("%s\t%s\t%s\t%s\n" % (bank, instance, master, "\t".join(map(str, accesses))))

    # Every window holds edges at the top, and each partition's clock rises in its group's window and falls two later.
    for w in range(WINDOWS):
        if totals["llc_slice"][w] == 0:
            problems.append("window %d has no transitions in llc_slice" % w)
    for bank, group in sorted(GROUPS.items()):
        for w in range(WINDOWS):
            if totals[bank][w] == 0 and w in (group, (group + 2) % WINDOWS):
                problems.append("window %d has no transitions in %s" % (w, bank))
        expected_rises = [args.periods if w == group else 0 for w in range(WINDOWS)]
        expected_falls = [args.periods if w == (group + 2) % WINDOWS else 0 for w in range(WINDOWS)]
        if rises[bank] != expected_rises or falls[bank] != expected_falls:
            problems.append("%s's clock rises %s and falls %s times in windows 0 to 3, expected %s and %s"
                            % (bank, rises[bank], falls[bank], expected_rises, expected_falls))
    print("shift_ir: %d periods from %.1f ns, toggles per window in llc_slice %s"
          % (args.periods, start / 1000, totals["llc_slice"]))
    if problems:
        fail("; ".join(problems))


# SETTINGS
def settings(args):
    """Corner, supply, limit and sources of one level, from its sign-off configuration, as shell assignments."""
    with open(args.config, "rb") as handle:
        config = tomllib.load(handle)
    limit = None
    for path in [config.get("include")] if isinstance(config.get("include"), str) else config.get("include", []):
        with open(args.limits or path, "rb") as handle:
            limit = tomllib.load(handle).get("limits", {}).get("ir_drop_pct", limit)
    if limit is None:
        fail("%s includes no [limits] ir_drop_pct" % args.config)
    power = config.get("power", {})
    corner = {"tt": "TT", "typical": "TT", "ss": "SS", "ff": "FF"}.get(str(power.get("corner", "TT")).lower())
    if corner is None:
        fail("%s: power.corner %s is not SS, TT or FF" % (args.config, power["corner"]))
    print("LIMIT=%g" % limit)
    print("CORNER=%s" % corner)
    for net in ("VDD", "VSS"):
        points = power.get("sources", {}).get(net)
        if points:
            print("SOURCES_%s='%s'" % (net, " ".join("{%s %g %g}" % tuple(point) for point in points)))


def volts(args):
    """The nominal supply that every Liberty file of the corner states."""
    found = set()
    for path in args.liberty:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            match = re.search(r"\bnom_voltage\s*:\s*([\d.]+)", handle.read(200000))
        if not match:
            fail("%s states no nom_voltage" % path)
        found.add(float(match.group(1)))
    if len(found) != 1:
        fail("the corner's Liberty files state supplies of %s V" % ", ".join(map(str, sorted(found))))
    print(found.pop())


# POWER FOR THE SOLVER
def read_table(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def sram_watts(activity, periods):
    """{(partition, instance): [watts per window]} from the counted accesses."""
    found = {}
    for row in read_table("%s/srams.tsv" % activity):
        active, idle = SRAM_MW[row["master"]]
        found[row["scope"], row["instance"]] = [
            1e-3 * (idle + (active - idle) * int(row["accesses_%d" % w]) * CORE_PERIOD_NS / (periods * WINDOW_PS / 1000))
            for w in range(WINDOWS)]
    return found


def periods_of(activity):
    with open("%s/llc_slice.tsv" % activity) as handle:
        return int(handle.readline().split()[2])


def instance_watts(path, macros):
    """{instance: watts} of one power table, with macros' power taken from macros and never from Liberty."""
    watts = {}
    for row in read_table(path):
        value = float(row["total_w"])
        if row["cell"] in SRAM_MW or row["cell"] == "llc_subbank":
            if row["instance"] not in macros:
                fail("%s: no power for macro %s" % (path, row["instance"]))
            value = macros[row["instance"]]
        elif not value >= 0:
            fail("%s: %s has power %s" % (path, row["instance"], row["total_w"]))
        watts[row["instance"]] = value
    return watts


def write_power(path, watts):
    """The solver's table, left with its date when unchanged so that its solution stands."""
    text = "instance\twatts\n" + "".join("%s\t%.6g\n" % (name, SCALE * value) for name, value in watts.items())
    try:
        with open(path) as handle:
            if handle.read() == text:
                return
    except FileNotFoundError:
        pass
    with open(path, "w") as out:
        out.write(text)


def partition_power(args):
    """Each copy's power in each window, and the solver's input for each window after the partition's own edge."""
    periods = periods_of(args.activity)
    srams = sram_watts(args.activity, periods)
    copies = {}
    for bank in sorted(GROUPS):
        for w in range(WINDOWS):
            macros = {instance: watts[w] for (scope, instance), watts in srams.items() if scope == bank}
            copies[bank, w] = instance_watts("%s/%s.w%d.tsv" % (args.power, bank, w), macros)
        cells = sum(value for name, value in copies[bank, GROUPS[bank]].items() if (bank, name) not in srams)
        if cells <= 0:
            fail("%s: the cells draw no power in the window of its own rising edge" % bank)
    with open("%s/copies.tsv" % args.output, "w") as out:
        out.write("partition\tgroup\twindow\tcells_mw\tmacros_mw\ttotal_mw\n")
        for (bank, w), watts in sorted(copies.items()):
            macros = sum(value for name, value in watts.items() if (bank, name) in srams)
            total = sum(watts.values())
            out.write("%s\t%d\t%d\t%.4f\t%.4f\t%.4f\n" % (bank, GROUPS[bank], w, 1e3 * (total - macros), 1e3 * macros, 1e3 * total))
    with open("%s/macros.txt" % args.output, "w") as out:
        out.write("".join("%s\n" % name for name in sorted({name for _, name in srams})))

    print("Macro power is %s at one access each %g ns, and %s mW idle, by the accesses counted in each window."
          % (", ".join("%g mW (%s)" % (SRAM_MW[name][0], name) for name in SRAM_MW), CORE_PERIOD_NS,
             "/".join(sorted({"%g" % idle for _, idle in SRAM_MW.values()}))))
    print("Window power of each partition in mW, cells and macros, before the 1.25 scale:")
    print("%-9s %5s %9s %9s %9s %9s" % ("partition", "group", "window_0", "window_1", "window_2", "window_3"))
    for bank in sorted(GROUPS):
        print("%-9s %5d %s" % (bank, GROUPS[bank], " ".join("%9.2f" % (1e3 * sum(copies[bank, w].values()))
                                                           for w in range(WINDOWS))))

    # Window r after the partition's own rising edge is window (r + group) of the top. The copy that draws most
    # in it is analysed.
    for r in range(WINDOWS):
        bank = max(GROUPS, key=lambda name: (sum(copies[name, (r + GROUPS[name]) % WINDOWS].values()), name))
        watts = copies[bank, (r + GROUPS[bank]) % WINDOWS]
        if sum(watts.values()) <= 0:
            fail("llc_subbank window %d has no power" % r)
        write_power("%s/r%d.power.tsv" % (args.output, r), watts)
        with open("%s/r%d.copy" % (args.output, r), "w") as out:
            out.write("%s %d %.6g\n" % (bank, (r + GROUPS[bank]) % WINDOWS, sum(watts.values())))


def top_power(args):
    """The spine's cells from the top's own tables, and each partition as one macro drawing its copy's power."""
    totals = {}
    for row in read_table("%s/copies.tsv" % args.copies):
        totals[row["partition"], int(row["window"])] = 1e-3 * float(row["total_mw"])
    with open("%s/macros.txt" % args.output, "w") as out:
        out.write("".join("%s\n" % name for name in sorted(GROUPS)))
    print("Window power of the top in mW, before the 1.25 scale:")
    print("%-6s %9s %11s" % ("window", "spine", "partitions"))
    for w in range(WINDOWS):
        macros = {bank: totals[bank, w] for bank in GROUPS}
        watts = instance_watts("%s/llc_slice.w%d.tsv" % (args.power, w), macros)
        missing = set(GROUPS) - set(watts)
        if missing:
            fail("the top's power table has no %s" % ", ".join(sorted(missing)))
        if sum(watts.values()) - sum(macros.values()) <= 0:
            fail("llc_slice window %d: the spine draws no power" % w)
        write_power("%s/w%d.power.tsv" % (args.output, w), watts)
        print("%-6d %9.2f %11.2f" % (w, 1e3 * (sum(watts.values()) - sum(macros.values())), 1e3 * sum(macros.values())))


# VERDICT
def verdict(args):
    """The worst drop at any instance of each window and rail, against the level's limit."""
    rows = []
    problems = []
    with open("%s/macros.txt" % args.ir) as handle:
        macros = set(handle.read().split())
    with open("%s/ir.log" % args.ir) as handle:
        solved = {(label, net): float(watts) for watts, label, net
                  in re.findall(r"^Total power\s*:\s*(\S+) W$.*?^SOLVED (\S+) (\S+)$", handle.read(), re.M | re.S)}
    for w in range(WINDOWS):
        with open("%s/%s%d.power.tsv" % (args.ir, args.prefix, w)) as handle:
            power = sum(float(line.split("\t")[1]) for line in list(handle)[1:])
        note = ""
        if args.prefix == "r":
            with open("%s/r%d.copy" % (args.ir, w)) as handle:
                bank, window, _ = handle.read().split()
            note = "%s, top window %s" % (bank, window)
        for net in ("VDD", "VSS"):
            # An instance that the solver cannot place on the grid is dropped without a word, so the total must agree.
            label = "%s%d" % (args.prefix, w)
            if (label, net) not in solved:
                fail("%s %s window %d: the solver's report has no total power" % (args.level, net, w))
            if abs(solved[label, net] - power) > 0.01 * power:
                fail("%s %s window %d: the solver drew %.4g W of the %.4g W given"
                     % (args.level, net, w, solved[label, net], power))
            path = "%s/%s%d.%s.csv" % (args.ir, args.prefix, w, net)
            try:
                with open(path) as handle:
                    table = list(csv.DictReader(handle))
            except FileNotFoundError:
                fail("%s %s window %d: the solver wrote no voltages" % (args.level, net, w))
            drops = []
            for row in table:
                if not row.get("Instance"):
                    continue
                try:
                    voltage = float(row["Voltage"])
                except (KeyError, ValueError):
                    fail("%s: unreadable row %s" % (path, row))
                drops.append((args.volts - voltage if net == "VDD" else voltage, row))
            if not drops:
                fail("%s: no instance voltages" % path)
            drop, row = max(drops, key=lambda pair: pair[0])
            cells = [pair for pair in drops if pair[1]["Instance"].replace("\\", "") not in macros]
            if cells and row["Instance"].replace("\\", "") in macros:
                worst_cell = max(cells, key=lambda pair: pair[0])
                extra = "worst cell %.2f mV" % (1e3 * worst_cell[0])
            else:
                extra = ""
            share = 100 * drop / args.volts
            state = "pass" if share <= args.limit else "FAIL"
            if state == "FAIL":
                problems.append("%s window %d %s %.3f%% over its limit of %g%%" % (args.level, w, net, share, args.limit))
            rows.append((args.level, w, net, 1e3 * power, 1e3 * drop, share, args.limit, state,
                         "%s (%.1f, %.1f)" % (row["Instance"].replace("\\", ""), float(row["X location"]),
                                              float(row["Y location"])), "; ".join(filter(None, (note, extra)))))

    with open(args.summary, "a") as out:
        for row in rows:
            out.write("%-12s %6d  %-4s %9.2f %8.2f %8.3f %9.2f  %-7s %s%s\n"
                      % (row[:8] + (row[8], "; " + row[9] if row[9] else "")))
    if problems:
        fail("; ".join(problems))
    print("shift_ir: %s passes, worst %.3f%% of %g V against %g%%" % (args.level, max(row[5] for row in rows), args.volts, args.limit))


def total(args):
    """The sum of both levels' worst drops of each rail against the slice's limit, from the verdict rows."""
    worst = {}
    with open(args.summary) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) < 8 or fields[0] not in ("llc_subbank", "llc_slice") or not fields[1].isdigit():
                continue
            try:
                share = float(fields[5])
            except ValueError:
                fail("unreadable verdict row: %s" % line.strip())
            key = (fields[0], fields[2])
            worst[key] = max(worst.get(key, 0.0), share)
    rows = []
    problems = []
    for net in ("VDD", "VSS"):
        for level in ("llc_subbank", "llc_slice"):
            if (level, net) not in worst:
                fail("no %s row for %s in %s" % (net, level, args.summary))
        share = worst["llc_subbank", net] + worst["llc_slice", net]
        state = "pass" if share <= args.limit else "FAIL"
        if state == "FAIL":
            problems.append("the sum of both levels' drops on %s, %.3f%%, is over the limit of %g%%" % (net, share, args.limit))
        rows.append("%-4s %9.3f %9.3f %9.3f %9.2f  %s" % (net, worst["llc_subbank", net], worst["llc_slice", net], share,
                                                       args.limit, state))
    with open(args.summary, "a") as out:
        out.write("Sum of both levels, each level's worst window (an upper bound on any one window's sum):\n")
        out.write("%-4s %9s %9s %9s %9s  %s\n" % ("rail", "partition", "top", "sum_pct", "limit_pct", "verdict"))
        for row in rows:
            out.write(row + "\n")
    if problems:
        fail("; ".join(problems))
    print("shift_ir: the sum of both levels passes on each rail against %g%%" % args.limit)



def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("netlist")
    command.add_argument("--input", required=True)
    command.add_argument("--output", required=True)
    command.add_argument("--srams")
    command.set_defaults(run=netlist)

    command = commands.add_parser("windows")
    command.add_argument("--vcd", required=True)
    command.add_argument("--srams", required=True)
    command.add_argument("--periods", type=int, required=True)
    command.add_argument("--output", required=True)
    command.set_defaults(run=windows)

    command = commands.add_parser("settings")
    command.add_argument("--config", required=True)
    command.add_argument("--limits")
    command.set_defaults(run=settings)

    command = commands.add_parser("volts")
    command.add_argument("--liberty", nargs="+", required=True)
    command.set_defaults(run=volts)

    command = commands.add_parser("partition-power")
    command.add_argument("--activity", required=True)
    command.add_argument("--power", required=True)
    command.add_argument("--output", required=True)
    command.set_defaults(run=partition_power)

    command = commands.add_parser("top-power")
    command.add_argument("--copies", required=True)
    command.add_argument("--power", required=True)
    command.add_argument("--output", required=True)
    command.set_defaults(run=top_power)

    command = commands.add_parser("verdict")
    command.add_argument("--level", required=True)
    command.add_argument("--ir", required=True)
    command.add_argument("--prefix", required=True)
    command.add_argument("--volts", type=float, required=True)
    command.add_argument("--limit", type=float, required=True)
    command.add_argument("--summary", required=True)
    command.set_defaults(run=verdict)

    command = commands.add_parser("total")
    command.add_argument("--limit", type=float, required=True)
    command.add_argument("--summary", required=True)
    command.set_defaults(run=total)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
