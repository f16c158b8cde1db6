# klayout -zz -r flow/top_merge_gds.py -rd def=DEF -rd out=GDS -rd platform=DIR -rd lefs="A.lef B.lef ..." -rd block=SLICE.gds
import os
import klayout.db as db

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config

# LEF paths count from the DEF's folder, so they are given here in full or the vias and the slice are lost
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.read_lef_with_def = False
config.macro_layout_files = sorted(
    os.path.join(platform, "gds", name)
    for name in os.listdir(os.path.join(platform, "gds"))
    if name.endswith(".gds"))

layout = db.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

# The slice comes in from its abstract. Its shapes give way to the slice's own layout, whose
# kit cells are the ones already read, so only the slice cell itself is taken from the file.
slice_cell = layout.cell("kdpd_slice")
if slice_cell is None:
    raise RuntimeError("the DEF places no kdpd_slice")
slice_cell.clear()
block_options = db.LoadLayoutOptions()
block_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
layout.read(block, block_options)
if slice_cell.is_empty():
    raise RuntimeError("no kdpd_slice cell in " + block)

# only the fakeram macros inside the slice may stay empty, since the kit ships no layout for them
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index()]
macros = sorted(name for name in empty if name.startswith("fake"))
missing = sorted(set(empty) - set(macros))
if missing:
    raise RuntimeError("cells without a layout: " + " ".join(missing))
if len(layout.top_cells()) != 1:
    raise RuntimeError("more than one top cell: " + " ".join(cell.name for cell in layout.top_cells()))

# no timestamps, so that the same layout always gives the same bytes
save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
layout.write(out, save_options)
print(f"wrote {out}: top {top.name}, {layout.cells()} cells, slice from {block}, empty macros {' '.join(macros)}")
