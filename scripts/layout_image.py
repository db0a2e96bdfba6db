import pya

lefs = [path for path in lef_files.split() if path]
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE (235/0)"

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.load_layer_props(layer_file)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.save_image_with_options(image_file, 2000, 1000, 0, 0, 0, pya.DBox(), False)
print(f"Layout image {image_file} from {def_file}")
