import os

import klayout.db as db
import klayout.lay as lay

# placed DEF to a picture: cell outlines, macros, keep-outs and port pins
def_file = os.environ["IMAGE_DEF"]
image_file = os.environ["IMAGE_FILE"]
lef_files = [os.environ["TECH_LEF"], *os.environ["SC_LEF"].split(), *os.environ["ADDITIONAL_LEFS"].split()]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# macro outlines on a layer of their own, so they can be filled
macro_layer = layout.layer(db.LayerInfo(100, 0, "MACRO"))
for instance in top.each_inst():
    if layout.cell(instance.cell_index).name.startswith("fakeregfile"):
        top.shapes(macro_layer).insert(instance.bbox())

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = top.name

styles = {
    "OUTLINE": ("#8fa8c8", 1),
    "MACRO": ("#c05050", 0),
    "PLACEMENT_BLK": ("#e0b040", 1),
    "M4.PIN": ("#208020", 0),
    "M5.PIN": ("#208020", 0),
}
for info in (layout.get_info(layer) for layer in layout.layer_indexes()):
    if info.name not in styles:
        continue
    colour, pattern = styles[info.name]
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
    properties.frame_color = int(colour[1:], 16)
    properties.fill_color = int(colour[1:], 16)
    properties.dither_pattern = pattern
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
box = top.dbbox()
width = 2000
view.save_image(image_file, width, int(width * box.height() / box.width()))
print(f"wrote {image_file}")
