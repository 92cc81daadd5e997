# Layout picture of a stage's DEF, drawn by KLayout in batch mode
# klayout -b -r flow/layout_image.py -rd def_file=DEF -rd image=PNG -rd lefs="LEF ..."
import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE (1/0)"
lefdef.produce_placement_blockages = True
lefdef.placement_blockage_layer = "PLACEMENT_BLK (2/0)"
lefdef.produce_regions = False
lefdef.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# Only cell and macro outlines, the macros' M4 obstructions, the keep-out,
# the M9 supply straps and the pins are drawn, so the picture stays readable.
shown = ("OUTLINE", "PLACEMENT_BLK", "M4.BLK", "M9 ", "M4.PIN", "M5.PIN")
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    properties.visible = properties.source.startswith(shown)
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(image, 1200, 1640)
