# Renders a placed or routed DEF to a PNG with KLayout, reading the kit's
# LEF views. Usage:
#   klayout -zz -r scripts/layout_image.py -rd def=X.def -rd png=Y.png \
#     -rd lefs="a.lef b.lef" [-rd width=1200]
import pya

lefs = lefs.split()
width = int(globals().get("width", "1200"))

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
if "lyp" in globals():
    view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# Aspect of the die sets the picture's height
box = view.active_cellview().cell.dbbox()
height = max(200, int(width * box.height() / box.width()))
view.save_image(png, width, height)
