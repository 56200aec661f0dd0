#!/usr/bin/env python3
# ============================================================================
# check_nested_boxes.py  Top drc markers over the slices' SRAMs
# ============================================================================

"""Sign-off draws the LEF pins of a black box only where the box is placed in
the design's own netlist. At the top the slices' SRAMs lie inside the slice
GDS as empty cells, so the slice's via enclosures on their M4 pins read as
bare M4 there (rule M4.W.3), while the slice's own drc passes with the pins
drawn. This check passes when every marker of the named rules lies over a
placed copy of the named macro, or within --margin of one, because the
enclosure of a via on a pin at the macro's edge overhangs the outline. It
fails on any other marker of those rules, on a missing file or on a line it
cannot read."""

import argparse
import re
import sys

import klayout.db as db


def macro_size(lef_path, macro):
    text = open(lef_path).read()
    found = re.search(r"MACRO\s+%s\b.*?SIZE\s+(\S+)\s+BY\s+(\S+)\s*;" % re.escape(macro), text, re.S)
    if not found:
        sys.exit(f"FAIL nested boxes: no SIZE for {macro} in {lef_path}")
    return float(found.group(1)), float(found.group(2))


def placed_boxes(gds_path, top_name, macro, size):
    layout = db.Layout()
    layout.read(gds_path)
    top = layout.cell(top_name)
    cell = layout.cell(macro)
    if top is None or cell is None:
        sys.exit(f"FAIL nested boxes: {gds_path} has no cell {top_name if top is None else macro}")
    outline = db.DBox(0, 0, *size)
    boxes = []
    search = top.begin_instances_rec()
    search.targets = [cell.cell_index()]
    while not search.at_end():
        boxes.append(outline.transformed(search.dtrans() * search.inst_dtrans()))
        search.next()
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("violations")
    parser.add_argument("gds")
    parser.add_argument("lef")
    parser.add_argument("--top", default="sf_core")
    parser.add_argument("--macro", default="fakeram7_128x64")
    parser.add_argument("--rule", action="append", default=[])
    parser.add_argument("--margin", type=float, default=0.2)
    args = parser.parse_args()
    rules = set(args.rule or ["M4.W.3"])

    boxes = [box.enlarged(args.margin, args.margin)
             for box in placed_boxes(args.gds, args.top, args.macro, macro_size(args.lef, args.macro))]
    if not boxes:
        sys.exit(f"FAIL nested boxes: no placed {args.macro} in {args.gds}")

    counts = {rule: 0 for rule in rules}
    outside = []
    for number, line in enumerate(open(args.violations), 1):
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"FAIL nested boxes: line {number} of {args.violations} unread: {line.strip()}")
        if fields[0] not in rules:
            continue
        x0, y0, x1, y1 = map(float, fields[1:])
        counts[fields[0]] += 1
        marker = db.DBox(x0, y0, x1, y1)
        if not any(box.contains(marker.p1) and box.contains(marker.p2) for box in boxes):
            outside.append(f"{fields[0]} at ({x0:.3f}, {y0:.3f})")

    summary = ", ".join(f"{rule} {counts[rule]}" for rule in sorted(rules))
    if outside:
        print(f"FAIL nested boxes: {len(outside)} markers outside the {len(boxes)} placed {args.macro} ({summary}): "
              + ", ".join(outside[:5]))
        return 1
    print(f"PASS nested boxes: every marker ({summary}) lies over one of the {len(boxes)} placed {args.macro}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
