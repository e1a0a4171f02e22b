import fnmatch

import klayout.db as db

# run as: klayout -zz -rd platform=DIR -rd def_file=F.def -rd gds_file=F.gds -rd top=NAME -r flow/gds_merge.py
names = globals()
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config

# the technology file names its LEF relative to the DEF, so every LEF is given with its full path
lef_dir = f"{platform}/lef"
config.lef_files = [f"{lef_dir}/asap7_tech_1x_201209.lef"] + [
    f"{lef_dir}/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")
] + [f"{lef_dir}/{macro}.lef" for macro in ("fakeram_256x64", "fakeram7_128x64", "fakeram7_64x28", "fakeram7_64x21")]
config.read_lef_with_def = False
config.macro_layout_files = [f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("L", "R", "SL")]
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    raise RuntimeError(f"gds merge: no cell {top} in {def_file}")

# the SRAMs have no layout in the kit and stay as their abstracts
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top_cell.cell_index() or fnmatch.fnmatch(cell.name, "fakeram*"):
        continue
    if cell.is_empty() or cell.bbox().empty():
        missing.append(cell.name)
if missing:
    raise RuntimeError(f"gds merge: {len(missing)} cells have no layout, first {missing[0]}")

# a DEF streamed without the technology LEF loses its signal vias with only a warning;
# the cells hold no cut above V1, so these come from the routing alone
for via, number in (("V2", 25), ("V3", 35), ("V4", 45)):
    index = layout.find_layer(number, 0)
    if index is None or top_cell.begin_shapes_rec(index).at_end():
        raise RuntimeError(f"gds merge: no {via} shapes under the top cell")

layout.write(gds_file)
print(f"gds merge: wrote {gds_file} with {layout.cells()} cells")
