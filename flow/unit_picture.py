import argparse
import collections

import klayout.db as db
import klayout.lay as lay

# COLOUR CLASSES
classes = [
    ("array", ["u_array"], "#4e79a7"),
    ("seeds and cost", ["u_seed", "u_cost"], "#f28e2b"),
    ("result", ["u_result"], "#e15759"),
    ("scheduler and fetch", ["u_scheduler", "u_fetch"], "#76b7b2"),
    ("projection", ["u_projection"], "#59a14f"),
    ("registers and configuration", ["u_regs", "u_config"], "#edc948"),
    ("block and window control", ["u_block", "u_window"], "#b07aa1"),
    ("other (resets, clock, taps)", [], "#b4b4b4"),
    ("spare cells and their ties", ["spare"], "#ff00ff"),
]
other_class = 7
macro_colour = "#202020"
pin_colour = "#000000"
pin_length = 3.0         # um, drawn outward from the die edge
pin_thickness = 0.3      # um, so that single pins still show at this scale
spare_margin = 1.0       # um around each spare cell, so that the islands show


def read_shapes(path):
    die = None
    cells, macros, pins = [], [], []
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            box = tuple(float(value) for value in fields[-4:])
            if fields[0] == "die":
                die = box
            elif fields[0] == "cell":
                cells.append((fields[1], box))
            elif fields[0] == "macro":
                macros.append((fields[1], box))
            elif fields[0] == "pin":
                pins.append(box)
    return die, cells, macros, pins


def pin_marker(box, die):
    left, bottom, right, top = box
    middle_x = (left + right) / 2
    middle_y = (bottom + top) / 2
    half = pin_thickness / 2
    edges = {
        "west": (left - die[0], (die[0] - pin_length, middle_y - half, die[0], middle_y + half)),
        "east": (die[2] - right, (die[2], middle_y - half, die[2] + pin_length, middle_y + half)),
        "south": (bottom - die[1], (middle_x - half, die[1] - pin_length, middle_x + half, die[1])),
        "north": (die[3] - top, (middle_x - half, die[3], middle_x + half, die[3] + pin_length)),
    }
    side = min(edges, key=lambda name: edges[name][0])
    return side, edges[side][1]


def main():
    parser = argparse.ArgumentParser(description="Draw the placed cells of a layout coloured by unit.")
    parser.add_argument("--shapes", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--size", type=int, default=800, help="pixels on the long side")
    args = parser.parse_args()

    die, cells, macros, pins = read_shapes(args.shapes)
    class_of = {unit: index for index, (_, units, _) in enumerate(classes) for unit in units}

    # LAYOUT
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    class_layers = [layout.layer(index + 1, 0) for index in range(len(classes))]
    macro_layer = layout.layer(20, 0)
    pin_layer = layout.layer(21, 0)
    die_layer = layout.layer(22, 0)
    text_layer = layout.layer(23, 0)

    def add(layer, box):
        top.shapes(layer).insert(db.DBox(*box))

    counts = collections.Counter()
    areas = collections.Counter()
    for unit, box in cells:
        index = class_of.get(unit, other_class)
        if unit == "spare":
            add(class_layers[index], (box[0] - spare_margin, box[1] - spare_margin,
                                      box[2] + spare_margin, box[3] + spare_margin))
        else:
            add(class_layers[index], box)
        counts[index] += 1
        areas[index] += (box[2] - box[0]) * (box[3] - box[1])
    for _, box in macros:
        add(macro_layer, box)
    sides = collections.Counter()
    for box in pins:
        side, marker = pin_marker(box, die)
        add(pin_layer, marker)
        sides[side] += 1
    add(die_layer, die)

    # LEGEND
    legend_x = die[2] + 10.0
    row_pitch = 9.0
    swatch = 5.0
    row_y = die[3] - swatch
    entries = [(class_layers[index], name) for index, (name, _, _) in enumerate(classes)]
    entries += [(macro_layer, "macro"), (pin_layer, "pin")]
    for layer, name in entries:
        add(layer, (legend_x, row_y, legend_x + swatch, row_y + swatch))
        text = db.DText(name, db.DTrans(db.DVector(legend_x + swatch + 2.0, row_y + swatch / 2)))
        text.halign = db.HAlign.HAlignLeft
        text.valign = db.VAlign.VAlignCenter
        top.shapes(text_layer).insert(text)
        row_y -= row_pitch

    # VIEW
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.set_config("default-font-size", "0")
    view.set_config("drop-small-cells", "false")
    view.show_layout(layout, False)
    view.clear_layers()

    # Dither pattern 0 is a solid fill and 1 is hollow.
    def show(layer, fill, frame, width=0):
        node = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = int(fill[1:], 16) if fill else 0
        node.frame_color = int(frame[1:], 16)
        node.dither_pattern = 0 if fill else 1
        node.width = width
        view.insert_layer(view.end_layers(), node)

    for layer, (_, _, colour) in zip(class_layers, classes):
        show(layer, colour, colour)
    show(macro_layer, "#f2f2f2", macro_colour, width=2)
    show(die_layer, None, "#808080", width=1)
    show(pin_layer, pin_colour, pin_colour)
    show(text_layer, None, "#000000")

    # The default font keeps its size in pixels at any scale, so this width
    # suits a picture of about 800 pixels and must grow for a smaller one.
    legend_width = 90.0
    margin = 6.0
    window = db.DBox(die[0] - margin, die[1] - margin, die[2] + legend_width + margin, die[3] + margin)
    scale = args.size / max(window.width(), window.height())
    width = round(window.width() * scale)
    height = round(window.height() * scale)
    view.max_hier()
    view.save_image_with_options(args.out, width, height, 0, 3, 0, window, False)

    # TABLE
    total = sum(counts.values())
    print(f"{'class':28} {'units':24} {'colour':8} {'cells':>7} {'area um2':>9}")
    for index, (name, units, colour) in enumerate(classes):
        members = " ".join(units) if units else "the rest"
        print(f"{name:28} {members:24} {colour:8} {counts[index]:7d} {areas[index]:9.1f}")
    print(f"{'total':28} {'':24} {'':8} {total:7d} {sum(areas.values()):9.1f}")
    print(f"macros {len(macros)}, pins {' '.join(f'{side} {count}' for side, count in sorted(sides.items()))}")
    print(f"picture: {args.out} ({width} x {height})")


if __name__ == "__main__":
    main()
