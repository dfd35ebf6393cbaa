# Run as: klayout -zz -r scripts/layout_image.py -rd def=DEF -rd lefs="LEF ..." -rd out=PNG
# Optional: -rd width=PIXELS -rd height=PIXELS -rd layers="M5 M6 ..." -rd window="X0 Y0 X1 Y1" (um)
import klayout.db as db
import klayout.lay as lay

names = dict(globals())
def_file = names["def"]
lef_files = names["lefs"].split()
out_file = names["out"]
width = int(names.get("width") or 1200)
height = int(names.get("height") or 800)
shown = (names.get("layers") or "M3 M4 M5 M6").split()
window = [float(value) for value in (names.get("window") or "").split()]

# LAYOUT
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = not window
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_labels = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()
view.add_missing_layers()

# LAYERS
# The SRAMs' obstructions fill M4 over each macro, so they show as solid
# blocks. Signal metal is drawn in light stipples under the M5 and M6 straps.
colors = {"M3": 0x9bbb59, "M4": 0xf0b070, "M5": 0xc0504d, "M6": 0x5b4a9e, "M7": 0x31a2b8,
          "M8": 0xf2c80f, "M9": 0x7f7f7f, "V6": 0x000000, "V7": 0x000000, "V8": 0x000000}
dither = {"M3": 9, "M4": 5, "M5": 0, "M6": 0, "M7": 0, "M8": 9, "M9": 5, "V6": 0, "V7": 0, "V8": 0}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source.split()[0].split("/")[0]
    properties.visible = name in shown
    if name in colors:
        properties.fill_color = colors[name]
        properties.frame_color = colors[name]
        properties.dither_pattern = dither[name]
    view.set_layer_properties(layer, properties)
    layer.next()

if window:
    view.zoom_box(db.DBox(*window))
else:
    view.zoom_fit()
view.save_image(out_file, width, height)
print(f"layout_image: wrote {out_file} ({width} x {height})")
