import os
import pya

# READ
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = os.environ["PICTURE_LEFS"].split()
config.read_lef_with_def = False
config.macro_resolution_mode = 1
options.lefdef_config = config
design = pya.Layout()
design.read(os.environ["PICTURE_DEF"], options)
top = design.top_cell()

# OUTLINES
# Each instance, taps and supply vias aside, becomes a filled box of its
# kind, and each pin a mark on the die edge, in a fresh layout that draws at
# any size.
picture = pya.Layout()
picture.dbu = design.dbu
canvas = picture.create_cell("picture")
kinds = {name: picture.layer(index, 0) for index, name in enumerate(["die", "cell", "macro", "pin"])}
canvas.shapes(kinds["die"]).insert(top.bbox())
macros = os.environ.get("PICTURE_MACROS", "fakeram trn_channel").split()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("TAPCELL") or name.startswith("VIA"):
        continue
    kind = "macro" if any(name.startswith(prefix) for prefix in macros) else "cell"
    canvas.shapes(kinds[kind]).insert(instance.bbox())
for index in design.layer_indexes():
    if design.get_info(index).name.endswith(".PIN"):
        for shape in top.shapes(index).each():
            if shape.bbox().width() < 1000 and shape.bbox().height() < 1000:
                canvas.shapes(kinds["pin"]).insert(shape.bbox().enlarged(150, 150))

# DRAW
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(picture, True)
view.select_cell(canvas.cell_index(), index)
colours = {"die": 0x303030, "cell": 0x6a9fd8, "macro": 0xd9822b, "pin": 0xc0202d}
for name, layer in kinds.items():
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (list(kinds).index(name), index + 1)
    properties.fill_color = colours[name]
    properties.frame_color = colours[name]
    properties.dither_pattern = 1 if name == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
box = top.dbbox()
width = int(os.environ.get("PICTURE_WIDTH", "1200"))
height = int(width * box.height() / box.width())
view.zoom_box(box.enlarged(box.width() * 0.01, box.width() * 0.01))
view.save_image(os.environ["PICTURE_PNG"], width, height)
