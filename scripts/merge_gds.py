"""Merge a routed DEF with the layouts of its cells into one GDS."""

import argparse
import fnmatch
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then the cell LEFs")
    parser.add_argument("--gds", action="append", default=[], help="cell layouts")
    parser.add_argument("--abstract", action="append", default=[],
                        help="cells without a layout that keep the pins of their LEF (glob)")
    parser.add_argument("--pin-datatype", type=int, default=251)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    arguments = parse_arguments()

    # DEF with the kit's layer map; the LEF paths are given in full, because
    # the technology file's own paths count from the DEF's folder.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = arguments.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"merge: no cell {arguments.top} in {arguments.def_file}")

    # Cells take their layout from the GDS, so their LEF views are cleared first.
    # Abstracts keep their LEF view, and vias are not LEF macros.
    macros = set()
    for lef in arguments.lef:
        with open(lef) as lines:
            macros.update(line.split()[1] for line in lines if line.startswith("MACRO "))
    drawn = set()
    for gds in arguments.gds:
        library = db.Layout()
        library.read(gds)
        drawn.update(cell.name for cell in library.each_cell())
    abstract = set()
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.name not in macros:
            continue
        if cell.name in drawn:
            cell.clear()
        elif any(fnmatch.fnmatch(cell.name, pattern) for pattern in arguments.abstract):
            abstract.add(index)
        else:
            missing.append(cell.name)
    if missing:
        sys.exit(f"merge: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")
    for gds in arguments.gds:
        layout.read(gds)

    # Pin shapes are drawn on the pin datatype alone, which the rule deck does
    # not read as metal, so they are copied to the drawing datatype: the top's
    # ports and the pins of the abstracts.
    pin_datatype = arguments.pin_datatype
    copied = 0
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.datatype != pin_datatype:
            continue
        metal = layout.layer(info.layer, 0)
        for index in [top.cell_index()] + sorted(abstract):
            cell = layout.cell(index)
            shapes = cell.shapes(layer_index)
            copied += shapes.size()
            cell.shapes(metal).insert(shapes)

    # Only the design's own tree is kept.
    for index in list(layout.each_top_cell()):
        if index != top.cell_index():
            layout.prune_cell(index, -1)

    layout.write(arguments.out)
    print(f"merge: {arguments.out}, {len(list(top.called_cells()))} cells under {arguments.top}, "
          f"{copied} pin shapes on drawing layers, {len(abstract)} abstracts")


if __name__ == "__main__":
    main()
