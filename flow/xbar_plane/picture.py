"""Picture of the placed top from the rectangles that picture.tcl lists."""

import os
import sys

import klayout.db as db
import klayout.lay as lay

sketch_file, picture = sys.argv[1], sys.argv[2]

# Colour of each kind, in drawing order
styles = {
    "partition": "#c9d6e3",
    "strap": "#f3e2cc",
    "decap": "#82b366",
    "cell": "#303030",
    "buffer": "#c0392b",
    "spare": "#7d3c98",
    "die": "#1f4e79",
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("xbar_plane")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(styles, start=1)}

with open(sketch_file) as sketch:
    for line in sketch:
        kind, *values = line.split()
        values = [float(value) for value in values]
        if kind == "die":
            points = [db.DPoint(values[i], values[i + 1]) for i in range(0, len(values) - 2, 2)]
            top.shapes(layers[kind]).insert(db.DPath(points, 0.6))
        else:
            top.shapes(layers[kind]).insert(db.DBox(*values))

gds = os.path.splitext(picture)[0] + ".gds"
layout.write(gds)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds, True)
os.remove(gds)

entry = view.begin_layers()
while not entry.at_end():
    properties = entry.current().dup()
    color = int(list(styles.values())[properties.source_layer - 1][1:], 16)
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    view.set_layer_properties(entry, properties)
    entry.next()

view.max_hier()
view.zoom_fit()
box = top.dbbox()
view.save_image(picture, 1200, round(1200 * box.height() / box.width()))
