import os
import re
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
def_path = os.environ["GDS_DEF"]
out_path = os.environ["GDS_OUT"]
lef_paths = [os.path.abspath(path) for path in os.environ["LEF_FILES"].split()]
cell_gds = [os.path.join(platform, "gds", name) for name in
            ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds")]
# the platform ships no layout of either SRAM, so they stay empty cells that hold only their pins' place
allow_empty = re.compile(r"^fake(ram|regfile)")

# The technology file names its LEF relative to the DEF's folder, and a DEF read from elsewhere then
# loses its vias with only a warning, so every LEF is given with its full path.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_paths
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# cell layouts
macros = set()
for path in lef_paths:
    with open(path) as lef:
        macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.M))
for cell in layout.each_cell():
    if cell.name in macros:
        cell.clear()
for path in cell_gds:
    layout.read(path)

final = db.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(top.name)
final_top.copy_tree(top)

empty = [cell.name for cell in final.each_cell() if cell.is_empty() and cell.name != top.name]
missing = [name for name in empty if not allow_empty.match(name)]
if missing:
    sys.exit(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")
if not any(cell.name in macros and not cell.is_empty() for cell in final.each_cell()):
    sys.exit("no cell layout was merged")

final.write(out_path)
print(f"{out_path}: {final.cells()} cells, {len(empty)} empty ({' '.join(sorted(set(empty)))})")
