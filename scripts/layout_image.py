import os, sys
import klayout.db as db
import klayout.lay as lay
lefs = os.environ["LEF_FILES"].split()
opt = db.LoadLayoutOptions()
cfg = opt.lefdef_config
cfg.lef_files = lefs
cfg.macro_resolution_mode = 1
layout = db.Layout()
layout.read(os.environ["IMAGE_DEF"], opt)

# filler cells hide the cells and wires under them
top = layout.top_cell()
for inst in list(top.each_inst()):
    if inst.cell.name.startswith("FILLER"):
        inst.delete()

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
cv = view.create_layout(True)
view.cellview(cv).layout().assign(layout)
view.cellview(cv).cell = top
view.add_missing_layers()
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["IMAGE_PNG"], 1200, 760)
