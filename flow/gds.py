# GDS stream-out

import os
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
stack = os.environ["PD_STACK_DIR"]

# Take the reduced stack's layer map and read the cells from the kit's GDS
technology = pya.Technology()
technology.load(f"{stack}/asap7_m7.lyt")
options = technology.load_layout_options
config = options.lefdef_config
# Give the LEFs by absolute path, since relative ones count from the DEF's folder
config.lef_files = [os.path.abspath(path) for path in [os.environ["PD_TECH_LEF"]] + [
    f"{platform}/lef/asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("R", "L", "SL")
] + [f"{platform}/lef/fakeram_256x64.lef"]]
config.macro_layout_files = [f"{platform}/gds/asap7sc7p5t_28_{flavor}_220121a.gds" for flavor in ("R", "L", "SL")]
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.environ["PD_GDS_DEF"], options)
top = layout.top_cell()
print(f"gds: read {os.environ['PD_GDS_DEF']}, top cell {top.name}")

# Report the cells that have no layout of their own
empty = sorted({layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty()})
print(f"gds: cells without layout: {', '.join(empty) if empty else 'none'}")
if any(not name.startswith("fakeram") for name in empty):
    sys.exit("gds: a standard cell has no layout")

layout.write(os.environ["PD_GDS"])
print(f"gds: wrote {os.environ['PD_GDS']}")
