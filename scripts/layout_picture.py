# Layout picture of a placed or routed database, written from its DEF
#
# klayout -zz -r scripts/layout_picture.py -rd def=build/flow/4_place.def -rd out=doc/layout.png

import os
import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
lef_dir = os.path.join(platform, "lef")

# Read the technology, cell and macro abstracts with the DEF
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + [
    os.path.join(lef_dir, name)
    for name in sorted(os.listdir(lef_dir))
    if name.startswith("asap7sc7p5t_28_") or name.startswith("fakeregfile_")
]
config.read_lef_with_def = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_path := globals()["def"], options)
print(f"picture: read {def_path}")

# Draw it with the platform's layer colours
view = pya.LayoutView()
view.load_layout(def_path, options, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.save_image(out, 900, 760)
print(f"picture: wrote {out}")
