import os
import pya

platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
lefs = [platform + "/lef/sg13g2_tech.lef", platform + "/lef/sg13g2_stdcell.lef"] + os.environ.get("IMAGE_LEFS", "").split()

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1
view = pya.LayoutView()
view.load_layout(os.environ["IMAGE_DEF"], options, True)
view.clear_layers()

# LAYERS: name, frame colour, fill colour, dither pattern
styles = [
    ("OUTLINE", 0x4a8c3f, 0x9fd39a, 1),
    ("Metal4.OBS", 0x606060, 0xb0b0b0, 0),
    ("PLACEMENT_BLK", 0xa03030, 0xa03030, 1),
    ("Metal5", 0x2050c0, 0x2050c0, 1),
    ("TopMetal1", 0xd08020, 0xd08020, 9),
]
layout = view.active_cellview().layout()
for name, frame, fill, pattern in styles:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name != name:
            continue
        props = pya.LayerPropertiesNode()
        props.source = "%d/%d@1" % (info.layer, info.datatype)
        props.frame_color = frame
        props.fill_color = fill
        props.dither_pattern = pattern
        view.insert_layer(view.end_layers(), props)

view.max_hier()
view.zoom_fit()
view.save_image(os.environ["IMAGE_PNG"], 600, 400)
