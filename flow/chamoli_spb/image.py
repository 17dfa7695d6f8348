import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.load_layer_props(layer_properties)

# The TopMetal2 straps cover the whole die and would hide the floorplan.
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    if "TopMetal2" in properties.name or "TopVia2" in properties.name:
        properties.visible = False
        view.set_layer_properties(layers, properties)
    layers.next()

view.max_hier()
view.zoom_fit()
view.save_image(png, 900, 680)
