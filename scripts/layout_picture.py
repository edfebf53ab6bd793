# Renders the rectangles of scripts/layout_picture.tcl to a PNG.
# klayout -z -r scripts/layout_picture.py -rd infile=RECTS -rd outfile=PNG
import klayout.db as db
import klayout.lay as lay

# LAYERS
style = {
    "die": ("#000000", 1, 0),
    "core": ("#808080", 1, 1),
    "cell": ("#7fa7e0", 0, 2),
    "tap": ("#c0c0c0", 0, 3),
    "flop": ("#2050b0", 0, 4),
    "macro": ("#c03030", 0, 5),
    "soft": ("#f0b000", 2, 6),
    "hard": ("#804000", 2, 7),
    "pin": ("#00a000", 0, 8),
    "supply_M7": ("#a050c0", 0, 9),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("top")
layers = {kind: layout.layer(number, 0) for kind, (_, _, number) in style.items()}

# SHAPES
with open(infile) as rects:
    for line in rects:
        fields = line.split()
        if fields and fields[0] in layers:
            top.shapes(layers[fields[0]]).insert(db.Box(*map(int, fields[1:5])))

# VIEW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
for kind, (color, pattern, number) in sorted(style.items(), key=lambda item: item[1][2]):
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0"
    node.fill_color = int(color[1:], 16)
    node.frame_color = int(color[1:], 16)
    node.dither_pattern = {0: 0, 1: 1, 2: 5}[pattern]
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
view.save_image(outfile, 1200, 820)
