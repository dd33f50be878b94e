#!/usr/bin/env python3
"""Changes between two DEF files of one layout: components, pins, special wiring, and the nets whose connections or wiring differ, by layer."""
import argparse
import re
import sys

SECTIONS = ("DIEAREA", "COMPONENTS", "PINS", "SPECIALNETS", "NETS")


def read_def(path):
    """Header lines and the statements of each section, by name."""
    sections = {name: {} for name in SECTIONS}
    header = []
    current = None
    statement = []
    with open(path) as handle:
        for line in handle:
            word = line.split(maxsplit=1)[0] if line.strip() else ""
            if current is None:
                if word in SECTIONS[1:]:
                    current = word
                    continue
                if word in ("DIEAREA", "ROW", "TRACKS", "GCELLGRID"):
                    header.append(line.rstrip())
                continue
            if word == "END" and line.split()[1:2] == [current]:
                current = None
                continue
            statement.append(line.rstrip())
            if line.rstrip().endswith(";"):
                text = "\n".join(statement)
                statement = []
                match = re.match(r"\s*-\s+(\S+)", text)
                if not match:
                    raise SystemExit(f"{path}: unparsed statement in {current}: {text[:80]}")
                sections[current][match.group(1)] = text
    if current is not None or statement:
        raise SystemExit(f"{path}: ends inside section {current}")
    sections["DIEAREA"] = {"header": "\n".join(header)}
    return sections


def connections(text):
    head = text.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def wiring(text):
    """Routing shapes of a net as a set of (layer, shape) strings."""
    shapes = set()
    parts = text.split("+ ROUTED", 1)
    if len(parts) < 2:
        return shapes
    for piece in re.split(r"\bNEW\b", parts[1]):
        piece = piece.strip().rstrip(";").strip()
        piece = re.split(r"\+\s*(USE|WEIGHT|SOURCE|PROPERTY)\b", piece)[0].strip()
        if not piece:
            continue
        layer = piece.split()[0]
        shapes.add((layer, " ".join(piece.split()[1:])))
    return shapes


def via_layers(shape):
    """Cut layer of a via shape, from the via's name (VIA12 is V1, VIA23 is V2)."""
    match = re.search(r"\bVIA(\d)(\d)\b", shape)
    return f"V{match.group(1)}" if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--list", help="file for the names of the nets whose wiring changed")
    args = parser.parse_args()
    start = read_def(args.start)
    final = read_def(args.final)

    failed = False
    for name in ("DIEAREA", "COMPONENTS", "PINS", "SPECIALNETS"):
        before, after = start[name], final[name]
        changed = sorted(key for key in set(before) | set(after) if before.get(key) != after.get(key))
        print(f"{name.lower()}: {len(after)} statements, {len(changed)} differ")
        for key in changed[:5]:
            print(f"  {key}")

    before, after = start["NETS"], final["NETS"]
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    reconnected = sorted(name for name in set(before) & set(after)
                         if connections(before[name]) != connections(after[name]))
    rewired = []
    layers = {}
    for name in sorted(set(before) | set(after)):
        old = wiring(before.get(name, ""))
        new = wiring(after.get(name, ""))
        if old == new:
            continue
        rewired.append(name)
        for layer, shape in old ^ new:
            cut = via_layers(shape)
            layers[layer] = layers.get(layer, 0) + 1
            if cut:
                layers[cut] = layers.get(cut, 0) + 1
    print(f"nets: {len(after)}, {len(added)} new, {len(removed)} gone, {len(reconnected)} with other pins, "
          f"{len(rewired)} with other wiring")
    for name in added:
        print(f"  new net {name}")
    for name in removed:
        print(f"  gone net {name}")
    for name in reconnected:
        print(f"  other pins {name}")
    order = sorted(layers, key=lambda layer: (layer[0] != "M", int(re.sub(r"\D", "", layer) or 0), layer))
    print("shapes changed by layer: " + ", ".join(f"{layer} {layers[layer]}" for layer in order))
    metal = sorted({layer for layer in layers if re.fullmatch(r"M\d+", layer)}, key=lambda l: int(l[1:]))
    cuts = sorted({layer for layer in layers if re.fullmatch(r"V\d+", layer)}, key=lambda l: int(l[1:]))
    print(f"layers changed: {' '.join(metal + cuts)} ({len(metal)} metal, {len(cuts)} via, "
          f"{len(metal) + len(cuts)} masks)")
    if args.list:
        with open(args.list, "w") as handle:
            handle.write("".join(f"{name}\n" for name in rewired))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
