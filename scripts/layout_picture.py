# Layout picture of a streamed design
#
# Run with KLayout in batch mode:
#   klayout -zz -r scripts/layout_picture.py -rd gds=GDS -rd out=PNG [-rd width=1600]
# The picture is drawn with the platform's layer colours, every level of the
# hierarchy shown, and written as a PNG.

import os
import sys

import pya

gds = globals().get("gds")
out = globals().get("out")
width = int(globals().get("width", "1600"))
if not gds or not out:
    print("layout_picture: FAIL, give -rd gds=FILE and -rd out=FILE")
    sys.exit(1)
if not os.path.isfile(gds):
    print(f"layout_picture: FAIL, cannot read {gds}")
    sys.exit(1)

# Load the layout with the platform's colours
view = pya.LayoutView()
view.load_layout(gds, False)
properties = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyp")
view.load_layer_props(properties)
view.max_hier()
view.zoom_fit()

# Show the routing layers only
# The M8 and M9 mesh and the cell outlines cover the whole die and hide the
# signal wires, so only M1 to M7 and their vias are drawn.
shown = {19, 20, 21, 25, 30, 34, 40, 44, 50, 54, 60, 64, 70}
layer = view.begin_layers()
while not layer.at_end():
    properties_node = layer.current()
    properties_node.visible = properties_node.source_layer in shown and properties_node.source_datatype == 0
    view.set_layer_properties(layer, properties_node)
    layer.next()

# Write the picture
view.save_image(out, width, width)
print(f"layout_picture: wrote {out} from {gds}")
