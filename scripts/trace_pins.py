# ============================================================================
# trace_pins.py  Trace of a level's metal to every pin of its database
# ============================================================================

import argparse
import collections
import sys
import time

import klayout.db as kdb

METALS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
NUMBERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
VIAS = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75, "V8": 85}
DRAWING, PIN = 0, 251


def fail(message):
    print(f"FAIL pin trace: {message}")
    sys.exit(1)


def read_probes(path):
    probes, shapes, dbu = [], [], None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "P" and len(fields) == 6:
                probes.append((fields[1], fields[2], fields[3], int(fields[4]), int(fields[5])))
            elif fields[0] == "S" and len(fields) == 7:
                shapes.append((fields[1], fields[2], *map(int, fields[3:7])))
            elif fields[0] == "D" and len(fields) == 2:
                dbu = int(fields[1])
            else:
                fail(f"line {number} of {path} not understood: {line.strip()}")
    if dbu is None or not probes:
        fail(f"{path} has no pins or no database unit")
    return probes, shapes, dbu


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("probes")
    parser.add_argument("--top", required=True)
    parser.add_argument("--hook", help="Python file run on the layout before the trace")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    probes, shapes, db_units = read_probes(args.probes)
    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        fail(f"no cell {args.top} in {args.gds}")

    # Blocks as black boxes
    # A block's own trace belongs to its own level. Here its layout is
    # replaced by the pin shapes that its abstract gives.
    masters = sorted({shape[0] for shape in shapes})
    for name in masters:
        cell = layout.cell(name)
        if cell is None:
            fail(f"block {name} has no cell in {args.gds}")
        cell.clear()
    scale = 1.0 / db_units / layout.dbu
    for _, metal, x0, y0, x1, y1 in shapes:
        index = layout.layer(NUMBERS[metal], DRAWING)
        top.shapes(index).insert(kdb.Box(round(x0 * scale), round(y0 * scale),
                                         round(x1 * scale), round(y1 * scale)))

    if args.hook:
        exec(open(args.hook).read(), {"layout": layout, "top": top, "kdb": kdb,
                                      "numbers": NUMBERS, "vias": VIAS, "probes": probes,
                                      "db_units": db_units})

    # Conductors and their connections
    l2n = kdb.LayoutToNetlist(kdb.RecursiveShapeIterator(layout, top, []))
    conductors = {}
    for metal in METALS:
        drawing = l2n.make_layer(layout.layer(NUMBERS[metal], DRAWING), metal + "_drawing")
        pins = l2n.make_layer(layout.layer(NUMBERS[metal], PIN), metal + "_pin")
        region = drawing + pins
        l2n.register(region, metal)
        conductors[metal] = region
    cuts = {name: l2n.make_layer(layout.layer(number, DRAWING), name) for name, number in VIAS.items()}
    for metal in METALS:
        l2n.connect(conductors[metal])
    for lower, upper in zip(METALS, METALS[1:]):
        cut = cuts["V" + lower[1:]]
        l2n.connect(cut)
        l2n.connect(conductors[lower], cut)
        l2n.connect(cut, conductors[upper])
    started = time.time()
    l2n.extract_netlist()
    print(f"extracted in {time.time() - started:.0f} s", file=sys.stderr)
    started = time.time()

    # Traced metal, one shape layer per metal, each shape tagged with its net
    # Probing the extraction point by point took 13 ms a pin; looking the
    # points up among the traced shapes takes microseconds.
    traced = kdb.Layout()
    traced.dbu = layout.dbu
    traced_top = traced.create_cell(args.top)
    layer_map = {metal: traced.layer(NUMBERS[metal], DRAWING) for metal in METALS}
    l2n.build_all_nets(l2n.cell_mapping_into(traced, traced_top),
                       traced, {layer_map[metal]: conductors[metal] for metal in METALS},
                       None, "net", kdb.LayoutToNetlist.BNH_Flatten, None, None)
    print(f"nets built in {time.time() - started:.0f} s", file=sys.stderr)
    # A net comes out as merged polygons, and the supply nets as a few vast
    # ones. They are cut into trapezoids, most of them boxes, so that a point
    # is looked up among small shapes, which the box tree finds quickly.
    pieces = {}
    for metal in METALS:
        pieces[metal] = traced.layer()
        target = traced_top.shapes(pieces[metal])
        for shape in traced_top.shapes(layer_map[metal]).each():
            polygon = shape.polygon
            parts = [polygon] if polygon.is_box() else polygon.decompose_trapezoids()
            for part in parts:
                target.insert(part.bbox() if part.is_box() else part, shape.prop_id)

    print(f"pieces cut in {time.time() - started:.0f} s", file=sys.stderr)
    # Probes
    found = collections.defaultdict(set)
    members = collections.defaultdict(set)
    missing = []
    scale = 1.0 / db_units / layout.dbu
    for net, pin, metal, x, y in probes:
        if metal not in conductors:
            missing.append((net, pin, f"layer {metal}"))
            continue
        point = kdb.Point(round(x * scale), round(y * scale))
        keys = {shape.property("net")
                for shape in traced_top.shapes(pieces[metal]).each_touching(kdb.Box(point, point))
                if shape.polygon.inside(point)}
        keys.discard(None)
        if not keys:
            missing.append((net, pin, f"no {metal} at ({x / db_units:.3f}, {y / db_units:.3f})"))
            continue
        if len(keys) > 1:
            fail(f"pin {pin} of {net} touches {len(keys)} traced nets on {metal}")
        key = keys.pop()
        found[net].add(key)
        members[key].add(net)

    print(f"probed {len(probes)} pins in {time.time() - started:.0f} s", file=sys.stderr)
    opens = {net: keys for net, keys in found.items() if len(keys) > 1}
    shorts = {key: nets for key, nets in members.items() if len(nets) > 1}
    with open(args.report, "w") as report:
        for net, pin, why in missing:
            report.write(f"missing\t{net}\t{pin}\t{why}\n")
        for net, keys in sorted(opens.items()):
            report.write(f"open\t{net}\t{len(keys)} pieces\n")
        for key, nets in sorted(shorts.items(), key=lambda item: -len(item[1])):
            report.write(f"short\t{len(nets)} nets\t{' '.join(sorted(nets))}\n")

    nets = len(found)
    detail = (f"{len(probes)} pins of {nets} nets, black boxes {', '.join(masters) or 'none'}: "
              f"{len(opens)} nets open, {len(shorts)} shorts joining "
              f"{sum(len(nets) for nets in shorts.values())} nets, {len(missing)} pins without metal")
    if opens or shorts or missing:
        print(f"FAIL pin trace: {detail}")
        sys.exit(1)
    print(f"PASS pin trace: {detail}")


if __name__ == "__main__":
    main()
