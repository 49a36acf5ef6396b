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
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "true")
view.set_config("cell-box-color", "#4060c0")
view.set_config("min-inst-label-size", "1000")

# wiring and the power mesh hide the placement, so only outlines and blockages stay
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    name = node.source.upper()
    node.visible = any(key in name for key in ("OUTLINE", "BLK", "BLOCKAGE"))
    layers.next()

view.zoom_fit()
width = int(os.environ.get("WIDTH", "600"))
height = int(os.environ.get("HEIGHT", "600"))
view.save_image(os.environ["PNG"], width, height)
