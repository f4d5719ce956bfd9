# ----------------------------------------------------------------------
# drc_window_cover.py
# Changed wires against the windows that DRC draws judged
# ----------------------------------------------------------------------

# Run as: klayout -zz -r scripts/drc_window_cover.py -rd gds=FINAL.gds
#   -rd before=START.gds -rd nets=changed_nets.txt -rd draws="NAME=DRC_FOLDER ..." -rd report=FILE
#   [-rd spares=FINAL.def] [-rd macros="LABEL=REGEX ..." -rd lefs=LEF_DIR]
# With nets set to "-" only the union of the judged windows is given,
# with spares the windows that hold each spare group, and with macros
# the windows over the macros whose instance names match each pattern
# (boxes from the DEF's places and the masters' LEF sizes).
# The sign-off's drc cuts the die into a grid of windows of at most 10 um
# a side (24 by 19 here, 456 windows) and judges some of them in a draw,
# each clipped into windowN.gds. A judged window is placed on the grid
# where the box of its vias (V1 to V6) overlaps most, since vias lie
# spread over the whole window and clipped wires reach beyond it. A
# window without a signal via (over a macro or the notch) holds no wire
# of a changed net, which ends on cell pins; it is placed by the mesh's
# vias (V7, V8) where it has them, and only counted where it has none. The new
# wires of the changed nets are the top cell's shapes that carry one of
# their names and are not in the start layout. Every window that holds
# such a wire is listed with the draws that judged it, and one that no
# draw judged is unchecked. Errors raise, since klayout ends a script
# that calls sys.exit with status 0.

import glob
import math
import os
import re

import pya

VIAS = [(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0)]
MESH_VIAS = [(75, 0), (85, 0)]
WINDOW_UM = 10.0

changed = set()
if nets != "-":
    with open(nets) as handle:
        changed = {line.strip() for line in handle if line.strip()}
    if not changed:
        raise RuntimeError(f"drc_window_cover: {nets} names no net")

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
die = top.dbbox()
columns = math.ceil(die.width() / WINDOW_UM - 1e-9)
rows = math.ceil(die.height() / WINDOW_UM - 1e-9)
pitch_x = die.width() / columns
pitch_y = die.height() / rows


def window_of(x, y):
    column = min(columns - 1, max(0, int((x - die.left) / pitch_x)))
    row = min(rows - 1, max(0, int((y - die.bottom) / pitch_y)))
    return column, row


def grid_box(window):
    column, row = window
    return pya.DBox(die.left + column * pitch_x, die.bottom + row * pitch_y,
                    die.left + (column + 1) * pitch_x, die.bottom + (row + 1) * pitch_y)


def windows_over(box):
    first = window_of(box.left, box.bottom)
    last = window_of(box.right, box.top)
    return {(column, row) for column in range(first[0], last[0] + 1) for row in range(first[1], last[1] + 1)}


def via_box(window, layers):
    box = pya.DBox()
    for layer in layers:
        index = window.find_layer(pya.LayerInfo(*layer))
        if index is not None:
            box += window.top_cell().dbbox_per_layer(index)
    return box


def judged_windows(folder):
    judged = set()
    empty = 0
    meshed = 0
    paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not paths:
        raise RuntimeError(f"drc_window_cover: {folder} holds no window*.gds")
    for path in paths:
        window = pya.Layout()
        window.read(path)
        box = via_box(window, VIAS)
        if box.empty():
            box = via_box(window, MESH_VIAS)
            if box.empty():
                empty += 1
                continue
            meshed += 1
        judged.add(max(windows_over(box), key=lambda place: (grid_box(place) & box).area()))
    if len(judged) + empty != len(paths):
        raise RuntimeError(f"drc_window_cover: the {len(paths)} windows of {folder} fall on {len(judged)} grid places")
    return judged, empty, meshed


# Wires that the changed nets already had in the start layout are not new
wired = {}
shapes = 0
if changed:
    old = set()
    start = pya.Layout()
    start.read(before)
    for index in start.layer_indexes():
        info = start.get_info(index)
        for shape in start.top_cell().shapes(index).each():
            if shape.property(1) in changed:
                old.add((info.layer, info.datatype, str(shape)))

    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in top.shapes(index).each():
            if shape.property(1) in changed and (info.layer, info.datatype, str(shape)) not in old:
                shapes += 1
                for window in windows_over(shape.dbbox()):
                    wired.setdefault(window, set()).add(shape.property(1))
    if not wired:
        raise RuntimeError(f"drc_window_cover: no new shape of {gds} carries a changed net's name")

# Spare groups as the boxes of their cells in the final DEF
groups = {}
if "spares" in globals() and spares:
    with open(spares) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not units or not section:
        raise RuntimeError(f"drc_window_cover: {spares} holds no UNITS or COMPONENTS section")
    scale = float(units.group(1))
    for match in re.finditer(r"- (spare_g(\d+)_\S+) (\S+) .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)",
                             section.group(1)):
        group = int(match.group(2))
        x, y = int(match.group(4)) / scale, int(match.group(5)) / scale
        groups[group] = groups.get(group, pya.DBox()) + pya.DBox(x, y, x + 0.1, y + 0.27)
    if not groups:
        raise RuntimeError(f"drc_window_cover: {spares} places no spare cell")

