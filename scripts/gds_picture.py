# Layout picture of a streamed GDS
#
# klayout -zz -r scripts/gds_picture.py -rd gds=build/flow/6_final.gds -rd out=doc/layout_routed.png

import pya

# Colours of the routing layers shown, by GDS layer and datatype
colours = {(40, 0): 0x30A050, (60, 0): 0xC03030, (70, 0): 0x3060C0}
outline = (235, 0)

view = pya.LayoutView()
view.load_layout(globals()["gds"], True)
view.max_hier()
print(f"picture: read {gds}")

# Show M4, M6 and M7 and the cell outlines
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    key = (node.source_layer, node.source_datatype)
    node.visible = key in colours or key == outline
    if key in colours:
        node.fill_color = colours[key]
        node.frame_color = colours[key]
        node.dither_pattern = 1
    view.set_layer_properties(iterator, node)
    iterator.next()

view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.save_image(out, 900, 760)
print(f"picture: wrote {out}")
