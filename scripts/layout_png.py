#!/usr/bin/env python3
"""Render a placed or routed DEF to a PNG for the run records."""
import argparse
import glob
import os

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("def_file")
parser.add_argument("png")
parser.add_argument("--lef", action="append", default=[], help="macro LEF, repeatable")
parser.add_argument("--width", type=int, default=1600)
parser.add_argument("--height", type=int, default=400)
args = parser.parse_args()

# Kit LEFs: technology first, then the LVT, RVT and SLVT cells
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_DFFHQN*.lef")))
lefs += [os.path.abspath(path) for path in args.lef]

options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

view = lay.LayoutView()
view.load_layout(args.def_file, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(args.png, args.width, args.height)
print(f"wrote {args.png}")
