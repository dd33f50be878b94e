#!/usr/bin/env python3
"""Clocked and changed cycles of the register groups in a bench run."""

import argparse
import collections
import json
import re
import sys

GATE_MODULE = "rpe_clock_gate"


class Failure(Exception):
    pass


# Elaborated design

def range_width(text):
    match = re.fullmatch(r"\[?(-?\d+):(-?\d+)\]?", text or "")
    if not match:
        raise Failure("unreadable range %r" % text)
    return abs(int(match.group(1)) - int(match.group(2))) + 1


class Module:
    def __init__(self, node):
        self.name = node["origName"]
        self.variables = {}
        self.cells = []
        self.clock_of = {}
        for item in node.get("stmtsp", []):
            self.scan(item, "")

    def scan(self, node, prefix):
        if isinstance(node, list):
            for item in node:
                self.scan(item, prefix)
            return
        if not isinstance(node, dict):
            return
        kind = node.get("type")
        if kind in ("FUNC", "TASK"):
            return
        if kind == "VAR":
            self.variables[node["addr"]] = (prefix + node["name"], node.get("direction"), node.get("dtypep"))
        elif kind == "GENBLOCK" and node.get("name") and not node.get("implied"):
            prefix = prefix + node["name"] + "."
        elif kind == "CELL":
            pins = {}
            for pin in node.get("pinsp", []):
                expression = pin.get("exprp", [])
                if len(expression) == 1 and expression[0].get("type") == "VARREF":
                    pins[pin["name"]] = expression[0]["varp"]
            self.cells.append((prefix + node["name"], node["modp"], pins))
            return
        elif kind == "ALWAYS" and node.get("sentreep"):
            self.clocked_process(node)
            return
        for value in node.values():
            if isinstance(value, (list, dict)):
                self.scan(value, prefix)

    def clocked_process(self, node):
        edges = []
        for tree in node["sentreep"]:
            for item in tree.get("sensesp", []):
                if item.get("edgeType") in ("POS", "NEG"):
                    edges.append(item)
        if not edges:
            return
        if len(edges) != 1 or edges[0]["edgeType"] != "POS" or len(edges[0]["sensp"]) != 1 \
                or edges[0]["sensp"][0].get("type") != "VARREF":
            raise Failure("%s: clocked process at %s has a sensitivity other than one rising clock"
                          % (self.name, node.get("loc")))
        clock = edges[0]["sensp"][0]["varp"]
        for target, part in written(node.get("stmtsp", [])):
            self.clock_of.setdefault(target, {}).setdefault(clock, set()).add(part)


def constant(node):
    match = re.fullmatch(r"(\d+)'s?([hdbo])([0-9a-fA-F_]+)", node.get("name", ""))
    if node.get("type") != "CONST" or not match:
        return None
    return int(match.group(3).replace("_", ""), {"h": 16, "d": 10, "b": 2, "o": 8}[match.group(2)])


def written(node):
    """Yields (variable, (lsb, width)) for each nonblocking assignment to a constant bit
    range, and (variable, None) for any other."""
    if isinstance(node, list):
        for item in node:
            yield from written(item)
        return
    if not isinstance(node, dict):
        return
    if node.get("type") == "ASSIGNDLY":
        target = node["lhsp"][0]
        if target.get("type") == "SEL" and len(target.get("fromp", [])) == 1 \
                and target["fromp"][0].get("type") == "VARREF" and len(target.get("lsbp", [])) == 1 \
                and constant(target["lsbp"][0]) is not None and target.get("widthConst"):
            yield target["fromp"][0]["varp"], (constant(target["lsbp"][0]), target["widthConst"])
        else:
            yield from written_whole(target)
    for key, value in node.items():
        if isinstance(value, (list, dict)) and not (node.get("type") == "ASSIGNDLY" and key == "lhsp"):
            yield from written(value)


def written_whole(node):
    if isinstance(node, list):
        for item in node:
            yield from written_whole(item)
    elif isinstance(node, dict):
        if node.get("type") == "VARREF" and node.get("access") == "WR":
            yield node["varp"], None
        for value in node.values():
            if isinstance(value, (list, dict)):
                yield from written_whole(value)


def merged(parts):
    ranges = []
    for lsb, width in sorted(parts):
        if ranges and lsb <= ranges[-1][0] + ranges[-1][1]:
            ranges[-1][1] = max(ranges[-1][1], lsb + width - ranges[-1][0])
        else:
            ranges.append([lsb, width])
    return ranges


