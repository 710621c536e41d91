import csv
import pya

# LAYOUT
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split(",")
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_path, options, True)
view.max_hier()
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
layout = view.cellview(0).layout()
top = view.cellview(0).cell

# SPARES
# Each spare is drawn over the cell outlines with a 0.6 um frame, so that a group shows at full-die scale.
gates = layout.layer(pya.LayerInfo(1000, 0, "SPARE_GATES"))
flops = layout.layer(pya.LayerInfo(1001, 0, "SPARE_FLOPS"))
dbu = layout.dbu
with open(spare_map) as handle:
    rows = [line for line in handle if not line.startswith("#")]
for row in csv.DictReader(rows):
    master = layout.cell(row["cell"])
    width = master.bbox().width() if master else 0
    left = int(round(float(row["x"]) / dbu))
    bottom = int(round(float(row["y"]) / dbu))
    box = pya.Box(left, bottom, left + width, bottom + int(round(0.27 / dbu))).enlarged(int(0.6 / dbu), int(0.6 / dbu))
    top.shapes(flops if row["cell"].startswith("SDFH") else gates).insert(box)

layers = {info.name: info for info in layout.layer_infos()}


def show(name, colour, dither):
    node = pya.LayerPropertiesNode()
    node.source = "%d/%d@1" % (layers[name].layer, layers[name].datatype)
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = dither
    node.width = 1
    view.insert_layer(view.end_layers(), node)


show("OUTLINE", 0xa0b4cc, 9)
show("SPARE_GATES", 0xd00000, 0)
show("SPARE_FLOPS", 0x008000, 0)
view.zoom_fit()
view.save_image(picture, 1400, 1200)
