"""Read-back of the GDS view: one top cell of the given name, the die as its box, and content."""

import argparse
import fnmatch
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--black-box", action="append", default=[],
                        help="cells that may be placed without layout (glob)")
    args = parser.parse_args()

    name = args.gds.rsplit("/", 1)[-1]
    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"views check: {name} FAIL, unreadable: {error}")
        return 1

    problems = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        problems.append(f"top cells {tops}, expected only {args.top}")
    top = layout.cell(args.top) if layout.has_cell(args.top) else None

    # The box must be the die placed at the origin, to within half a nanometre.
    width, height = args.die
    instances = shapes = 0
    empty_cells = []
    black_boxes = []
    if top is not None:
        box = top.dbbox()
        if box.empty():
            problems.append(f"{args.top} is empty")
        elif max(abs(box.left), abs(box.bottom), abs(box.right - width), abs(box.top - height)) > 0.0005:
            problems.append(f"box {box} for a die of {width:.3f} x {height:.3f} um at the origin")
        instances = top.child_instances()
        shapes = sum(top.shapes(layer).size() for layer in layout.layer_indexes())
        if instances == 0:
            problems.append(f"{args.top} places no cell")
        for index in top.each_child_cell():
            child = layout.cell(index)
            if not child.bbox().empty():
                continue
            if any(fnmatch.fnmatch(child.name, pattern) for pattern in args.black_box):
                black_boxes.append(child.name)
            else:
                empty_cells.append(child.name)
    if empty_cells:
        problems.append(f"{len(empty_cells)} placed cells without layout: {sorted(empty_cells)[:5]}")

    if problems:
        print(f"views check: {name} FAIL, {problems[0]}")
        for problem in problems[1:]:
            print(f"  {problem}")
        return 1
    boxes = f", empty {', '.join(sorted(black_boxes))}" if black_boxes else ""
    print(f"views check: {name} ok, top {args.top} {width:.3f} x {height:.3f} um, "
          f"{instances} cell instances, {shapes} shapes in the top, {layout.cells()} cells{boxes}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
