#!/usr/bin/env python3
"""Map of an ECO's cells on the die: standing cells grey, new cells red, removed cells blue."""
import argparse
import re
import struct
import zlib

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
DIEAREA = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path):
    cells = {}
    die = None
    inside = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            if die is None:
                match = DIEAREA.match(line)
                if match:
                    die = tuple(int(value) for value in match.groups())
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                pending += line.strip() + " "
                if pending.rstrip().endswith(";"):
                    match = COMPONENT.match(pending)
                    if match:
                        name, master, x, y = match.groups()
                        cells[name] = (master, int(x), int(y))
                    pending = ""
    if die is None or not cells:
        raise SystemExit(f"{path}: no DIEAREA or no placed COMPONENTS")
    return die, cells


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--prefix", default="eco11_")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, start = read_def(args.start)
    _, final = read_def(args.final)
    x0, y0, x1, y1 = die
    width = args.width
    height = int(width * (y1 - y0) / (x1 - x0))
    pixels = [[0] * (3 * width) for _ in range(height)]

    def dot(x, y, colour, size):
        column = int((x - x0) / (x1 - x0) * (width - 1))
        row = height - 1 - int((y - y0) / (y1 - y0) * (height - 1))
        for r in range(max(0, row - size), min(height, row + size + 1)):
            for c in range(max(0, column - size), min(width, column + size + 1)):
                pixels[r][3 * c:3 * c + 3] = colour

    physical = re.compile(r"(FILLER|TAPCELL|DECAP)")
    for name, (master, x, y) in final.items():
        if not physical.match(master) and name in start:
            dot(x, y, (90, 90, 90), 0)
    removed = [cell for name, cell in start.items() if name not in final and not physical.match(cell[0])]
    for master, x, y in removed:
        dot(x, y, (60, 140, 255), 1)
    added = [cell for name, cell in final.items() if name not in start and not physical.match(cell[0])]
    for master, x, y in added:
        dot(x, y, (255, 60, 40), 1)
    write_png(args.out, width, height, pixels)
    print(f"map: {args.out}, {len(added)} new cells (red), {len(removed)} removed (blue)")


if __name__ == "__main__":
    main()
