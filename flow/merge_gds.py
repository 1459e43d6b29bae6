"""Stream the final DEF to GDS with the kit's cell and SRAM layouts merged in."""

import os
import sys

import klayout.db as db

design = os.environ.get("DESIGN", "helenium_dpd")
results = os.environ.get("RESULTS_DIR", f"build/{design}")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
srams = ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]

def_file = os.path.join(results, "final", f"{design}.def")
gds_file = os.path.join(results, "final", f"{design}.gds")
lef_files = [
    os.environ.get("TECH_LEF", os.path.join(platform, "lef", "sg13g2_tech.lef")),
    os.environ.get("STDCELL_LEF", os.path.join(platform, "lef", "sg13g2_stdcell.lef")),
]
lef_files += os.environ.get("SRAM_LEFS", "").split() or [
    os.path.join(kit, "sg13g2_sram", "lef", f"{name}.lef") for name in srams
]
cell_layouts = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
cell_layouts += [os.path.join(kit, "sg13g2_sram", "gds", f"{name}.gds") for name in srams]

for path in [def_file] + lef_files + cell_layouts:
    if not os.path.isfile(path):
        sys.exit(f"{path} is missing")

# DEF with the technology's layer map
# LEF paths are given whole, because the reader would count relative ones from the DEF's folder.
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top.name != design:
    sys.exit(f"the DEF's top cell is {top.name}, not {design}")

# Cell layouts
# Each cell that the DEF made from a LEF abstract is cleared and filled from the kit's GDS.
macros = set()
for path in lef_files:
    with open(path) as lef:
        macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))
placed = {layout.cell(index).name for index in top.each_child_cell()} & macros
library = db.Layout()
for path in cell_layouts:
    library.read(path)
library_cells = {cell.name: cell for cell in library.each_cell()}

missing = sorted(name for name in placed if name not in library_cells)
if missing:
    sys.exit(f"no layout for {len(missing)} cells, such as {missing[:5]}")

for name in sorted(placed):
    target = layout.cell(name)
    target.clear()
    target.copy_tree(library_cells[name])

layout.cleanup()
layout.write(gds_file)
print(f"wrote {gds_file}: {len(placed)} cell types under {design}")
