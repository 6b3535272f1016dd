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
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
cv = view.create_layout(True)
view.cellview(cv).layout().assign(layout)
view.cellview(cv).cell = layout.top_cell()
view.add_missing_layers()
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["IMAGE_PNG"], 1200, 760)
