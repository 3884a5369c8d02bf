import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 4:
    sys.exit("usage: clock_picture.py DUMP PNG WIDTH")
dump_file, png_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

# DUMP
# Lengths are in microns. Each tree line holds its own position and its
# parent's.
core = None
macros = []
trunk = []
hub = None
buffers = []
sinks = []
with open(dump_file) as dump:
    for line in dump:
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind == "core":
            core = db.DBox(*map(float, fields[1:5]))
        elif kind == "macro":
            macros.append(db.DBox(*map(float, fields[2:6])))
        elif kind == "trunk":
            trunk.append(tuple(map(float, fields[1:5])))
        elif kind == "hub":
            hub = (float(fields[1]), float(fields[2]), fields[3])
        elif kind == "buffer":
            buffers.append((int(fields[1]),) + tuple(map(float, fields[2:6])))
        elif kind == "sink":
            sinks.append((int(fields[1]),) + tuple(map(float, fields[2:6])))
if core is None or hub is None or not buffers or not sinks:
    sys.exit("clock_picture: %s holds no core, hub or tree" % dump_file)

levels = sorted({entry[0] for entry in buffers + sinks})
depth = levels[-1]

# LEVEL COLOURS
# Blue at the root through green and orange to red at the deepest level,
# interpolated between a few anchors so that no level is a pale yellow.
anchors = [(0x1f, 0x3f, 0xbf), (0x1f, 0x9f, 0x9f), (0x3f, 0x9f, 0x1f), (0xdf, 0x8f, 0x00), (0xdf, 0x1f, 0x1f), (0x8f, 0x1f, 0x8f)]


def level_colour(level):
    position = (level - 1) / max(depth - 1, 1) * (len(anchors) - 1)
    index = min(int(position), len(anchors) - 2)
    share = position - index
    red, green, blue = (round(low + (high - low) * share) for low, high in zip(anchors[index], anchors[index + 1]))
    return (red << 16) | (green << 8) | blue


# LAYOUT
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("clock_tree")
layers = []


def add_layer(colour, line_width=1, solid=False):
    index = layout.layer(len(layers) + 1, 0)
    layers.append((index, colour, line_width, solid))
    return top.shapes(index)


def dot(shapes, x, y, size):
    shapes.insert(db.DBox(x - size / 2, y - size / 2, x + size / 2, y + size / 2))


generator = db.TextGenerator.default_generator()


# The generator's capitals stand 0.7 of its size, so the size is scaled
# to give the height asked for.
def text(shapes, string, x, y, height):
    region = generator.text(string, layout.dbu, height / 0.7)
    shapes.insert(region.moved(round(x / layout.dbu), round(y / layout.dbu)))


# OUTLINES
outline_shapes = add_layer(0x000000, 2)
outline_shapes.insert(core)
macro_shapes = add_layer(0x808080, 2)
for box in macros:
    macro_shapes.insert(box)

# TREE
edge_shapes = {level: add_layer(level_colour(level), 2) for level in levels}
for level, x, y, parent_x, parent_y in buffers:
    edge_shapes[level].insert(db.DEdge(parent_x, parent_y, x, y))

sink_edge_shapes = {level: add_layer(level_colour(level), 1) for level in levels}
sink_shapes = {level: add_layer(level_colour(level), 1, True) for level in levels}
for level, x, y, parent_x, parent_y in sinks:
    sink_edge_shapes[level].insert(db.DEdge(parent_x, parent_y, x, y))
    dot(sink_shapes[level], x, y, 7.0)

# TRUNK AND HUB
trunk_shapes = add_layer(0x000000, 3)
for x, y, parent_x, parent_y in trunk:
    trunk_shapes.insert(db.DEdge(parent_x, parent_y, x, y))
hub_shapes = add_layer(0x000000, 1, True)
dot(hub_shapes, hub[0], hub[1], 30.0)

# LEGEND
# The title goes above the core, and one column per level below it with
# the level's colour and its counts of buffers and sinks.
label_shapes = add_layer(0x000000, 1, True)
text_height = 26.0
line_pitch = 1.5 * text_height
text(label_shapes, "hub", hub[0] + 30.0, hub[1] - text_height / 2, text_height)
text(label_shapes, "clk tree from hub %s at %.0f %.0f um: %d buffers in %d levels, %d sinks"
     % (hub[2], hub[0], hub[1], len(buffers), depth, len(sinks)),
     core.left, core.top + 0.8 * text_height, text_height)

column = core.width() / max(len(levels), 8)
swatch_top = core.bottom - line_pitch
for number, level in enumerate(levels):
    left = core.left + number * column
    swatch = add_layer(level_colour(level), 1, True)
    swatch.insert(db.DBox(left, swatch_top - 0.6 * text_height, left + 0.8 * column, swatch_top))
    buffer_count = sum(1 for entry in buffers if entry[0] == level)
    sink_count = sum(1 for entry in sinks if entry[0] == level)
    lines = ["level %d" % level,
             "%d buffer%s" % (buffer_count, "" if buffer_count == 1 else "s"),
             "%d sink%s" % (sink_count, "" if sink_count == 1 else "s")]
    for row, string in enumerate(lines):
        text(label_shapes, string, left, swatch_top - 0.6 * text_height - (row + 1) * line_pitch, text_height)

# RENDER
# Oversampling smooths the lines, and a resolution of its inverse keeps
# their widths in output pixels.
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for index, colour, line_width, solid in layers:
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = index
    properties.source_cellview = 0
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = 0 if solid else 1
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

margin = 2.0 * text_height
frame = top.dbbox().enlarged(margin, margin)
height = round(width * frame.height() / frame.width())
oversampling = 3
view.save_image_with_options(png_file, width, height, 0, oversampling, 1.0 / oversampling, frame, False)
print("clock_picture: wrote %s, %d by %d pixels" % (png_file, width, height))
