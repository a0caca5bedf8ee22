import os
import re
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
def_file, gds_file, engine_lef, engine_gds = sys.argv[1:5]
design = "kv_array"

lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{platform}/lef/fakeram_256x64.lef",
    engine_lef,
]
cell_gds = [
    f"{platform}/gds/asap7sc7p5t_28_L_220121a.gds",
    f"{platform}/gds/asap7sc7p5t_28_SL_220121a.gds",
    engine_gds,
]
# the SRAM is an abstract only, without a layout in the kit
no_layout = {"fakeram_256x64"}

# reader settings from the platform's technology, with the LEFs given by full path,
# since the technology names them relative to the DEF's folder and vias are lost otherwise
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)

# macro names from the LEFs, the engine's abstract among them; their LEF shapes are cleared for the layouts
macros = set()
for path in lef_files[1:]:
    with open(path) as lef:
        macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))

for cell in layout.each_cell():
    if cell.name in macros:
        cell.clear()

# the engine's GDS holds the kit's cells again; its copies replace them, and its top replaces the abstract
replace = db.LoadLayoutOptions()
replace.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cell_gds:
    layout.read(path, replace)

# keep the design's own tree only
merged = db.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(design)
top.copy_tree(layout.cell(design))

empty = sorted(cell.name for cell in merged.each_cell() if cell.is_empty() and cell.name not in no_layout)
if empty:
    sys.exit(f"cells without a layout: {' '.join(empty)}")

vias = sum(1 for cell in merged.each_cell() if cell.name not in macros and cell.cell_index() != top.cell_index())
print(f"{merged.cells()} cells, {vias} via cells, top {design}")

partial = gds_file + ".partial"
save = db.SaveLayoutOptions()
save.format = "GDS2"
merged.write(partial, save)
os.replace(partial, gds_file)
