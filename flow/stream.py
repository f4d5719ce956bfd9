# ----------------------------------------------------------------------
# stream.py
# Final DEF merged with the cell layouts into GDS
# ----------------------------------------------------------------------

import os

import pya

# ======================================================================
# Reader set-up
# ======================================================================

# The platform's technology file is used in place for its layer map. Its
# LEF paths count from the DEF's folder, and a DEF read from elsewhere
# would lose its vias, so the LEFs are named here by absolute path.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config

lef_dir = os.path.join(platform, "lef")
black_box_names = black_boxes.split()
config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + \
    [os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("L", "R", "SL")] + \
    [os.path.join(lef_dir, f"{name}.lef") for name in black_box_names]
config.read_lef_with_def = False

# Standard cells come from the kit's GDS and stay instances
cell_libraries = []
for flavour in ("L", "R", "SL"):
    library = pya.Layout()
    library.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds"))
    cell_libraries.append(library)
config.macro_layouts = cell_libraries

# ======================================================================
# Merge
# ======================================================================

layout = pya.Layout()
layout.read(def_file, options)

# klayout ends with status 0 after sys.exit, so a step that cannot do
# its job raises, which ends the run with a non-zero status
top_cell = layout.cell(top)
if top_cell is None:
    raise RuntimeError(f"stream: the DEF holds no cell {top}")

# The SRAMs have no layout in the kit: they stay empty black boxes,
# which sign-off takes as their LEF pins
for name in black_box_names:
    cell = layout.cell(name)
    if cell is not None:
        cell.clear()

# Every other cell under the top must have a layout
empty = []
for index in top_cell.called_cells():
    cell = layout.cell(index)
    if cell.name in black_box_names:
        continue
    if cell.is_empty() and cell.child_cells() == 0:
        empty.append(cell.name)
if empty:
    raise RuntimeError(f"stream: {len(empty)} cells have no layout, first {sorted(empty)[0]}")

# Without timestamps the GDS repeats byte for byte
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print(f"stream: wrote {gds_file} with {len(list(top_cell.called_cells()))} cells under {top}")
