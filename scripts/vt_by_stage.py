"""SLVT cells of a layout stage by stage: by kind of cell, by unit, and what each stage added or swapped.

Run as: python3 scripts/vt_by_stage.py STAGE=FILE [STAGE=FILE ...]
with each FILE a flat Verilog netlist (.v) or a DEF, in flow order.
"""

import collections
import re
import sys

CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1", "reg"}
CALENDAR_UNITS = {"u_loop", "g_bank", "u_intake", "u_fetch"}
SPARE_UNITS = {"loop": "u_calendar.u_loop", "scaler": "u_scaler", "rewriter": "u_rewriter", "intake": "u_calendar.u_intake",
               "fetch": "u_calendar.u_fetch"}

KINDS = [
    ("clock tree", re.compile(r"^(clkbuf_|clkload|clk_root_buffer|clk_trunk_buffer|clk_test_delay_|clk_divider_scan_buffer)|_clkbuf$")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("repair buffers", re.compile(r"^(rebuffer|split|load_slew|max_cap|max_length|wire)\d+$")),
    ("rebuilt logic", re.compile(r"^remap\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("scan enable tree", re.compile(r"^scan_enable_")),
    ("spares", re.compile(r"^spare_")),
]
KIND_ORDER = ["registers", "clock gates", "synthesis logic"] + [kind for kind, _ in KINDS]


class InputError(Exception):
    pass


def kind_of(name, master):
    if master.startswith("ICG"):
        return "clock gates"
    for kind, pattern in KINDS:
        if pattern.search(name):
            return kind
    if re.match(r"^(DFF|SDF)", master):
        return "registers"
    return "synthesis logic"


def unit_of_name(name):
    """The unit that a hierarchical instance name gives, or None for a flat one."""
    spare = re.match(r"^spare_([a-z]+)_", name)
    if spare:
        return SPARE_UNITS.get(spare.group(1), "top")
    parts = re.sub(r"\[\d+\]", "", name).split(".")
    if len(parts) < 2 or not parts[0].startswith("u_"):
        return None
    top = parts[0]
    if len(parts) >= 3 and top == "u_calendar" and parts[1] in CALENDAR_UNITS:
        return f"{top}.{parts[1]}"
    if len(parts) >= 3 and top == "u_rewriter" and not parts[1].endswith("_gate"):
        return f"{top}.{parts[1]}"
    return top


def read_def(path):
    cells = {}
    nets = []
    section = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                connecting = False
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section == "components" and stripped.startswith("- "):
                fields = stripped.split()
                if len(fields) < 3:
                    raise InputError(f"{path}: component line not understood: {stripped[:80]}")
                cells[fields[1].replace("\\", "")] = fields[2]
            elif section == "nets":
                if stripped.startswith("- "):
                    nets.append([])
                    connecting = True
                    stripped = stripped.split(None, 2)[2] if len(stripped.split(None, 2)) > 2 else ""
                elif stripped.startswith(("+", "NEW")):
                    connecting = False
                if connecting:
                    text = stripped.split("+", 1)[0]
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                        if inst != "PIN":
                            nets[-1].append((inst.replace("\\", ""), pin))
                    if "+" in stripped or stripped.endswith(";"):
                        connecting = False
    if not cells:
        raise InputError(f"{path}: no COMPONENTS found")
    if not nets:
        raise InputError(f"{path}: no NETS found")
    return cells, nets


def read_verilog(path):
    with open(path) as handle:
        text = handle.read()
    if len(re.findall(r"\bmodule\b", text)) != 1:
        raise InputError(f"{path}: not a flat netlist with one module")
    cells = {}
    by_net = collections.defaultdict(list)
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in instance.findall(text):
        if master in KEYWORDS:
            continue
        name = name.lstrip("\\")
        cells[name] = master
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            if net:
                by_net[net.lstrip("\\").strip()].append((name, pin))
    if not cells:
        raise InputError(f"{path}: no instance found")
    return cells, list(by_net.values())


def is_output(pin):
    return pin in OUTPUT_PINS or pin.startswith("rd_out")


def assign_units(cells, nets):
    """Flat cells take the unit that most of their loads have, working back from the named cells."""
    loads = collections.defaultdict(list)
    for connections in nets:
        drivers = [inst for inst, pin in connections if is_output(pin)]
        sinks = [inst for inst, pin in connections if not is_output(pin)]
        for driver in drivers:
            loads[driver].extend(sinks)
    units = {}
    for name in cells:
        unit = unit_of_name(name)
        if unit is not None:
            units[name] = unit
    pending = [name for name in cells if name not in units]
    while pending:
        found = {}
        for name in pending:
            votes = collections.Counter(units[load] for load in loads.get(name, []) if load in units)
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        units.update(found)
        pending = [name for name in pending if name not in units]
    for name in pending:
        units[name] = "top"
    return units


def enable_cone(cells, nets):
    """Combinational cells in the fan-in of the clock gates' enables, up to registers, gates and ports."""
    driver = {}
    inputs = collections.defaultdict(list)
    starts = []
    for index, connections in enumerate(nets):
        for inst, pin in connections:
            if is_output(pin):
                driver[index] = inst
            else:
                inputs[inst].append(index)
                if pin == "ENA" and cells.get(inst, "").startswith("ICG"):
                    starts.append(index)
    cone = set()
    pending = list(starts)
    while pending:
        inst = driver.get(pending.pop())
        if inst is None or inst in cone or re.match(r"^(DFF|SDF|ICG|fakeram)", cells.get(inst, "")):
            continue
        cone.add(inst)
        pending.extend(inputs[inst])
    return cone


def read_stage(path):
    cells, nets = read_def(path) if path.endswith(".def") else read_verilog(path)
    logic = {}
    for name, master in cells.items():
        if PHYSICAL.match(master) or master.startswith("fakeram"):
            continue
        match = CELL.search(master)
        if not match:
            raise InputError(f"{path}: {master} is no ASAP7 standard cell")
        logic[name] = (master, match.group(1), kind_of(name, master))
    units = assign_units(cells, nets)
    cone = enable_cone(cells, nets) & logic.keys()
    return logic, units, cone


def table(title, header, rows):
    print(title)
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  " + "  ".join(str(value).rjust(width) if column else str(value).ljust(width)
                               for column, (value, width) in enumerate(zip(row, widths))))
    print()


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


def main(arguments):
    if not arguments or any("=" not in argument for argument in arguments):
        print(__doc__.strip(), file=sys.stderr)
        return 1
    stages = []
    for argument in arguments:
        label, path = argument.split("=", 1)
        try:
            logic, units, cone = read_stage(path)
        except (OSError, InputError) as error:
            print(f"vt_by_stage: {error}", file=sys.stderr)
            return 1
        stages.append((label, logic, units, cone))

    rows = []
    for label, logic, _, cone in stages:
        slvt = sum(1 for _, flavour, _ in logic.values() if flavour == "SL")
        cone_slvt = sum(1 for name in cone if logic[name][1] == "SL")
        rows.append([label, len(logic), slvt, share(slvt, len(logic)), len(cone), cone_slvt, share(cone_slvt, len(cone))])
    table("SLVT share of the logic cells, and of the cells in the fan-in of clock gate enables",
          ["stage", "cells", "SLVT", "share", "enable fan-in", "SLVT", "share"], rows)

    header = ["kind"] + [label for label, _, _, _ in stages]
    rows = []
    for kind in KIND_ORDER:
        row = [kind]
        for _, logic, _, _ in stages:
            total = sum(1 for _, _, cell_kind in logic.values() if cell_kind == kind)
            slvt = sum(1 for _, flavour, cell_kind in logic.values() if cell_kind == kind and flavour == "SL")
            row.append(f"{slvt}/{total}")
        rows.append(row)
    table("SLVT cells of all cells, by kind", header, rows)

    unit_names = sorted({unit for _, _, units, _ in stages for unit in units.values()})
    rows = []
    for unit in unit_names:
        row = [unit]
        for _, logic, units, _ in stages:
            names = [name for name in logic if units.get(name) == unit]
            slvt = sum(1 for name in names if logic[name][1] == "SL")
            row.append(f"{slvt}/{len(names)}")
        rows.append(row)
    table("SLVT cells of all cells, by unit", ["unit"] + header[1:], rows)

    # What each stage did to the SLVT count, by the kind of cell at that stage
    for (before_label, before, _, _), (after_label, after, after_units, _) in zip(stages, stages[1:]):
        changes = collections.defaultdict(collections.Counter)
        for name, (_, flavour, kind) in after.items():
            if name not in before:
                if flavour == "SL":
                    changes[kind]["new SLVT"] += 1
            elif flavour == "SL" and before[name][1] != "SL":
                changes[kind]["swapped to SLVT"] += 1
            elif flavour != "SL" and before[name][1] == "SL":
                changes[kind]["swapped from SLVT"] += 1
        for name, (_, flavour, kind) in before.items():
            if name not in after and flavour == "SL":
                changes[kind]["SLVT removed"] += 1
        columns = ["new SLVT", "swapped to SLVT", "swapped from SLVT", "SLVT removed"]
        rows = [[kind] + [changes[kind][column] for column in columns] for kind in KIND_ORDER if changes[kind]]
        rows.append(["all"] + [sum(changes[kind][column] for kind in changes) for column in columns])
        table(f"From {before_label} to {after_label}", ["kind"] + columns, rows)

        by_unit = collections.Counter()
        for name, (_, flavour, _) in after.items():
            if flavour == "SL" and (name not in before or before[name][1] != "SL"):
                by_unit[after_units.get(name, "top")] += 1
        rows = [[unit, count] for unit, count in by_unit.most_common()]
        table(f"SLVT cells new or swapped to SLVT from {before_label} to {after_label}, by unit", ["unit", "cells"], rows)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
