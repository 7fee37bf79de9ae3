# Layout picture of the placed top, drawn headless by KLayout from the DEF
import os
import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
# KLayout reads relative LEF paths from the DEF's folder.
views = os.path.abspath(os.environ["VIEWS"])
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [platform + "asap7_tech_1x_201209.lef"] + \
    [platform + "asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("L", "R", "SL")] + \
    [views + "/rce_bank.lef", views + "/rce_sweep.lef"]
config.macro_resolution_mode = 1
options.lefdef_config = config

view = pya.LayoutView()
view.load_layout(os.environ["STAGE_INPUT"], options, True)
view.max_hier()

# Cell outlines in white, the partitions filled by their M6 obstruction and
# the top's pins in red; the power grid would hide the rest.
shown = {"OUTLINE": 0xffffff, "M6.OBS": 0x404868,
         "M4.PIN": 0xff4040, "M5.PIN": 0xff4040, "M7.PIN": 0xff4040}
# The routed picture shows the top's signal wires on M3 (vertical, green)
# and M4 (horizontal, amber), where its supply has only via stacks, in place
# of the cell outlines, which would cover them.
if "routed" in os.path.basename(os.environ["STAGE_OUTPUT"]):
    del shown["OUTLINE"]
    shown.update({"M3": 0x30a050, "M4": 0xd0a030})
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source.split(" ")[0]
    properties.visible = name in shown
    if name in shown:
        properties.fill_color = shown[name]
        properties.frame_color = shown[name]
        properties.dither_pattern = 1 if name == "OUTLINE" else 0
    view.set_layer_properties(layer, properties)
    layer.next()
view.set_config("background-color", "#000000")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(os.environ["STAGE_OUTPUT"], 700, 400)
