import os
import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
lefs = [platform + "/lef/asap7_tech_1x_201209.lef"]
lefs += [platform + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % flavour for flavour in ("L", "R", "SL")]
lefs += [platform + "/lef/%s.lef" % macro for macro in ("fakeram_256x128", "fakeregfile_64x64")]

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
options.lefdef_config = config

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("ghost-cells-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(source, options, True)
layout = view.cellview(0).layout()

# cell outlines, macro obstructions and the upper metals only
styles = {
    "OUTLINE": (0x707070, 1),
    "PLACEMENT_BLK": (0xff4040, 9),
    "M4": (0x3070ff, 0),
    "M6": (0xffa030, 1),
}
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name not in styles:
        continue
    color, pattern = styles[info.name]
    node = pya.LayerPropertiesNode()
    node.source = "%d/%d@1" % (info.layer, info.datatype)
    node.frame_color = color
    node.fill_color = color
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
view.save_image(image, 800, 800)
