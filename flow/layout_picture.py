# ==============================================================================
# layout_picture.py  Small PNG of a placed or routed block
# ==============================================================================

# Run as: klayout -zz -r flow/layout_picture.py -rd def_file=BLOCK.def -rd png_file=OUT.png
#         -rd lef_files="TECH.lef CELLS.lef MACRO.lef ..."
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png_file, 900, 600)
