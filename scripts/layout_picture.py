# Render a DEF with its LEFs to a PNG (run by layout_picture.sh)
import os

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["LAYOUT_LEFS"].split()
options.lefdef_config.produce_cell_outlines = True

# leave the power grid out, so that partitions and macros show
options.lefdef_config.produce_special_routing = False

view = pya.LayoutView()
view.load_layout(os.environ["LAYOUT_DEF"], options, True)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["LAYOUT_PNG"], int(os.environ["LAYOUT_WIDTH"]), int(os.environ["LAYOUT_HEIGHT"]))
print("layout_picture: wrote " + os.environ["LAYOUT_PNG"])
