# Layout picture

import os
import pya

platform = os.environ["PLATFORM_DIR"]
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
# Give the LEFs by absolute path, since relative ones count from the DEF's folder
config.lef_files = [os.path.abspath(path) for path in [os.environ["PD_TECH_LEF"]] + [
    f"{platform}/lef/asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("R", "L", "SL")
] + [f"{platform}/lef/fakeram_256x64.lef"]]
config.read_lef_with_def = False

# Load the design with the cells as outlines
view = pya.LayoutView()
view.load_layout(os.environ["PD_PICTURE_DEF"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Show M4, which holds the macro obstructions, and the M6 and M7 wires, lightly stippled
colors = {"M4": 0x9050c0, "M6": 0xd04040, "M7": 0x30a030}
stipples = {"M4": 0, "M6": 9, "M7": 9}
shown = tuple(colors)
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    name = node.source_name.split(".")[0]
    node.visible = name in shown
    if name in colors:
        node.fill_color = colors[name]
        node.frame_color = colors[name]
        node.dither_pattern = stipples[name]
        node.width = 0
    layer.next()

view.zoom_fit()
width = int(os.environ.get("PD_PICTURE_WIDTH", "1000"))
view.save_image(os.environ["PD_PICTURE"], width, int(width / 1.6))
print("picture: wrote", os.environ["PD_PICTURE"])
