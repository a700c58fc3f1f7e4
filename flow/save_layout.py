"""Layout picture of a placed DEF, drawn with KLayout."""

import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, image = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")

options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = [os.path.join(platform, name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeregfile_64x64.lef", "fakeram7_128x64.lef")]

view = lay.LayoutView()
view.load_layout(definition, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(image, 1600, 830)
