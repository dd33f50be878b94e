#!/usr/bin/env python3
"""Power of a sign-off run by unit and by class, and the activity of register groups.

Reads the per-instance power table and the activity that the sign-off's power
step wrote (power/instances.tsv, activity/activity.tcl), and the final netlist.
Registers and macros carry their unit in their name. Other cells (logic, clock
tree and repair buffers) lose it in synthesis, so each is given the unit of the
nearest named cell that it drives, found by a breadth-first walk back from the
named cells. The macros' fixed power from the limits is added as a class of its own.
"""

import argparse
import collections
import gzip
import re
import sys

UNIT_PARENTS = ("u_calendar", "u_rewriter")


def unit_of(name):
    parts = name.split(".")
    if len(parts) < 2:
        return None
    if parts[0] in UNIT_PARENTS and len(parts) > 2:
        return parts[0] + "." + re.sub(r"\[\d+\]$", "", parts[1])
    return parts[0]


def class_of(name, cell):
    if cell.startswith("fakeram"):
        return "macros"
    if cell.startswith("ICG") or name.startswith(("clkbuf", "clk_test")) or "clock_mux" in name:
        return "clock network"
    if cell.startswith(("SDF", "DFF", "DHL", "DLL")):
        return "registers"
    return "combinational"


def output_pins(lef_files):
    outputs = collections.defaultdict(set)
    for path in lef_files:
        opener = gzip.open if path.endswith(".gz") else open
        macro = pin = None
        with opener(path, "rt") as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
    return outputs


def read_netlist(path, outputs):
    text = open(path).read()
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    driver = {}
    inputs = {}
    for match in instance.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        nets = []
        for pin, net in connection.findall(body):
            net = net.strip()
            if not net:
                continue
            if pin in outputs.get(cell, ()) or re.match(r"rd_out", pin):
                driver[net] = name
            else:
                nets.append(net)
        inputs[name] = nets
    return driver, inputs


def assign_units(instances, driver, inputs):
    unit = {}
    queue = collections.deque()
    for name in instances:
        named = unit_of(name)
        if named:
            unit[name] = named
            queue.append(name)
    while queue:
        name = queue.popleft()
        for net in inputs.get(name, ()):
            source = driver.get(net)
            if source and source not in unit:
                unit[source] = unit[name]
                queue.append(source)
    return unit


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    activity = {}
    with open(path) as table:
        for line in table:
            match = pattern.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = float(match.group(2))
    return activity


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--activity", required=True, help="activity/activity.tcl of the same run")
    parser.add_argument("--netlist", required=True, help="final netlist of the layout")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--macro-mw", type=float, required=True, help="fixed power of each macro in the limits")
    parser.add_argument("--clock-mhz", type=float, default=1000.0)
    parser.add_argument("--groups", type=int, default=30, help="register groups to list")
    args = parser.parse_args()

    power = {}
    with open(args.power) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit("power table: unexpected header %s" % header)
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit("power table: unparsed line %r" % line)
            name, cell = fields[0], fields[1]
            internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:])
            if total == 0.0 and cell.startswith(("FILLER", "TAPCELL", "DECAP")):
                continue
            power[name] = (cell, internal + switching, leakage)
    if not power:
        sys.exit("power table: no instances")

    outputs = output_pins(args.lef)
    if not outputs:
        sys.exit("no cell outputs read from the LEF files")
    driver, inputs = read_netlist(args.netlist, outputs)
    missing = [name for name in power if name not in inputs]
    if missing:
        sys.exit("%d instances of the power table are not in the netlist, e.g. %s" % (len(missing), missing[0]))
    unit = assign_units(power, driver, inputs)

    classes = ["clock network", "registers", "combinational", "macros", "leakage"]
    table = collections.defaultdict(lambda: collections.defaultdict(float))
    counts = collections.Counter()
    macro_count = 0
    for name, (cell, dynamic, leakage) in power.items():
        owner = unit.get(name, "(no named load)")
        table[owner][class_of(name, cell)] += dynamic
        table[owner]["leakage"] += leakage
        counts[owner] += 1
        if cell.startswith("fakeram"):
            macro_count += 1
    fixed = macro_count * args.macro_mw

    print("power by unit and class, mW (dynamic by class, leakage of all cells apart)")
    print("%-26s %7s " % ("unit", "cells") + " ".join("%13s" % name for name in classes) + " %9s" % "total")
    totals = collections.defaultdict(float)
    for owner in sorted(table, key=lambda key: -sum(table[key].values())):
        row = table[owner]
        for name in classes:
            totals[name] += row[name]
        print("%-26s %7d " % (owner, counts[owner]) + " ".join("%13.3f" % row[name] for name in classes)
              + " %9.3f" % sum(row.values()))
    owned = sum(totals.values())
    print("%-26s %7d " % ("all cells", sum(counts.values())) + " ".join("%13.3f" % totals[name] for name in classes)
          + " %9.3f" % owned)
    print("macros' fixed power: %d x %.2f = %.3f mW" % (macro_count, args.macro_mw, fixed))
    print("power_mw: %.3f" % (owned + fixed))

    # Register groups: share of cycles clocked (clock pin edges) and changed (output edges), per bit
    activity = read_activity(args.activity)
    cycle_edges = 2.0 * args.clock_mhz * 1e6
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    unread = 0
    for name, (cell, dynamic, leakage) in power.items():
        if class_of(name, cell) != "registers":
            continue
        clock = activity.get(name + ".CLK")
        output = activity.get(name + ".QN", activity.get(name + ".Q"))
        if clock is None or output is None:
            unread += 1
            continue
        group = re.sub(r"\$.*$", "", name)
        group = re.sub(r"\[\d+\]", "", group)
        entry = groups[group]
        entry[0] += 1
        entry[1] += dynamic + leakage
        entry[2] += clock / cycle_edges
        entry[3] += output * 2.0 / cycle_edges
        entry[4] = max(entry[4], output * 2.0 / cycle_edges)
    if unread:
        sys.exit("%d registers have no activity on their clock or output pin" % unread)
    print()
    print("register groups by power: share of cycles in which a bit is clocked and in which it changes")
    print("%-48s %6s %8s %9s %9s %9s" % ("group", "bits", "mW", "clocked", "changes", "most bit"))
    for group, (bits, total, clocked, changed, most) in sorted(groups.items(), key=lambda item: -item[1][1])[:args.groups]:
        print("%-48s %6d %8.3f %8.1f%% %8.2f%% %8.2f%%" % (group, bits, total, 100 * clocked / bits, 100 * changed / bits, 100 * most))


if __name__ == "__main__":
    main()
