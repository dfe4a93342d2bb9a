import glob
import os

import pya

# LIBRARY VIEWS
lef_dir = os.environ['FLOW_HOME'] + '/platforms/asap7/lef'
macros = ['fakeram_256x64', 'fakeram7_128x64', 'fakeram7_64x28', 'fakeregfile_64x64', 'fakeregfile_32x46']
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = [lef_dir + '/asap7_tech_1x_201209.lef'] \
    + sorted(glob.glob(lef_dir + '/asap7sc7p5t_28_*_1x_220121a.lef')) \
    + [lef_dir + '/' + name + '.lef' for name in macros]

# PICTURE
view = pya.LayoutView()
view.load_layout(os.environ['LAYOUT_DEF'], options, True)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ['LAYOUT_PNG'], 800, 730)
