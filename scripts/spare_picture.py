"""Layout picture with the spare cell clusters marked.

    spare_picture.py --gds FINAL.gds --def FINAL.def --out PICTURE.png [--width PIXELS]

The clusters are read from the DEF's components named spare_REGION_INDEX_*, and
each is drawn as a box over its cells, grown by a margin so that it can be seen
at the size of the picture.
"""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(spare_(\w+?)_(\d+))_\S+\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
MARK_LAYER = (999, 0)
MARK_MARGIN_UM = 2.0
SHOWN_LAYERS = {(20, 0), (30, 0), (40, 0), (235, 0)}


def read_clusters(def_file):
    units = None
    clusters = {}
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
                box = clusters.setdefault(name, [region, x, y, x, y])
                box[1:] = [min(box[1], x), min(box[2], y), max(box[3], x), max(box[4], y)]
    if units is None:
        sys.exit(f"{def_file}: no UNITS line")
    return units, clusters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

    units, clusters = read_clusters(args.def_file)
    if not clusters:
        sys.exit(f"{args.def_file}: no spare cells")

    view = lay.LayoutView()
    index = view.load_layout(args.gds, True)
    layout = view.cellview(index).layout()
    top = view.cellview(index).cell
    mark = layout.layer(*MARK_LAYER)
    scale = layout.dbu * units
    margin = MARK_MARGIN_UM / layout.dbu
    for region, x_min, y_min, x_max, y_max in clusters.values():
        box = db.Box(x_min / scale, y_min / scale, x_max / scale, y_max / scale)
        top.shapes(mark).insert(box.enlarged(margin, margin))
    view.add_missing_layers()

    # Routing layers dimmed, the marks on top in solid red
    for layer in view.each_layer():
        shown = (layer.source_layer, layer.source_datatype) in SHOWN_LAYERS
        marked = (layer.source_layer, layer.source_datatype) == MARK_LAYER
        layer.visible = shown or marked
        if marked:
            layer.fill_color = 0xFF2020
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
    print(f"spare picture: {len(clusters)} clusters marked ({listed}) in {args.out}")


if __name__ == "__main__":
    main()
