# Blesbok-ITR GDS merge

import glob
import os
import re

import pya

# Paths given by klayout -rd
platform = platform_dir  # noqa: F821
def_file = in_def  # noqa: F821
gds_file = out_gds  # noqa: F821
top_name = "blesbok_itr"

# Cells that the kit ships without a layout
allow_empty = re.compile(r"^fake(ram|regfile)_")

# Read the DEF with the platform's layer map and every LEF
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lef_files += [os.path.join(platform, "lef", name) for name in ("fakeram_256x128.lef", "fakeregfile_64x64.lef")]
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# Leave out blockages and the gate cluster fence, which are no layout
options.lefdef_config.produce_blockages = False
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False
layout = pya.Layout()
print(f"reading {def_file}", flush=True)
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    raise RuntimeError(f"gds merge: no cell {top_name} in {def_file}")

# Empty the cells that the DEF reader drew from LEF, keeping its vias
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Read the cell layouts over them
for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    print(f"reading {path}", flush=True)
    layout.read(path)

# Copy the design into a clean layout, so that unused library cells drop out
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top_name)
merged_top.copy_tree(top)
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and cell.name != top_name:
        if allow_empty.match(cell.name):
            print(f"no layout for {cell.name}, kept as an empty cell")
        else:
            print(f"error: no layout for {cell.name}")
            errors += 1
    elif cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
        print(f"error: {cell.name} is placed nowhere")
        errors += 1
if errors:
    raise RuntimeError(f"gds merge: {errors} errors")

merged.write(gds_file)
print(f"wrote {gds_file} with {merged.cells()} cells")
