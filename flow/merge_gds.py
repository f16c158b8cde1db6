# klayout -zz -r flow/merge_gds.py -rd def=DEF -rd out=GDS -rd platform=DIR -rd lefs="A.lef B.lef ..."
import os
import klayout.db as db

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config

# LEF paths in the .lyt are relative, so they are given here in full or the vias are lost
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.macro_layout_files = sorted(
    os.path.join(platform, "gds", name)
    for name in os.listdir(os.path.join(platform, "gds"))
    if name.endswith(".gds"))

layout = db.Layout()
layout.read(globals()["def"], options)

# only the fakeram macros may stay empty, since the kit ships no layout for them
top = layout.top_cell()
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index()]
macros = sorted(name for name in empty if name.startswith("fake"))
missing = sorted(set(empty) - set(macros))
if missing:
    raise RuntimeError("cells without a layout: " + " ".join(missing))

# no timestamps, so that the same layout always gives the same bytes
save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
layout.write(out, save_options)
print(f"wrote {out}: top {top.name}, {layout.cells()} cells, empty macros {' '.join(macros)}")
