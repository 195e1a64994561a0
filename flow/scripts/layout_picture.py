# Layout picture

# Run with: klayout -zz -r layout_picture.py -rd def_file=FILE -rd png=FILE -rd lefs="A B C"
import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE (1000/0)"
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.produce_via_geometry = True

# load the placed design
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"layout_picture: {top.name}, {top.dbbox().width():.1f} x {top.dbbox().height():.1f} um")

# draw cell outlines, macros and the top straps
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(def_file, options, True)
view.max_hier()
for layer in layout.layer_infos():
    props = pya.LayerPropertiesNode()
    props.source = f"{layer.layer}/{layer.datatype}@1"
    name = layer.name or ""
    if layer.layer == 1000:
        props.fill_color = 0x5b8bd0
        props.frame_color = 0x2a4f8a
        props.dither_pattern = 0
    elif name.startswith("M8") or name.startswith("M9"):
        props.fill_color = 0xd08b5b
        props.frame_color = 0xd08b5b
        props.dither_pattern = 1
        props.transparent = True
    else:
        props.visible = False
    view.insert_layer(view.end_layers(), props)
view.zoom_fit()
view.save_image(png, 500, int(500 * top.dbbox().height() / top.dbbox().width()))
print(f"layout_picture: wrote {png}")
