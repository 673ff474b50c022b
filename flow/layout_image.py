# Picture of the routed layout from the GDS, top level only (routing and
# macro outlines, cells as boxes)
# $PYTHON_EXE flow/layout_image.py GDS PNG
import sys

import klayout.lay as lay

if len(sys.argv) != 3:
    sys.exit("usage: layout_image.py GDS PNG")

view = lay.LayoutView()
view.load_layout(sys.argv[1], True)
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(sys.argv[2], 1200, 770)
print(f"layout_image: {sys.argv[2]}")
