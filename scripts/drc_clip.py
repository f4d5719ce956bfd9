# ----------------------------------------------------------------------
# drc_clip.py
# Clips of two releases around DRC windows
# ----------------------------------------------------------------------

# Run as: klayout -zz -r scripts/drc_clip.py -rd after=FINAL.gds
#   -rd before=START.gds -rd windows="3,0 8,6" -rd out_dir=DIR
# Each window is found on the grid of the after layout's top cell, cut
# into columns and rows of at most 10 um as the sign-off's drc does.
# The clip holds the 3 x 3 windows around it, trimmed to the die, and
# the same box is cut from both layouts. A clip is written flat, as
# DIR/C_R/after.gds and before.gds, so that every marker of the deck
# lands in its top cell. DIR/C_R/box.txt gives the boxes, the shape
# counts and, by layer, the shapes that only one clip holds. Errors
# raise, since klayout ends a script that calls sys.exit with status 0.

import collections
import math
import os

import pya

WINDOW_UM = 10.0


def read(path):
    layout = pya.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RuntimeError(f"drc_clip: {path} has {len(tops)} top cells")
    return layout, tops[0]


# Grid of the after layout
after_layout, after_top = read(after)
before_layout, before_top = read(before)
die = after_top.dbbox()
if before_top.dbbox() != die:
    raise RuntimeError(f"drc_clip: the die boxes differ, {die} in {after} and {before_top.dbbox()} in {before}")
if after_top.name != before_top.name:
    raise RuntimeError(f"drc_clip: the top cells differ, {after_top.name} and {before_top.name}")

columns = math.ceil(die.width() / WINDOW_UM - 1e-9)
rows = math.ceil(die.height() / WINDOW_UM - 1e-9)
pitch_x = die.width() / columns
pitch_y = die.height() / rows


def clip_box(column, row):
    window = pya.DBox(die.left + column * pitch_x, die.bottom + row * pitch_y,
                      die.left + (column + 1) * pitch_x, die.bottom + (row + 1) * pitch_y)
    return window, window.enlarged(pitch_x, pitch_y) & die


def write_clip(layout, top, box, path):
    cell_index = layout.clip(top.cell_index(), box)
    cell = layout.cell(cell_index)
    cell.flatten(True)
    count = sum(cell.shapes(index).size() for index in layout.layer_indexes())
    if count == 0:
        raise RuntimeError(f"drc_clip: the clip {box} of {top.name} holds no shape")
    shapes = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes.update((info.layer, info.datatype, str(shape.polygon)) for shape in cell.shapes(index).each())

    # The clip takes the block's name, since the deck reads the file's only top cell
    clip = pya.Layout()
    clip.dbu = layout.dbu
    clip_top = clip.create_cell(top.name)
    clip_top.copy_tree(cell)
    clip.write(path)
    layout.delete_cell(cell_index)
    return count, shapes


# Clips of every window
windows = windows.split()
if not windows:
    raise RuntimeError("drc_clip: no window given")
for text in windows:
    column, row = (int(value) for value in text.split(","))
    if not (0 <= column < columns and 0 <= row < rows):
        raise RuntimeError(f"drc_clip: window {text} lies off the grid of {columns} by {rows}")
    window, box = clip_box(column, row)
    folder = os.path.join(out_dir, f"{column}_{row}")
    os.makedirs(folder, exist_ok=True)
    (after_count, after_shapes), (before_count, before_shapes) = [
        write_clip(layout, top, box, os.path.join(folder, f"{name}.gds"))
        for name, layout, top in (("after", after_layout, after_top), ("before", before_layout, before_top))]
    counts = [after_count, before_count]

    # Shapes of one clip that the other lacks, by layer and compared as polygons
    added = collections.Counter(layer for layer, datatype, text in after_shapes - before_shapes)
    removed = collections.Counter(layer for layer, datatype, text in before_shapes - after_shapes)
    with open(os.path.join(folder, "box.txt"), "w") as handle:
        handle.write(f"window {column},{row} {window.left:.3f} {window.bottom:.3f} {window.right:.3f} {window.top:.3f}\n")
        handle.write(f"clip {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}\n")
        handle.write(f"grid {columns} {rows} {pitch_x:.4f} {pitch_y:.4f}\n")
        handle.write(f"shapes {counts[0]} {counts[1]}\n")
        handle.write("added " + " ".join(f"{layer}:{count}" for layer, count in sorted(added.items())) + "\n")
        handle.write("removed " + " ".join(f"{layer}:{count}" for layer, count in sorted(removed.items())) + "\n")
    print(f"drc_clip: window {column},{row} ({window.left:.2f}, {window.bottom:.2f}) to "
          f"({window.right:.2f}, {window.top:.2f}), clip ({box.left:.2f}, {box.bottom:.2f}) to "
          f"({box.right:.2f}, {box.top:.2f}), {counts[0]} and {counts[1]} shapes, "
          f"{sum(added.values())} only in the after clip and {sum(removed.values())} only in the before clip")
