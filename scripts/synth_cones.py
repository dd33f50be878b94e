#!/usr/bin/env python3
"""Netlist of a patched RTL as a base synthesis with the changed registers' cones of a new one.

    synth_cones.py --base BASE.v --patched PATCHED.v --registers LIST --out OUT.v

Both netlists are flat and hold library cells only. For each register of LIST
(one name a line, the RTL register name before synthesis's "$" suffix), the
combinational fan-in cone of its D pin is copied from PATCHED into BASE, down to
register outputs and ports, which are found in BASE by register name and port
name. The register's D pin in BASE then takes the copied cone, and cells of
BASE that no longer drive anything are removed.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
PREFIX = "synth_cones_"


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        start = text.index(");", text.index("module ")) + 2
        end = text.rindex("endmodule")
        self.head = text[:start]
        self.tail = text[end:]
        self.declarations = []
        self.cells = {}
        self.order = []
        for statement in text[start:end].split(";"):
            statement = statement.strip()
            if not statement:
                continue
            if statement.split()[0] in ("input", "output", "wire", "inout"):
                self.declarations.append(statement + ";")
                continue
            match = INSTANCE.match(statement + ";")
            if not match:
                raise SystemExit(f"{path}: unparsed statement: {statement[:80]}")
            master, name, body = match.groups()
            pins = {pin: net for pin, net in CONNECTION.findall(body)}
            self.cells[name] = [master, pins]
            self.order.append(name)
        self.ports = set()
        for declaration in self.declarations:
            words = declaration.rstrip(";").replace(",", " ").split()
            if words[0] in ("input", "output", "inout"):
                self.ports.update(word for word in words[1:] if not word.startswith("["))
        self.index()

    def index(self):
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def registers(self):
        found = {}
        for name, (master, pins) in self.cells.items():
            if SEQUENTIAL.match(master):
                found[register_name(name)] = name
        return found

    def write(self, path, extra_wires):
        with open(path, "w") as handle:
            handle.write(self.head + "\n")
            for declaration in self.declarations:
                handle.write(f"  {declaration}\n")
            for net in extra_wires:
                handle.write(f"  wire {net};\n")
            for name in self.order:
                master, pins = self.cells[name]
                connections = ",\n    ".join(f".{pin}({net}{' ' if net.startswith(chr(92)) else ''})"
                                               for pin, net in pins.items())
                handle.write(f" {master} {name} ({connections});\n")
            handle.write(self.tail)


def register_name(instance):
    return instance.lstrip("\\").split("$", 1)[0]


def port_net(net):
    return net.split("[", 1)[0].lstrip("\\")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = Netlist(args.base)
    patched = Netlist(args.patched)
    with open(args.registers) as handle:
        wanted = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    if not wanted:
        raise SystemExit(f"{args.registers}: no register")
    base_registers = base.registers()
    patched_registers = patched.registers()

    unread_before = {name for name, (master, pins) in base.cells.items()
                     if not SEQUENTIAL.match(master)
                     and all(not base.loads.get(net) and port_net(net) not in base.ports
                             for pin, net in pins.items() if pin in OUTPUT_PINS and net)}
    copied = {}
    new_wires = []
    added_cells = 0

    def leaf_in_base(net):
        """The BASE net with the function of a PATCHED leaf net."""
        name, pin = patched.driver[net]
        register = register_name(name)
        if register not in base_registers:
            raise SystemExit(f"leaf register {register} is not in {args.base}")
        base_net = base.cells[base_registers[register]][1].get(pin)
        if not base_net:
            raise SystemExit(f"{register} has no pin {pin} in {args.base}")
        return base_net

    def copy(net):
        nonlocal added_cells
        if net in copied:
            return copied[net]
        if net not in patched.driver:
            if port_net(net) in base.ports or net.startswith("1'b"):
                copied[net] = net
                return net
            raise SystemExit(f"net {net} of {args.patched} has no driver and is no port")
        name, pin = patched.driver[net]
        master, pins = patched.cells[name]
        if SEQUENTIAL.match(master):
            copied[net] = leaf_in_base(net)
            return copied[net]
        new_net = PREFIX + net.lstrip("\\").replace("[", "_").replace("]", "_").replace(".", "_").replace("$", "_")
        copied[net] = new_net
        new_wires.append(new_net)
        new_pins = {}
        for cell_pin, cell_net in pins.items():
            new_pins[cell_pin] = new_net if cell_pin == pin else copy(cell_net)
        cell_name = PREFIX + name.lstrip("\\").replace("[", "_").replace("]", "_").replace(".", "_").replace("$", "_")
        base.cells[cell_name] = [master, new_pins]
        base.order.append(cell_name)
        added_cells += 1
        return new_net

    for register in wanted:
        if register not in base_registers or register not in patched_registers:
            raise SystemExit(f"register {register} is missing from a netlist")
        patched_pins = patched.cells[patched_registers[register]][1]
        base_pins = base.cells[base_registers[register]][1]
        root = copy(patched_pins["D"])
        print(f"{register}: D from {base_pins['D']} to {root}")
        base_pins["D"] = root

    # cells left without a reader by the edit; those that had none before stay
    def unread():
        return {name for name, (master, pins) in base.cells.items()
                if not SEQUENTIAL.match(master)
                and all(not base.loads.get(net) and port_net(net) not in base.ports
                        for pin, net in pins.items() if pin in OUTPUT_PINS and net)}

    base.index()
    removed = 0
    while True:
        dead = [name for name in unread() if name not in unread_before]
        if not dead:
            break
        for name in dead:
            del base.cells[name]
            base.order.remove(name)
        removed += len(dead)
        base.index()

    base.write(args.out, new_wires)
    print(f"synth cones: {len(wanted)} registers, {added_cells} cells copied, {removed} cells without a reader removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
