import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, image = sys.argv[1], sys.argv[2]
width = int(os.environ.get("WIDTH", "1200"))
mark = os.environ.get("MARK_SPARES", "") == "1"
highlight = os.environ.get("HIGHLIGHT_NETS", "")

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["LEFS"].split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.instance_property_name = "name"
if highlight:
    options.lefdef_config.net_property_name = "net"

view = lay.LayoutView()
index = view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# spare islands as red frames, each around its cells' extent
if mark:
    layout = view.cellview(index).layout()
    top = view.cellview(index).cell
    islands = {}
    for instance in top.each_inst():
        name = instance.property("name")
        match = re.match(r"spare_(\d+)_", str(name)) if name is not None else None
        if match:
            number = int(match.group(1))
            islands[number] = islands.get(number, db.DBox()) + instance.dbbox()
    if not islands:
        sys.exit(f"no spare cells in {def_file}")
    marker = layout.layer(db.LayerInfo(1000, 0, "spares"))
    margin = float(os.environ.get("MARK_MARGIN", "1.5"))
    for box in islands.values():
        top.shapes(marker).insert(box.enlarged(margin, margin))
    view.add_missing_layers()
    for node in view.each_layer():
        if node.source_layer == 1000:
            node.frame_color = 0xE00000
            node.fill_color = 0xE00000
            node.dither_pattern = 1
            node.width = 3
    print(f"marked {len(islands)} spare islands")

# the named nets' wires in blue, and the picture framed around them
window = None
if highlight:
    wanted = {line.strip() for line in open(highlight) if line.strip()}
    layout = view.cellview(index).layout()
    top = view.cellview(index).cell
    marker = layout.layer(db.LayerInfo(1001, 0, "nets"))
    found = set()
    window = db.DBox()
    for layer in layout.layer_indexes():
        if layer == marker:
            continue
        for shape in top.shapes(layer).each():
            net = shape.property("net")
            if net is not None and str(net) in wanted:
                found.add(str(net))
                top.shapes(marker).insert(shape)
                window += shape.dbbox()
    if not found:
        sys.exit(f"none of the nets of {highlight} has wires in {def_file}")
    view.add_missing_layers()
    for node in view.each_layer():
        if node.source_layer == 1001:
            node.frame_color = 0x0030E0
            node.fill_color = 0x0030E0
            node.dither_pattern = 0
            node.width = 2
    window = window.enlarged(float(os.environ.get("WINDOW_MARGIN", "8")), float(os.environ.get("WINDOW_MARGIN", "8")))
    print(f"highlighted {len(found)} of {len(wanted)} nets")

view.zoom_fit()
box = window if window is not None else view.cellview(index).cell.dbbox()
height = max(1, int(width * box.height() / box.width()))
view.zoom_box(box)
view.save_image(image, width, height)
print(f"wrote {image} {width}x{height}")
