import pya

technology = pya.Technology()
technology.load(layer_map)
options = technology.load_layout_options
# LEF paths are given whole: relative ones count from the DEF's folder, and a missing one only warns
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

# cell abstracts give way to the kit's layouts; generated vias stay
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in gds.split(","):
    layout.read(path)

missing = []
used = set()
for index in top.called_cells():
    cell = layout.cell(index)
    used.add(cell.name)
    if cell.is_empty() and not cell.name.startswith(("fakeram", "VIA")):
        missing.append(cell.name)
if missing:
    raise SystemExit("gds: cells without layout: " + ", ".join(sorted(missing)[:10]))

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top.name).copy_tree(top)
result.write(out)
print("gds: wrote %s, %d cells below the top" % (out, len(used)))
