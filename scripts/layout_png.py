import os
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["LEFS"].split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_blockages = True
options.lefdef_config.produce_obstructions = True

view = pya.LayoutView()
view.load_layout(os.environ["DEF"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
width = int(os.environ.get("WIDTH", "600"))
height = int(os.environ.get("HEIGHT", "600"))
view.save_image(os.environ["PNG"], width, height)
