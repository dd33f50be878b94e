"""Layout picture with the spare cell clusters marked.

    spare_picture.py --gds FINAL.gds --def FINAL.def --out PICTURE.png [--width PIXELS] [--used ECO_LIST]

The clusters are read from the DEF's components named spare_REGION_INDEX_*, and
each is drawn as a box over its cells, grown by a margin so that it can be seen
at the size of the picture. With an ECO list, the clusters whose spares it
wires are drawn larger and in green, and the untouched ones in red.
"""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(spare_(\w+?)_(\d+))_\S+\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
MARK_LAYER = (999, 0)
USED_LAYER = (998, 0)
USED_MARGIN_UM = 3.5
MARK_MARGIN_UM = 2.0
SHOWN_LAYERS = {(20, 0), (30, 0), (40, 0), (235, 0)}


def read_clusters(def_file):
    units = None
    clusters = {}
    cells = {}
    with open(def_file) as handle:
        for line in handle:
            if units is None:
                found = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
                continue
            found = COMPONENT.match(line)
            if found:
                name, region = found.group(1), found.group(2)
                x, y = int(found.group(4)), int(found.group(5))
                cells[line.split()[1]] = (x, y)
                box = clusters.setdefault(name, [region, x, y, x, y])
                box[1:] = [min(box[1], x), min(box[2], y), max(box[3], x), max(box[4], y)]
    if units is None:
        sys.exit(f"{def_file}: no UNITS line")
    return units, clusters, cells


def read_used(eco_list):
    used = set()
    with open(eco_list) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 4:
                sys.exit(f"{eco_list}: not four fields: {line.strip()}")
            if words[0].startswith("spare_"):
                used.add(words[0])
    if not used:
        sys.exit(f"{eco_list}: no spare cell")
    return used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--used")
    args = parser.parse_args()

    units, clusters, cells = read_clusters(args.def_file)
    used = read_used(args.used) if args.used else set()
    missing = sorted(used - set(cells))
    if missing:
        sys.exit(f"{args.def_file}: no spare cell {missing[0]}")
    if not clusters:
        sys.exit(f"{args.def_file}: no spare cells")

    view = lay.LayoutView()
    index = view.load_layout(args.gds, True)
    layout = view.cellview(index).layout()
    top = view.cellview(index).cell
    mark = layout.layer(*MARK_LAYER)
    scale = layout.dbu * units
    margin = MARK_MARGIN_UM / layout.dbu
    used_mark = layout.layer(*USED_LAYER)
    used_margin = USED_MARGIN_UM / layout.dbu
    used_clusters = {name.rsplit("_", 2)[0] for name in used}
    for cluster, (region, x_min, y_min, x_max, y_max) in clusters.items():
        box = db.Box(x_min / scale, y_min / scale, x_max / scale, y_max / scale)
        if cluster in used_clusters:
            top.shapes(used_mark).insert(box.enlarged(used_margin, used_margin))
        else:
            top.shapes(mark).insert(box.enlarged(margin, margin))
    view.add_missing_layers()

    # Routing layers dimmed, the marks on top in solid red
    for layer in view.each_layer():
        shown = (layer.source_layer, layer.source_datatype) in SHOWN_LAYERS
        source = (layer.source_layer, layer.source_datatype)
        marked = source in (MARK_LAYER, USED_LAYER)
        layer.visible = shown or marked
        if marked:
            layer.fill_color = 0xFF2020 if source == MARK_LAYER else 0x20FF40
            layer.frame_color = 0xFFFFFF
            layer.dither_pattern = 0
            layer.width = 1
    view.set_config("background-color", "#000000")
    view.max_hier()
    view.zoom_fit()
    die = top.dbbox()
    height = int(args.width * die.height() / die.width())
    view.save_image(args.out, args.width, height)
    counts = {}
    for region, *_ in clusters.values():
        counts[region] = counts.get(region, 0) + 1
    listed = ", ".join(f"{region} {count}" for region, count in sorted(counts.items()))
    print(f"spare picture: {len(clusters)} clusters marked ({listed}), {len(used)} used spares in {len(used_clusters)} clusters apart, in {args.out}")


if __name__ == "__main__":
    main()
