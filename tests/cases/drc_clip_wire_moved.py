# ----------------------------------------------------------------------
# drc_clip_wire_moved.py
# DRC clip with one new wire moved near a neighbour
# ----------------------------------------------------------------------

# expect: ^NEW +[0-9]+,[0-9]+ +M[0-9]\.S\.

# Run as: klayout -zz -r tests/cases/drc_clip_wire_moved.py
#   -rd clip=after.gds -rd before=before.gds -rd nets=changed_nets.txt
#   -rd box=box.txt -rd out=BAD.gds
# A new wire is a shape of the after clip that carries a changed net's
# name (property 1) and is not in the before clip. Of the new wires on
# M2 to M7 whose centre lies in the window, the one with the nearest
# shape of another net across its direction (within 1 um) is moved
# towards that shape until 10 nm are left, below every spacing of those
# layers. A move that would land the wire on another shape is passed
# over. Errors raise, since klayout ends a script that calls sys.exit
# with status 0.

import pya

METALS = {20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7"}
GAP_UM = 0.010
REACH_UM = 1.0

with open(nets) as handle:
    changed = {line.strip() for line in handle if line.strip()}
if not changed:
    raise RuntimeError(f"drc_clip_wire_moved: {nets} names no net")
with open(box) as handle:
    fields = {line.split()[0]: line.split()[1:] for line in handle if line.strip()}
window = pya.DBox(*(float(value) for value in fields["window"][1:5]))

layout = pya.Layout()
layout.read(clip)
top = layout.top_cell()
start = pya.Layout()
start.read(before)

old = set()
for index in start.layer_indexes():
    info = start.get_info(index)
    for shape in start.top_cell().shapes(index).each():
        old.add((info.layer, info.datatype, str(shape)))

# Neighbours across each new wire
pairs = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in METALS or info.datatype != 0:
        continue
    shapes = list(top.shapes(index).each())
    for wire in shapes:
        net = wire.property(1)
        if net not in changed or (info.layer, info.datatype, str(wire)) in old:
            continue
        wire_box = wire.dbbox()
        if not window.contains(wire_box.center()):
            continue
        horizontal = wire_box.width() >= wire_box.height()
        for other in shapes:
            if other.property(1) == net:
                continue
            other_box = other.dbbox()
            if horizontal:
                overlap = min(wire_box.right, other_box.right) - max(wire_box.left, other_box.left)
                gaps = (other_box.bottom - wire_box.top, wire_box.bottom - other_box.top)
            else:
                overlap = min(wire_box.top, other_box.top) - max(wire_box.bottom, other_box.bottom)
                gaps = (other_box.left - wire_box.right, wire_box.left - other_box.right)
            if overlap < 0.05:
                continue
            for sign, gap in zip((1, -1), gaps):
                if GAP_UM < gap <= REACH_UM:
                    pairs.append((gap, sign, horizontal, index, wire, other))
if not pairs:
    raise RuntimeError(f"drc_clip_wire_moved: no new wire in window {fields['window'][0]} has a neighbour "
                       f"within {REACH_UM} um")


def moved_box(pair):
    gap, sign, horizontal, index, wire, other = pair
    shift = sign * (gap - GAP_UM)
    return wire.dbbox().moved(0, shift) if horizontal else wire.dbbox().moved(shift, 0)


def clear(pair):
    """No shape of another net touches the wire where it lands."""
    gap, sign, horizontal, index, wire, other = pair
    landing = moved_box(pair)
    return not any(shape.property(1) != wire.property(1) and shape.dbbox().touches(landing)
                   for shape in top.shapes(index).each())


# The nearest pair whose wire lands on no other shape
pair = next((pair for pair in sorted(pairs, key=lambda pair: pair[0]) if clear(pair)), None)
if pair is None:
    raise RuntimeError("drc_clip_wire_moved: every move of a new wire would run into another shape")
gap, sign, horizontal, index, wire, other = pair
shift = sign * (gap - GAP_UM)
before_box = wire.dbbox()
wire.transform(pya.DTrans(0, shift) if horizontal else pya.DTrans(shift, 0))
layout.write(out)
print(f"drc_clip_wire_moved: {METALS[layout.get_info(index).layer]} wire of {wire.property(1)} at {before_box} "
      f"moved by {shift * 1000:.1f} nm in {'y' if horizontal else 'x'}, to {GAP_UM * 1000:.0f} nm from "
      f"{other.property(1) or 'a shape'} at {other.dbbox()}, {gap * 1000:.1f} nm before")