# Macro rows as the boxes of their instances in the final DEF
macro_rows = []
if "macros" in globals() and macros:
    if not spares:
        raise RuntimeError("drc_window_cover: macros need spares=FINAL.def for the places")
    sizes = {}
    for item in macros.split():
        label, pattern = item.split("=", 1)
        boxes = []
        for match in re.finditer(r"- (\S+) (\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+) ;", section.group(1)):
            name = match.group(1).replace("\\", "")
            if not re.fullmatch(pattern, name):
                continue
            master = match.group(2)
            if master not in sizes:
                path = os.path.join(lefs, master + ".lef")
                with open(path) as handle:
                    found = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", handle.read())
                if not found:
                    raise RuntimeError(f"drc_window_cover: {path} gives no SIZE")
                sizes[master] = (float(found.group(1)), float(found.group(2)))
            width, height = sizes[master]
            if match.group(5) not in ("N", "S", "FN", "FS"):
                width, height = height, width
            x, y = int(match.group(3)) / scale, int(match.group(4)) / scale
            boxes.append((name, pya.DBox(x, y, x + width, y + height)))
        if not boxes:
            raise RuntimeError(f"drc_window_cover: no macro of {spares} matches {pattern}")
        macro_rows.append((label, boxes))

draw_list = []
for item in draws.split():
    name, folder = item.split("=", 1)
    judged, empty, meshed = judged_windows(folder)
    draw_list.append((name, judged, empty, meshed))

union = set()
for name, judged, empty, meshed in draw_list:
    union |= judged
most_empty = max(empty for name, judged, empty, meshed in draw_list)


def box_text(window):
    column, row = window
    return f"({die.left + column * pitch_x:.2f}, {die.bottom + row * pitch_y:.2f}) to " \
           f"({die.left + (column + 1) * pitch_x:.2f}, {die.bottom + (row + 1) * pitch_y:.2f})"


unchecked = []
with open(report, "w") as out:
    out.write(f"# Generated by scripts/drc_window_cover.py from {gds}\n")
    out.write(f"Grid: {columns} by {rows} windows of {pitch_x:.3f} by {pitch_y:.3f} um, {columns * rows} in all\n")
    for name, judged, empty, meshed in draw_list:
        out.write(f"Draw {name}: {len(judged) + empty} windows judged, {meshed} of them placed by the mesh's "
                  f"vias alone, {empty} without any via\n")
    out.write(f"Together the {len(draw_list)} draws judged {len(union)} of the {columns * rows} windows, and "
              f"up to {most_empty} more without any via, which lie over the notch\n")
    if changed:
        out.write(f"{shapes} new wire shapes of {len(changed)} changed nets lie in {len(wired)} windows\n\n")
        out.write(f"{'Window':10s} {'Box um':34s} {'Judged by':24s} Nets\n")
        for window in sorted(wired):
            column, row = window
            judges = [name for name, judged, empty, meshed in draw_list if window in judged]
            if not judges:
                unchecked.append(window)
            out.write(f"{column:>3d},{row:<6d} {box_text(window):34s} {(' '.join(judges) or 'unchecked'):24s} "
                      f"{' '.join(sorted(wired[window]))}\n")
        out.write(f"\n{len(wired) - len(unchecked)} of {len(wired)} windows judged by some draw, "
                  f"{len(unchecked)} unchecked\n")
    if groups:
        judged_groups = 0
        out.write(f"\n{'Group':6s} {'Windows':16s} Judged by\n")
        for group in sorted(groups):
            places = sorted(windows_over(groups[group]))
            judges = sorted({name for name, judged, empty, meshed in draw_list for place in places if place in judged})
            whole = all(place in union for place in places)
            judged_groups += whole
            out.write(f"{group:<6d} {' '.join(f'{c},{r}' for c, r in places):16s} "
                      f"{(' '.join(judges) if judges else 'unchecked')}{'' if whole or not judges else ' (in part)'}\n")
        out.write(f"\n{judged_groups} of {len(groups)} spare groups lie wholly in judged windows\n")
    for label, boxes in macro_rows:
        places = set()
        for name, box in boxes:
            places |= windows_over(box)
        left = sorted(place for place in places if place not in union)
        out.write(f"\nMacros {label}: {len(boxes)} macros over {len(places)} windows, "
                  f"{len(places) - len(left)} judged, {len(left)} unjudged\n")
        for name, box in boxes:
            out.write(f"  {name} ({box.left:.2f}, {box.bottom:.2f}) to ({box.right:.2f}, {box.top:.2f})\n")
        out.write(f"  unjudged: {' '.join(f'{c},{r}' for c, r in left) or 'none'}\n")
if changed:
    print(f"drc_window_cover: {len(wired) - len(unchecked)} of {len(wired)} windows with changed wires judged, "
          f"{len(union)} of {columns * rows} windows judged in all, report in {report}")
else:
    print(f"drc_window_cover: {len(union)} of {columns * rows} windows judged in all, report in {report}")
