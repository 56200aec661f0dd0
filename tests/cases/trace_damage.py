# ============================================================================
# trace_damage.py  Routed layout with one cut wire and one bridge
# ============================================================================

# Run by scripts/trace_pins.py --hook before the trace. It cuts a gap into
# the level's longest M3 wire, where no other M3 shape remains, and joins the
# two closest die pins on one layer whose nets the undamaged trace found
# whole and apart. The trace must then report a net open that was whole
# before, and a short that holds both pin nets.

m3 = layout.layer(numbers["M3"], 0)
scale = 1.0 / db_units / layout.dbu

# Gap in the longest M3 wire of the level itself
# No supply grid of either level uses M3, so every M3 wire is a signal's.
wires = sorted(top.shapes(m3).each(), key=lambda shape: -max(shape.bbox().width(), shape.bbox().height()))
if not wires:
    raise SystemExit("FAIL pin trace: damage found no M3 wire")
gap_length = round(0.1 / layout.dbu)
step = round(0.5 / layout.dbu)
cut = None
for shape in wires[:50]:
    wire = shape.bbox()
    across = min(wire.width(), wire.height())
    length = max(wire.width(), wire.height())
    for offset in range(length // 2, length - gap_length, step):
        if wire.width() > wire.height():
            gap = kdb.Box(wire.left + offset, wire.bottom - across // 2,
                          wire.left + offset + gap_length, wire.top + across // 2)
        else:
            gap = kdb.Box(wire.left - across // 2, wire.bottom + offset,
                          wire.right + across // 2, wire.bottom + offset + gap_length)
        # No M3 of a cell or via below may bridge the gap
        below = kdb.RecursiveShapeIterator(layout, top, m3, gap)
        below.min_depth = 1
        if not kdb.Region(below).is_empty():
            continue
        touched = list(top.shapes(m3).each_overlapping(gap))
        kept = kdb.Region([touched_shape.polygon for touched_shape in touched]) - kdb.Region(gap)
        for touched_shape in touched:
            top.shapes(m3).erase(touched_shape)
        top.shapes(m3).insert(kept)
        cut = gap
        break
    if cut is not None:
        break
if cut is None:
    raise SystemExit("FAIL pin trace: damage found no place to cut the longest M3 wire")
print(f"damage: M3 cut at ({cut.center().x * layout.dbu:.3f}, {cut.center().y * layout.dbu:.3f})")

# Bridge between the two closest die pins on one layer
# Nets that the trace of the undamaged level (TRACE_REFERENCE) already finds
# open or shorted are passed over, so that the bridge is the only fault that
# can join the two.
import os
faulty = set()
with open(os.environ["TRACE_REFERENCE"]) as reference:
    for line in reference:
        fields = line.split()
        if fields and fields[0] in ("open", "missing"):
            faulty.add(fields[1])
        elif fields and fields[0] == "short":
            faulty.update(fields[3:])
die_pins = [probe for probe in probes if "/" not in probe[1] and probe[0] not in faulty]
best = None
for index, (net_a, _, layer_a, xa, ya) in enumerate(die_pins):
    for net_b, _, layer_b, xb, yb in die_pins[index + 1:index + 40]:
        if layer_a != layer_b or net_a == net_b or (xa != xb and ya != yb):
            continue
        distance = abs(xa - xb) + abs(ya - yb)
        if best is None or distance < best[0]:
            best = (distance, net_a, net_b, layer_a, xa, ya, xb, yb)
if best is None:
    raise SystemExit("FAIL pin trace: damage found no two die pins in line")
_, net_a, net_b, metal, xa, ya, xb, yb = best
half = round(0.012 / layout.dbu)
x0, x1 = sorted((round(xa * scale), round(xb * scale)))
y0, y1 = sorted((round(ya * scale), round(yb * scale)))
top.shapes(layout.layer(numbers[metal], 0)).insert(kdb.Box(x0 - half, y0 - half, x1 + half, y1 + half))
print(f"damage: bridge {net_a} {net_b} on {metal}")