class Nets:
    """Union of the variables that port connections join, across instances."""

    def __init__(self):
        self.parent = {}

    def root(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.root(first), self.root(second)
        if first != second:
            self.parent[first] = second


def dtypes_by_address(tree):
    types = {}

    def walk(node):
        if isinstance(node, dict):
            if node.get("type", "").endswith("DTYPE") and "addr" in node:
                types[node["addr"]] = node
            for value in node.values():
                if isinstance(value, (list, dict)):
                    walk(value)
        elif isinstance(node, list):
            for item in node:
                walk(item)

    walk(tree)
    return types


def innermost_width(types, address):
    """Width of the innermost dimension of a plain vector type."""
    node = types.get(address)
    while node and node["type"] in ("PACKARRAYDTYPE", "UNPACKARRAYDTYPE"):
        node = types.get(node.get("refDTypep"))
    if not node or node["type"] != "BASICDTYPE" or "range" not in node:
        raise Failure("loop state of a type other than a vector")
    return range_width(node["range"])


def select(args):
    with open(args.design) as handle:
        design = json.load(handle)
    with open(args.tree) as handle:
        tree = json.load(handle)
    macros = set(design.get("macros", []))
    nodes = {node["addr"]: node for node in tree["modulesp"] if node.get("type") == "MODULE"}
    tops = [address for address, node in nodes.items() if node["origName"] == design["top"]]
    if len(tops) != 1:
        raise Failure("top module %s found %d times in the tree" % (design["top"], len(tops)))
    modules = {}

    def module(address):
        if address not in modules:
            modules[address] = Module(nodes[address])
        return modules[address]

    # Instances, and the nets that their ports join
    nets = Nets()
    instances = []
    pending = [("", tops[0])]
    while pending:
        path, address = pending.pop()
        info = module(address)
        instances.append((path, info))
        for cell_path, child_address, pins in info.cells:
            if child_address not in nodes:
                continue
            child = module(child_address)
            child_path = path + cell_path + "."
            ports = {variable[0]: key for key, variable in child.variables.items()
                     if variable[1] in ("INPUT", "OUTPUT", "INOUT")}
            for pin, variable in pins.items():
                if pin in ports:
                    nets.join((child_path, ports[pin]), (path, variable))
            pending.append((child_path, child_address))

    # Clock gates by the net of their gated clock
    gates = {}
    for path, info in instances:
        if info.name != GATE_MODULE:
            continue
        names = {variable[0]: key for key, variable in info.variables.items()}
        for port in ("clk", "enable", "test_enable", "gated_clk"):
            if port not in names:
                raise Failure("clock gate %s has no port %s" % (path.rstrip("."), port))
        gates[nets.root((path, names["gated_clk"]))] = path.rstrip(".")

    scope = args.scope + "."
    groups = []
    for path, info in instances:
        if info.name in macros or info.name == GATE_MODULE:
            continue
        for variable, clocks in info.clock_of.items():
            name = path + info.variables[variable][0]
            # A register written under several clocks, such as one split into gated
            # groups, is listed once for each clock, with the bits that clock writes.
            taken = []
            for clock, parts in sorted(clocks.items()):
                bits = None
                if len(clocks) > 1:
                    if None in parts:
                        raise Failure("%s is written under %d clocks, and not in constant bit ranges"
                                      % (name, len(clocks)))
                    bits = merged(parts)
                    for lsb, width in bits:
                        for other, other_width in taken:
                            if lsb < other + other_width and other < lsb + width:
                                raise Failure("%s: bits %d to %d are written under two clocks"
                                              % (name, max(lsb, other), min(lsb + width, other + other_width) - 1))
                    taken.extend(bits)
                gate = gates.get(nets.root((path, clock)))
                groups.append({
                    "name": name,
                    "signal": scope + name,
                    "bits": bits,
                    "clock": scope + path + info.variables[clock][0],
                    "gate": scope + gate if gate else None,
                })
    if not groups:
        raise Failure("no clocked registers in the tree")
    groups.sort(key=lambda group: (group["name"], group["bits"] or []))

    loops = [(path, info) for path, info in instances if info.name == args.loop_module]
    if len(loops) != 1:
        raise Failure("loop module %s found %d times" % (args.loop_module, len(loops)))
    loop_path, loop_info = loops[0]
    names = {variable[0]: (key, variable) for key, variable in loop_info.variables.items()}
    types = dtypes_by_address(tree)
    for state in args.loop_state:
        if state not in names or names[state][0] not in loop_info.clock_of:
            raise Failure("loop state %s is not a register of %s" % (state, args.loop_module))
        if innermost_width(types, names[state][1][2]) != args.buckets:
            raise Failure("loop state %s is not indexed by bucket in its innermost dimension" % state)
    loop = {"scope": scope + loop_path.rstrip("."), "state": args.loop_state, "buckets": args.buckets}

    listing = {"scope": args.scope, "clock": scope + args.clock, "reset": scope + args.reset,
               "groups": groups, "loop": loop}
    with open(args.groups, "w") as handle:
        json.dump(listing, handle, indent=1)

    traced = {listing["clock"], listing["reset"]}
    for group in groups:
        traced.update((group["signal"], group["clock"]))
        if group["gate"]:
            traced.update(group["gate"] + "." + port for port in ("clk", "enable", "test_enable", "gated_clk"))
    with open(args.trace_config, "w") as handle:
        handle.write("`verilator_config\n")
        handle.write('tracing_off -scope "*"\n')
        for signal in sorted(traced):
            handle.write('tracing_on -scope "%s"\n' % signal)
    gated = sum(1 for group in groups if group["gate"])
    print("register_activity: %d register groups, %d behind clock gates, in %s" % (len(groups), gated, args.groups))


# Value change dump

class Dump:
    """Streaming reader of a VCD file that stops on anything it cannot parse."""

    def __init__(self, path):
        self.path = path
        self.handle = open(path)
        self.line_number = 0
        self.codes = {}
        self.widths = {}
        self.unit_ns = None
        self.read_header()

    def fail(self, message):
        raise Failure("%s:%d: %s" % (self.path, self.line_number, message))

    def tokens(self):
        for line in self.handle:
            self.line_number += 1
            for token in line.split():
                yield token

    def read_header(self):
        scopes = []
        tokens = self.tokens()
        for token in tokens:
            if token in ("$date", "$version", "$comment"):
                self.until_end(tokens)
            elif token == "$timescale":
                match = re.fullmatch(r"(1|10|100)(s|ms|us|ns|ps|fs)", "".join(self.until_end(tokens)))
                if not match:
                    self.fail("unreadable $timescale")
                exponent = {"s": 9, "ms": 6, "us": 3, "ns": 0, "ps": -3, "fs": -6}[match.group(2)]
                self.unit_ns = int(match.group(1)) * 10.0 ** exponent
            elif token == "$scope":
                words = self.until_end(tokens)
                if len(words) != 2:
                    self.fail("unreadable $scope")
                scopes.append(words[1])
            elif token == "$upscope":
                if self.until_end(tokens) or not scopes:
                    self.fail("unreadable $upscope")
                scopes.pop()
            elif token == "$var":
                words = self.until_end(tokens)
                if len(words) not in (4, 5) or not words[1].isdigit():
                    self.fail("unreadable $var")
                name = ".".join(scopes + [words[3]])
                self.codes.setdefault(name, words[2])
                self.widths[words[2]] = int(words[1])
            elif token == "$enddefinitions":
                self.until_end(tokens)
                if scopes:
                    self.fail("scopes left open at $enddefinitions")
                if self.unit_ns is None:
                    self.fail("no $timescale")
                return
            else:
                self.fail("unexpected %r in the header" % token)
        self.fail("no $enddefinitions")

    def until_end(self, tokens):
        words = []
        for word in tokens:
            if word == "$end":
                return words
            words.append(word)
        self.fail("file ends inside a header command")

    def find(self, name):
        """Codes of a signal, or of the elements of an unpacked array of that name."""
        if name in self.codes:
            return [self.codes[name]]
        elements = [code for full, code in self.codes.items() if full.startswith(name + "[")]
        return sorted(set(elements))

    def steps(self):
        """Yields (time, [(code, value)]) for every time step after the header."""
        time = None
        changes = []
        for line in self.handle:
            self.line_number += 1
            line = line.strip()
            if not line:
                continue
            head = line[0]
            if head == "#":
                if not line[1:].isdigit():
                    self.fail("unreadable time %r" % line)
                if time is not None:
                    yield time, changes
                new_time = int(line[1:])
                if time is not None and new_time < time:
                    self.fail("time goes back")
                time, changes = new_time, []
            elif head in "01xzXZ":
                self.change(changes, line[1:], head.lower())
            elif head in "bB":
                parts = line.split()
                if len(parts) != 2 or not re.fullmatch(r"[01xzXZ]+", parts[0][1:]):
                    self.fail("unreadable vector change %r" % line)
                self.change(changes, parts[1], parts[0][1:].lower())
            elif line in ("$dumpvars", "$dumpall", "$dumpon", "$dumpoff", "$end"):
                continue
            else:
                self.fail("unparsed line %r" % line)
        if time is None:
            self.fail("no time steps")
        yield time, changes

    def change(self, changes, code, value):
        width = self.widths.get(code)
        if width is None:
            self.fail("change of an undeclared code %r" % code)
        if len(value) > width:
            self.fail("value wider than its signal")
        if len(value) < width:
            value = (value[0] if value[0] in "xz" else "0") * (width - len(value)) + value
        changes.append((code, value))


# Count

def number(value, dump, what):
    if "x" in value or "z" in value:
        dump.fail("unknown bits in %s" % what)
    return int(value, 2)


def bit_mask(ranges):
    mask = 0
    for lsb, width in ranges:
        mask |= ((1 << width) - 1) << lsb
    return mask


def ones(value):
    return bin(value).count("1")


class Gate:
    def __init__(self, path, codes_of):
        self.path = path
        self.source = codes_of(path + ".clk", "gate clock")[0]
        self.enable = codes_of(path + ".enable", "gate enable")[0]
        self.test_enable = codes_of(path + ".test_enable", "gate test enable")[0]
        self.gated = codes_of(path + ".gated_clk", "gated clock")[0]
        self.enabled = self.open = False
        self.disagree = 0


class Register:
    def __init__(self, group, dump, codes_of, gates):
        self.name = group["name"]
        self.family = re.sub(r"\[\d+\]", "", self.name)
        self.codes = codes_of(group["signal"], "register group")
        self.mask = None
        self.label = self.name
        self.bits = sum(dump.widths[code] for code in self.codes)
        if group.get("bits"):
            if len(self.codes) != 1:
                raise Failure("%s: bit ranges of an unpacked array" % self.name)
            self.mask = bit_mask(group["bits"])
            if self.mask >> dump.widths[self.codes[0]]:
                raise Failure("%s: bit ranges beyond its %d bits" % (self.name, dump.widths[self.codes[0]]))
            self.bits = ones(self.mask)
            self.label += " bits " + " ".join("%d:%d" % (lsb + width - 1, lsb) for lsb, width in group["bits"])
        self.clock = codes_of(group["clock"], "clock")[0]
        self.gate = None
        if group["gate"]:
            if group["gate"] not in gates:
                gates[group["gate"]] = Gate(group["gate"], codes_of)
            self.gate = gates[group["gate"]]
        self.source = (group["gate"] or group["clock"]).rsplit(".", 1)[-1]
        self.clocked = self.changed = self.unclocked = 0
        self.cycle = (False, False)


class Family:
    def __init__(self, name):
        self.name = name
        self.members = []
        self.clocked = self.changed = self.gates_open = 0

    def finish(self):
        self.bits = sum(member.bits for member in self.members)
        self.gates = sorted(set(member.gate.path for member in self.members if member.gate))
        sources = sorted(set(member.source for member in self.members))
        self.source = sources[0] if len(sources) == 1 else "%d clocks" % len(sources)


def share(part, whole, digits=2):
    return "%7.*f%%" % (digits, 100.0 * part / whole) if whole else "%8s" % "-"


def count(args):
    with open(args.groups) as handle:
        listing = json.load(handle)
    dump = Dump(args.vcd)

    def codes_of(name, what):
        codes = dump.find(name)
        if not codes:
            raise Failure("%s %s not found in %s" % (what, name, args.vcd))
        return codes

    clock = codes_of(listing["clock"], "clock")[0]
    reset = codes_of(listing["reset"], "reset")[0]
    gates = {}
    families = {}
    for group in listing["groups"]:
        register = Register(group, dump, codes_of, gates)
        families.setdefault(register.family, Family(register.family)).members.append(register)
    for family in families.values():
        family.finish()

    # Loop state, in bucket groups
    loop = listing["loop"]
    buckets = loop["buckets"]
    sizes = args.bucket_groups
    for size in sizes:
        if size <= 0 or buckets % size:
            raise Failure("%d buckets do not split into groups of %d" % (buckets, size))
    loop_families = []
    for state in loop["state"]:
        family = families.get(re.sub(r"\[\d+\]", "", loop["scope"][len(listing["scope"]) + 1:] + "." + state))
        if family is None:
            raise Failure("loop state %s is not among the register groups" % state)
        loop_families.append(family)
    loop_rows = {}
    covers = {}
    for family in loop_families:
        for member in family.members:
            for code in member.codes:
                if dump.widths[code] % buckets:
                    raise Failure("loop state %s is %d bits wide, not a multiple of %d"
                                  % (member.name, dump.widths[code], buckets))
                loop_rows[code] = dump.widths[code] // buckets
            # Bucket groups that the member's bits reach
            mask = member.mask if member.mask is not None else (1 << member.bits) - 1
            touched = 0
            while mask:
                touched |= mask & ((1 << buckets) - 1)
                mask >>= buckets
            covers[member] = {size: sum(1 << (bucket // size) for bucket in range(buckets) if touched >> bucket & 1)
                              for size in sizes}
    clocked_groups = {size: 0 for size in sizes}
    changed_groups = {size: collections.Counter() for size in sizes}

    listed = [family for family in families.values() if family.bits >= args.min_bits]
    if not listed:
        raise Failure("no register group of %d bits or more" % args.min_bits)
    counted = set(listed) | set(loop_families)
    registers = [member for family in counted for member in family.members]
    tracked = set(loop_rows) | set(code for register in registers if register.mask is not None
                                   for code in register.codes)
    used_gates = set(register.gate for register in registers if register.gate)

    # A cycle runs from one rising edge of the clock to the next. Its enables are
    # the values just before its edge, and its changes are those at its edge.
    values = {}
    cycles = 0
    start_time = end_time = None
    counting = False
    changed = set()
    rose = set()
    differences = {}

    def close_cycle():
        nonlocal cycles
        cycles += 1
        for gate in used_gates:
            gate.open = gate.enabled and gate.source in rose
            gate.disagree += gate.open != (gate.gated in rose)
        for register in registers:
            if register.mask is None:
                register_changed = any(code in changed for code in register.codes)
            else:
                register_changed = bool(differences.get(register.codes[0], 0) & register.mask)
            register_clocked = register.gate.open if register.gate else register.clock in rose
            register.clocked += register_clocked
            register.changed += register_changed
            register.unclocked += register_changed and not register_clocked
            register.cycle = (register_clocked, register_changed)
        for family in counted:
            family.clocked += any(member.cycle[0] for member in family.members)
            family.changed += any(member.cycle[1] for member in family.members)
            family.gates_open += len(set(member.gate for member in family.members
                                         if member.gate and member.gate.open))
        moved = 0
        for code, rows in loop_rows.items():
            difference = differences.get(code, 0)
            for row in range(rows):
                moved |= (difference >> (row * buckets)) & ((1 << buckets) - 1)
        for size in sizes:
            clocked = 0
            for family in loop_families:
                for member in family.members:
                    if member.cycle[0]:
                        clocked |= covers[member][size]
            clocked_groups[size] += ones(clocked)
            window = (1 << size) - 1
            changed_groups[size][sum(1 for first in range(0, buckets, size) if (moved >> first) & window)] += 1

    for time, changes in dump.steps():
        end_time = time
        if values.get(clock) == "0" and (clock, "1") in changes:
            if counting:
                close_cycle()
            reset_value = values.get(reset)
            if reset_value not in ("0", "1"):
                dump.fail("reset is %r at a clock edge" % reset_value)
            if reset_value == "0" and counting:
                dump.fail("reset asserted again after the run started")
            if reset_value == "1":
                if not counting:
                    counting, start_time = True, time
                for gate in used_gates:
                    enables = (values.get(gate.enable), values.get(gate.test_enable))
                    if any(value not in ("0", "1") for value in enables):
                        dump.fail("enable of %s unknown at a clock edge" % gate.path)
                    gate.enabled = "1" in enables
            changed, rose, differences = set(), set(), {}
        for code, value in changes:
            old = values.get(code)
            if old == value:
                continue
            values[code] = value
            if not counting or old is None:
                continue
            changed.add(code)
            if old == "0" and value == "1":
                rose.add(code)
            if code in tracked:
                differences[code] = differences.get(code, 0) ^ number(old, dump, code) ^ number(value, dump, code)
    if counting:
        close_cycle()
    if cycles == 0:
        raise Failure("no clock cycle after the end of reset in %s" % args.vcd)

    # Table
    scope = listing["scope"]
    print("register activity of %s: %d cycles from the end of reset, %.3f ns to %.3f ns"
          % (scope, cycles, start_time * dump.unit_ns, end_time * dump.unit_ns))
    print("register groups of %d bits or more (%d of %d); clocked and changed are shares of all cycles,"
          % (args.min_bits, len(listed), len(families)))
    print("per clock is changed over clocked, open is the mean number of the group's clock gates open in a cycle")
    print()
    print("%-44s %5s %4s  %-20s %5s %8s %8s %9s %7s"
          % ("group", "bits", "regs", "clock", "gates", "clocked", "changed", "per clock", "open"))
    listed.sort(key=lambda family: (-family.bits, family.name))
    for family in listed:
        gates_open = "%7.2f" % (family.gates_open / cycles) if family.gates else "%7s" % "-"
        print("%-44s %5d %4d  %-20s %5d %s %s  %s %s"
              % (family.name, family.bits, len(family.members), family.source, len(family.gates),
                 share(family.clocked, cycles), share(family.changed, cycles),
                 share(family.changed, family.clocked), gates_open))
        if args.per_instance and len(family.members) > 1:
            for member in family.members:
                print("  %-42s %5d %4s  %-20s %5s %s %s  %s"
                      % (member.label, member.bits, "", member.source, "",
                         share(member.clocked, cycles), share(member.changed, cycles),
                         share(member.changed, member.clocked)))
    print()
    print("occupancy loop %s: %d buckets, state %s" % (loop["scope"][len(scope) + 1:], buckets,
                                                        " ".join(loop["state"])))
    print("bucket groups clocked and changed in a cycle, as a mean number, and the share of cycles in which")
    print("that many groups change")
    print("%-8s %6s %8s %8s %8s %8s %8s %8s"
          % ("buckets", "groups", "clocked", "changed", "none", "1", "2", "3+"))
    for size in sizes:
        histogram = changed_groups[size]
        mean = sum(moving * seen for moving, seen in histogram.items()) / cycles
        three = sum(seen for moving, seen in histogram.items() if moving >= 3)
        print("%-8d %6d %8.2f %8.2f %s %s %s %s"
              % (size, buckets // size, clocked_groups[size] / cycles, mean, share(histogram[0], cycles),
                 share(histogram[1], cycles), share(histogram[2], cycles), share(three, cycles)))

    faults = []
    for register in sorted(registers, key=lambda register: register.label):
        if register.unclocked:
            faults.append("%s changed in %d cycles without a clock" % (register.label, register.unclocked))
    for gate in sorted(used_gates, key=lambda gate: gate.path):
        if gate.disagree:
            faults.append("%s: enable and gated clock disagree in %d cycles" % (gate.path, gate.disagree))
    for fault in faults:
        print("FAIL %s" % fault)
    if faults:
        raise Failure("%d faults: clocks and changes that disagree" % len(faults))


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)

    chooser = steps.add_parser("select", help="list the register groups and write the trace configuration")
    chooser.add_argument("--design", required=True, help="description of the design (design.json)")
    chooser.add_argument("--tree", required=True, help="JSON tree of the elaborated design")
    chooser.add_argument("--scope", required=True, help="hierarchical name of the design in the bench")
    chooser.add_argument("--clock", default="clk")
    chooser.add_argument("--reset", default="core_rst_n", help="reset as the registers see it, active low")
    chooser.add_argument("--loop-module", default="rpe_calendar_loop")
    chooser.add_argument("--loop-state", nargs="+", default=["count_q", "closed_q", "closed_behind_q"])
    chooser.add_argument("--buckets", type=int, default=512)
    chooser.add_argument("--groups", required=True, help="register groups to write")
    chooser.add_argument("--trace-config", required=True, help="trace configuration to write")

    counter = steps.add_parser("count", help="count clocked and changed cycles in a VCD")
    counter.add_argument("--groups", required=True, help="register groups from the select step")
    counter.add_argument("--vcd", required=True)
    counter.add_argument("--min-bits", type=int, default=64)
    counter.add_argument("--bucket-groups", type=int, nargs="+", default=[16, 32])
    counter.add_argument("--per-instance", action="store_true", help="list each member of a group as well")

    args = parser.parse_args()
    try:
        select(args) if args.step == "select" else count(args)
    except (Failure, OSError, KeyError, ValueError) as error:
        sys.exit("register_activity: %s" % error)


if __name__ == "__main__":
    main()
