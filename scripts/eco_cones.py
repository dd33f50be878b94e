#!/usr/bin/env python3
"""Functional ECO plan from two synthesized netlists and the routed one.

Every net of the released, patched and routed netlists gets a signature from
one random simulation, with register, port and macro outputs as shared leaves.
Register, clock gate and macro inputs whose signature changed are copied over
from the patched netlist, cone by cone, down to the first nets whose function
already stands in the routed design. The plan is a tab-separated list of edits
that flow/eco11.tcl applies. Signatures only suggest equality, so the edited
netlist must pass the equivalence check against the patched RTL.
"""

import argparse
import collections
import fnmatch
import random
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\],;.:=]|\S")
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)
MASTER = re.compile(r"^([A-Za-z0-9]+?)(x(?:p?\d+)[a-z]*)?_ASAP7_75t_(?:L|R|SL)$")

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "L", "H"}
MACRO_OUTPUTS = ("rd_out",)
CLOCK_PINS = {"CLK", "clk"}
BUFFERS = {"BUF", "HB1", "HB2", "HB3", "HB4"}
INVERTERS = {"INV", "CKINVDC"}
TIES = {"TIELO": 0, "TIEHI": 1}
LOGIC = re.compile(r"^(AND\d|OR\d|NAND\d|NOR\d|XOR2|XNOR2|MAJ|MAJI|FA|HA|(AO|OA|AOI|OAI)\d+)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class NetlistError(Exception):
    pass


def cell_kind(master, macros):
    """Function name of a master with drive and flavour stripped, and its kind."""
    if master in macros:
        return master, "macro"
    match = MASTER.match(master)
    if not match:
        raise NetlistError(f"unknown master {master}")
    base = match.group(1)
    if PHYSICAL.match(base):
        return base, "physical"
    if SEQUENTIAL.match(base):
        return base, "register"
    if base in BUFFERS:
        return "BUF", "buffer"
    if base in INVERTERS:
        return "INV", "logic"
    if base in TIES:
        return base, "tie"
    if LOGIC.match(base):
        return base, "logic"
    raise NetlistError(f"no function known for master {master}")


def is_output(kind, pin):
    if kind == "macro":
        return pin.split("[")[0] in MACRO_OUTPUTS
    return pin in OUTPUT_PINS


class Netlist:
    """One flat module: instances with their pin nets, and the ports."""

    def __init__(self, path, macros):
        self.path = path
        self.macros = macros
        self.instances = {}
        self.ports = {}
        self.buses = {}
        self.nets = set()
        with open(path) as handle:
            text = COMMENT.sub(" ", handle.read())
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.parse()
        self.index()

    # parsing
    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise NetlistError(f"{self.path}: unexpected end of file")
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            context = " ".join(self.tokens[max(0, self.position - 8):self.position + 4])
            raise NetlistError(f"{self.path}: expected '{expected}', found '{token}' near: {context}")
        self.position += 1
        return token

    @staticmethod
    def plain(token):
        return token[1:] if token.startswith("\\") else token

    def parse(self):
        while self.peek() is not None and self.peek() != "module":
            self.take()
        self.take("module")
        self.module = self.plain(self.take())
        if self.peek() == "(":
            while self.take() != ")":
                pass
        self.take(";")
        while True:
            token = self.peek()
            if token is None:
                raise NetlistError(f"{self.path}: no endmodule")
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                self.declaration()
            elif token == "assign":
                raise NetlistError(f"{self.path}: assign statements are not handled")
            else:
                self.instance()

    def declaration(self):
        direction = self.take()
        width = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.plain(self.take())
            bits = self.bits_of(name, width)
            if width is not None:
                self.buses[name] = width
            for bit in bits:
                self.nets.add(bit)
                if direction != "wire":
                    self.ports[bit] = direction
            if self.take() == ";":
                break

    @staticmethod
    def bits_of(name, width):
        if width is None:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def expression(self):
        """Bits of a connection, most significant first; None stands for no net."""
        token = self.take()
        if token == ")":
            self.position -= 1
            return []
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == "}":
                    return bits
        if "'" in token:
            size, value = token.split("'")
            number = int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()])
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(size)))]
        name = self.plain(token)
        if self.peek() == "[" and not token.startswith("\\"):
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                return self.bits_of(name, (msb, lsb))
            self.take("]")
            return [f"{name}[{msb}]"]
        if name in self.buses:
            return self.bits_of(name, self.buses[name])
        return [name]

    def instance(self):
        master = self.plain(self.take())
        name = self.plain(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = self.expression()
            self.take(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.instances:
            raise NetlistError(f"{self.path}: instance {name} twice")
        self.instances[name] = (master, pins)

    # connectivity
    def index(self):
        self.kinds = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            elif direction == "output":
                self.loads[port].append(("port", port))
        for name, (master, pins) in self.instances.items():
            base, kind = cell_kind(master, self.macros)
            self.kinds[name] = (base, kind)
            for pin, net in pins.items():
                self.nets.add(net)
                if is_output(kind, pin):
                    if net in self.driver:
                        raise NetlistError(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def count(self, kinds):
        return sum(1 for base, kind in self.kinds.values() if kind in kinds)


class Simulator:
    """Signatures of nets from one run of random words shared by several netlists.

    Leaves of the same name get the same word in every netlist, so nets with
    equal signatures are taken to compute the same function. Each group of
    leaves (the bits of one register or port) draws a pattern a block at a time.
    Densities run from nearly all zeros to nearly all ones, so that wide words
    that are one-hot or rarely set in operation are covered, and runs of ones
    up from bit 0 or 1 of a word carry through adders and compares.
    """

    DENSITIES = (0, 0, 0, 1, 2, 3, 5, 8, 11)

    def __init__(self, blocks, seed):
        self.blocks = blocks
        self.mask = (1 << (64 * blocks)) - 1
        self.random = random.Random(seed)
        self.members = collections.defaultdict(set)
        self.leaves = {}

    @staticmethod
    def leaf_key(netlist, net):
        """Key and group of a leaf net, or None for a net that logic drives."""
        if net.startswith("1'b"):
            return ("const", net[3]), None
        source = netlist.driver.get(net)
        if source is None:
            raise NetlistError(f"{netlist.path}: net {net} has no driver")
        if source[0] == "port":
            return ("port", net), ("port", re.sub(r"\[\d+\]$", "", net))
        name, pin = source
        base, kind = netlist.kinds[name]
        if kind in ("register", "macro"):
            return (kind, name, pin), (kind, name_group(name), re.sub(r"\[\d+\]$", "", pin))
        if kind == "tie":
            return ("const", str(TIES[base])), None
        return None

    @staticmethod
    def bit_index(key):
        text = key[1].split("$")[0] if key[0] != "macro" else key[2]
        found = re.findall(r"\[(\d+)\]", text)
        return int(found[-1]) if found else 0

    def collect(self, netlist):
        for net in list(netlist.driver) + list(netlist.loads):
            found = self.leaf_key(netlist, net)
            if found is not None and found[1] is not None:
                self.members[found[1]].add(found[0])

    def draw(self):
        """Words of every leaf, group by group, in bit order within a group."""
        full = (1 << 64) - 1
        for group in sorted(self.members, key=repr):
            keys = sorted(self.members[group], key=lambda key: (self.bit_index(key), repr(key)))
            values = {key: 0 for key in keys}
            for block in range(self.blocks):
                shift = 64 * block
                if len(keys) > 1 and self.random.random() < 0.35:
                    persistence = self.random.choice((3, 5))
                    start = self.random.choice((0, 1))
                    invert = full if self.random.random() < 0.5 else 0
                    run = full
                    for key in keys:
                        noise = self.random.getrandbits(64)
                        if self.bit_index(key) >= start:
                            step = self.random.getrandbits(64)
                            for extra in range(persistence - 1):
                                step |= self.random.getrandbits(64)
                            run &= step
                            word = run | (noise & ~run & full)
                        else:
                            word = noise
                        values[key] |= (word ^ invert) << shift
                else:
                    density = self.random.choice(self.DENSITIES)
                    invert = full if self.random.random() < 0.5 else 0
                    for key in keys:
                        word = self.random.getrandbits(64)
                        for extra in range(density):
                            word &= self.random.getrandbits(64)
                        values[key] |= (word ^ invert) << shift
            self.leaves.update(values)

    def leaf_value(self, netlist, net):
        found = self.leaf_key(netlist, net)
        if found is None:
            return None
        key, group = found
        if key[0] == "const":
            return self.mask if key[1] == "1" else 0
        return self.leaves[key]

    def evaluate(self, base, pin, inputs):
        mask = self.mask
        values = list(inputs.values())
        if base == "BUF":
            return inputs["A"]
        if base == "INV":
            return inputs["A"] ^ mask
        family = re.match(r"^(AND|OR|NAND|NOR|XOR|XNOR)\d$", base)
        if family:
            kind = family.group(1)
            if kind in ("AND", "NAND"):
                result = mask
                for value in values:
                    result &= value
            elif kind in ("OR", "NOR"):
                result = 0
                for value in values:
                    result |= value
            else:
                result = 0
                for value in values:
                    result ^= value
            return result ^ mask if kind in ("NAND", "NOR", "XNOR") else result
        if base in ("MAJ", "MAJI", "FA"):
            a, b, c = inputs["A"], inputs["B"], inputs.get("C", inputs.get("CI"))
            majority = (a & b) | (a & c) | (b & c)
            if base == "MAJ":
                return majority
            if base == "MAJI" or pin == "CON":
                return majority ^ mask
            return (a ^ b ^ c) ^ mask
        if base == "HA":
            a, b = inputs["A"], inputs["B"]
            return (a & b) ^ mask if pin == "CON" else (a ^ b) ^ mask
        family = re.match(r"^(AO|OA|AOI|OAI)\d+$", base)
        if family:
            groups = collections.defaultdict(list)
            for input_pin, value in inputs.items():
                groups[input_pin.rstrip("0123456789")].append(value)
            and_first = family.group(1) in ("AO", "AOI")
            result = 0 if and_first else mask
            for group_values in groups.values():
                term = mask if and_first else 0
                for value in group_values:
                    term = term & value if and_first else term | value
                result = result | term if and_first else result & term
            return result ^ mask if family.group(1) in ("AOI", "OAI") else result
        raise NetlistError(f"no function known for {base}")

    def run(self, netlist):
        """Signature of every net that is driven or read."""
        values = {}
        starts = list(netlist.driver) + [net for net, loads in netlist.loads.items() if loads]
        for start in starts:
            if start in values:
                continue
            stack = [start]
            visiting = set()
            while stack:
                net = stack[-1]
                if net in values:
                    stack.pop()
                    continue
                leaf = self.leaf_value(netlist, net)
                if leaf is not None:
                    values[net] = leaf
                    stack.pop()
                    continue
                name, pin = netlist.driver[net]
                base, kind = netlist.kinds[name]
                master, pins = netlist.instances[name]
                inputs = {p: n for p, n in pins.items() if not is_output(kind, p)}
                pending = [n for n in inputs.values() if n not in values]
                if pending:
                    if net in visiting:
                        raise NetlistError(f"{netlist.path}: combinational loop through {name}")
                    visiting.add(net)
                    stack.extend(pending)
                    continue
                values[net] = self.evaluate(base, pin, {p: values[n] for p, n in inputs.items()})
                stack.pop()
        return values


def endpoints(netlist):
    """Inputs of registers, clock gates and macros, and the output ports."""
    found = {}
    for name, (master, pins) in netlist.instances.items():
        base, kind = netlist.kinds[name]
        if kind not in ("register", "macro"):
            continue
        for pin, net in pins.items():
            if not is_output(kind, pin):
                found[(name, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            found[("port", port)] = port
    return found


def name_group(name):
    """u_calendar.drain_q[5]$_SDFFE_PP0P_ -> u_calendar.drain_q"""
    return re.sub(r"\[\d+\]", "", name.split("$")[0])


class Planner:
    def __init__(self, patched, final, patched_values, final_values, mask, prefix, inverter):
        self.patched = patched
        self.final = final
        self.patched_values = patched_values
        self.mask = mask
        self.prefix = prefix
        self.inverter = inverter
        self.strict = False
        self.known = set(final_values.values())
        self.tainted = {}
        # Stops are looked up by the routed netlist's own signatures: repair in
        # layout rewired some released nets, so a name alone does not vouch
        # for its function.
        self.standing = collections.defaultdict(list)
        for net, value in final_values.items():
            self.standing[value].append(net)
        for names in self.standing.values():
            names.sort(key=lambda net: (self.buffered(net), net))
        self.resolved = collections.defaultdict(dict)
        self.copies = {}
        self.new_instances = []
        self.new_nets = []
        self.connections = []
        self.inverted = 0
        self.inverters = {}
        self.outputs = {}

    def buffered(self, net):
        source = self.final.driver.get(net)
        return source is not None and source[0] != "port" and self.final.kinds[source[0]][1] == "buffer"

    def final_net(self, net):
        """An input port's own net only feeds its port buffer: the logic hangs behind it."""
        if self.final.ports.get(net) == "input":
            loads = self.final.loads.get(net, [])
            if len(loads) == 1 and loads[0][0] != "port" and self.final.kinds[loads[0][0]][1] == "buffer":
                name = loads[0][0]
                outputs = [n for p, n in self.final.instances[name][1].items() if is_output("buffer", p)]
                if len(outputs) == 1:
                    return outputs[0]
        return net

    def taint(self, net):
        """A net is tainted when its cone holds a net whose signature the release lacks."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.tainted:
                stack.pop()
                continue
            source = self.patched.driver[current] if not current.startswith("1'b") else ("port", current)
            if source[0] == "port" or self.patched.kinds[source[0]][1] in ("register", "macro", "tie"):
                self.tainted[current] = False
                stack.pop()
                continue
            name, pin = source
            kind = self.patched.kinds[name][1]
            inputs = [n for p, n in self.patched.instances[name][1].items() if not is_output(kind, p)]
            pending = [n for n in inputs if n not in self.tainted]
            if pending:
                stack.extend(pending)
                continue
            value = self.patched_values[current]
            new = value not in self.known and value ^ self.mask not in self.known
            self.tainted[current] = new or any(self.tainted[n] for n in inputs)
            stack.pop()
        return self.tainted[net]

    def resolve(self, net, whole=False, exact=False):
        """Name in the routed design of a patched net, copying its driver where none stands.

        In whole mode a signature match counts only outside the taint of new
        functions, so that a cone that the random words cannot tell apart from
        the release is still copied down to logic that stands unchanged.
        """
        resolved = self.resolved[(whole, exact)]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in resolved:
                stack.pop()
                continue
            if not exact and (not whole or (not self.strict and not self.taint(current))):
                value = self.patched_values[current]
                standing = self.standing.get(value)
                if standing:
                    resolved[current] = self.final_net(standing[0])
                    stack.pop()
                    continue
                # The complement often stands where synthesis chose the other polarity.
                standing = self.standing.get(value ^ self.mask)
                if standing:
                    resolved[current] = self.invert(current, self.final_net(standing[0]))
                    stack.pop()
                    continue
            source = self.patched.driver[current]
            if source[0] == "port":
                raise NetlistError(f"port {current} of the patched netlist is not in the routed one")
            name, pin = source
            base, kind = self.patched.kinds[name]
            if kind in ("register", "macro"):
                routed = self.final.instances.get(name)
                if routed is None:
                    raise NetlistError(f"new {kind} {name} in the patched netlist: it would need a scan flop "
                                       "stitched into a chain, which this plan does not do")
                resolved[current] = routed[1][pin]
                stack.pop()
                continue
            master, pins = self.patched.instances[name]
            inputs = {p: n for p, n in pins.items() if not is_output(kind, p)}
            pending = [n for n in inputs.values() if n not in resolved]
            if pending:
                stack.extend(pending)
                continue
            if kind == "buffer":
                resolved[current] = resolved[inputs["A"]]
            else:
                resolved[current] = self.copy_output(name, master, pin, {p: resolved[n] for p, n in inputs.items()},
                                                     current)
            stack.pop()
        return resolved[net]

    def invert(self, net, source):
        if source in self.inverters:
            return self.inverters[source]
        name = self.prefix + "inv_" + net.strip("_").replace("[", "_").replace("]", "")
        output = self.prefix + "n_" + net.strip("_").replace("[", "_").replace("]", "")
        self.new_instances.append((name, self.inverter))
        self.new_nets.append(output)
        self.connections.append((name, "A", source))
        self.connections.append((name, "Y", output))
        self.inverted += 1
        self.inverters[source] = output
        return output

    def copy_output(self, name, master, pin, inputs, net):
        """Output net of the copy of a patched cell; both modes share a copy with equal inputs."""
        key = (name, pin, tuple(sorted(inputs.items())))
        if key in self.outputs:
            return self.outputs[key]
        copies = self.copies.setdefault(name, {})
        inputs_key = tuple(sorted(inputs.items()))
        if inputs_key not in copies:
            copy = self.prefix + re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")
            if copies:
                copy += f"_{len(copies)}"
            if copy in self.final.instances:
                raise NetlistError(f"instance name {copy} is taken in the routed design")
            copies[inputs_key] = copy
            self.new_instances.append((copy, master))
            for input_pin, source in sorted(inputs.items()):
                self.connections.append((copy, input_pin, source))
        copy = copies[inputs_key]
        output = self.prefix + "n_" + copy[len(self.prefix):] + "_" + pin
        if output in self.final.nets:
            raise NetlistError(f"net name {output} is taken in the routed design")
        self.new_nets.append(output)
        self.connections.append((copy, pin, output))
        self.outputs[key] = output
        return output


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="released synthesized netlist")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--final", required=True, help="routed netlist of the release")
    parser.add_argument("--plan", required=True, help="plan to write")
    parser.add_argument("--macro", action="append", default=["fakeram_256x64"], help="macro master")
    parser.add_argument("--prefix", default="eco11_")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R", help="master for a complemented net")
    parser.add_argument("--blocks", type=int, default=256, help="random words of 64 bits a net")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--strict", action="store_true",
                        help="whole cones stop only at registers, ports and macros")
    parser.add_argument("--whole", action="append", default=[],
                        help="registers (glob) whose cones are copied down to untainted logic")
    parser.add_argument("--exact", default=None,
                        help="file of registers whose cones are copied exactly, down to registers, "
                             "ports and macros")
    args = parser.parse_args()

    try:
        macros = set(args.macro)
        base = Netlist(args.base, macros)
        patched = Netlist(args.patched, macros)
        final = Netlist(args.final, macros)
        for netlist in (base, patched, final):
            print(f"{netlist.path}: {len(netlist.instances)} cells, "
                  f"{netlist.count({'register'})} registers and clock gates")

        simulator = Simulator(args.blocks, args.seed)
        simulator.collect(base)
        simulator.collect(patched)
        simulator.collect(final)
        simulator.draw()
        base_values = simulator.run(base)
        patched_values = simulator.run(patched)
        final_values = simulator.run(final)
        renamed = sum(1 for net, value in base_values.items() if net in final_values and final_values[net] != value)
        print(f"released nets whose function differs in the routed netlist: {renamed}")

        base_ends = endpoints(base)
        patched_ends = endpoints(patched)
        registers = {name for name, (base_name, kind) in base.kinds.items() if kind in ("register", "macro")}
        patched_registers = {name for name, (base_name, kind) in patched.kinds.items() if kind in ("register", "macro")}
        if patched_registers - registers:
            raise NetlistError(f"new registers in the patched netlist, which would need scan flops stitched into "
                               f"a chain: {sorted(patched_registers - registers)[:5]}")
        if registers - patched_registers:
            raise NetlistError(f"registers gone from the patched netlist: {sorted(registers - patched_registers)[:5]}")
        if set(base_ends) != set(patched_ends):
            only_base = sorted(set(base_ends) - set(patched_ends))[:5]
            only_patched = sorted(set(patched_ends) - set(base_ends))[:5]
            raise NetlistError(f"register and port pins differ: only released {only_base}, only patched {only_patched}")
        changed = {end for end in base_ends if base_values[base_ends[end]] != patched_values[patched_ends[end]]}

        # A word of which only some bits differ on the random words is taken
        # whole, since the other bits most likely differ on rarer inputs only.
        members = collections.defaultdict(set)
        for end in base_ends:
            members[(name_group(end[0]), re.sub(r"\[\d+\]$", "", end[1]))].add(end)
        whole = set()
        for group, ends in members.items():
            hits = ends & changed
            if hits and hits != ends:
                whole |= ends
                print(f"whole word: {group[0]} {group[1]}, {len(hits)} of {len(ends)} bits differ")
        for pattern in args.whole:
            matched = {end for end in base_ends
                       if fnmatch.fnmatchcase(end[0], pattern) and end[1] not in CLOCK_PINS}
            if not matched:
                raise NetlistError(f"--whole {pattern} matches no register")
            whole |= matched
        # Where the two syntheses built the same function in a different form
        # that the sign-off proof cannot decide, the patched form is copied,
        # so that both netlists hold the same cone.
        exact = set()
        if args.exact:
            with open(args.exact) as listing:
                names = [line.strip() for line in listing if line.strip() and not line.startswith("#")]
            for name in names:
                matched = {end for end in base_ends if end[0] == name and end[1] not in CLOCK_PINS
                           and end[1] in ("D", "ENA")}
                if not matched:
                    raise NetlistError(f"--exact {name} matches no register input")
                exact |= matched
        changed = sorted(changed | whole | exact)

        clocks = [end for end in changed if end[1] in CLOCK_PINS]
        if clocks:
            raise NetlistError(f"clock pins change: {clocks[:5]}")
        for name, pin in changed:
            if name == "port":
                raise NetlistError(f"output port {pin} changes, which this plan does not handle")
            if name not in final.instances or pin not in final.instances[name][1]:
                raise NetlistError(f"pin {name}/{pin} is not in the routed design")

        planner = Planner(patched, final, patched_values, final_values, simulator.mask, args.prefix,
                          args.inverter)
        planner.strict = args.strict
        moves = []
        for name, pin in changed:
            target = planner.resolve(patched_ends[(name, pin)], (name, pin) in whole, (name, pin) in exact)
            if target != final.instances[name][1][pin]:
                moves.append((name, pin, target))
    except NetlistError as error:
        print(f"eco_cones: {error}", file=sys.stderr)
        return 1

    with open(args.plan, "w") as plan:
        for name, master in planner.new_instances:
            plan.write(f"instance\t{name}\t{master}\n")
        for net in planner.new_nets:
            plan.write(f"net\t{net}\n")
        for name, pin, net in planner.connections:
            plan.write(f"connect\t{name}\t{pin}\t{net}\n")
        for name, pin, net in moves:
            plan.write(f"move\t{name}\t{pin}\t{net}\n")

    groups = collections.Counter((name_group(name), pin) for name, pin in changed)
    print(f"changed inputs: {len(changed)}")
    for (group, pin), count in sorted(groups.items()):
        print(f"  {group} {pin}: {count}")
    masters = collections.Counter(cell_kind(master, macros)[0] for name, master in planner.new_instances)
    print(f"cells to add: {len(planner.new_instances)} ({', '.join(f'{m} {c}' for m, c in masters.most_common())})")
    print(f"nets to add: {len(planner.new_nets)}")
    print(f"inverters on standing nets: {planner.inverted}")
    print(f"pins to move: {len(moves)}")
    if not changed:
        print("eco_cones: no register input changes", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
