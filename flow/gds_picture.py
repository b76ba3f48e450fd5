# Layout picture from a GDS

import os

import klayout.lay as lay

# Draw every level of the hierarchy in the kit's layer colours
view = lay.LayoutView()
view.load_layout(os.environ["GDS"], True)
view.load_layer_props(os.environ["LYP"])
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE"], int(os.environ["WIDTH"]), int(os.environ["HEIGHT"]))
print(f"picture: {os.environ['PICTURE']} from {os.environ['GDS']}")
