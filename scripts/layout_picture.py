import pya

technology = pya.Technology()
technology.load(layer_map)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# macros, cell outlines and the upper straps only, so the picture stays readable when small
shown = ("M4", "M8", "M9", "OUTLINE", "PR_BNDRY", "prBoundary")
for layer in view.each_layer():
    layer.visible = any(name in layer.name or name in layer.source for name in shown)

view.zoom_fit()
view.save_image(out, int(width), int(height))
print("picture: wrote %s" % out)
