# Layout picture of a level from its DEF, in klayout -zz
import os
import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = os.environ["IMAGE_LEFS"].split()

view = lay.LayoutView()
view.load_layout(os.environ["IMAGE_DEF"], options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()

# cell outlines, memory obstructions, straps and pins
styles = [
    ("OUTLINE", 31, 0, 0x4f6d8a, 1),
    ("M4.OBS", 18, 3, 0xc0504d, 2),
    ("M7", 24, 0, 0x8064a2, 1),
    ("M5.PIN", 20, 2, 0x000000, 0),
]
for name, layer, datatype, color, dither in styles:
    node = lay.LayerPropertiesNode()
    node.source = f"{layer}/{datatype}@1"
    node.name = name
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
width = int(os.environ.get("IMAGE_WIDTH", "800"))
box = view.active_cellview().cell.dbbox()
view.save_image(os.environ["IMAGE_PNG"], width, int(width * box.height() / box.width()))
