"""Draws the placed block as a PNG, each unit in its own colour, with KLayout."""
import sys

import klayout.db as db
import klayout.lay as lay

# unit colours, first match wins
UNITS = [
    ("u_mem.u_walker", "#e6a23c"),
    ("u_mem.u_tags", "#d0021b"),
    ("u_mem.u_queue", "#b8336a"),
    ("u_mem.u_fill", "#7b1fa2"),
    ("u_mem", "#f06292"),
    ("u_datapath.u_lanes", "#2e7d32"),
    ("u_datapath.u_accumulators", "#1565c0"),
    ("u_datapath", "#4fc3f7"),
    ("u_index", "#8d6e63"),
    ("u_ring", "#ffb300"),
    ("u_", "#9e9e9e"),
    ("", "#cfd8dc"),
]


def main(boxes_path, png_path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("sgs")
    layers = {}
    for index, (prefix, colour) in enumerate(UNITS):
        layers[prefix] = layout.layer(100 + index, 0)
    die_layer = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    blockage_layer = layout.layer(3, 0)
    pin_layer = layout.layer(4, 0)

    def box(values):
        x0, y0, x1, y1 = (float(v) for v in values)
        return db.DBox(x0, y0, x1, y1)

    with open(boxes_path) as boxes:
        for line in boxes:
            fields = line.split()
            if fields[0] == "die":
                top.shapes(die_layer).insert(box(fields[1:5]))
                continue
            kind, name, coordinates = fields[0], fields[1], fields[2:6]
            if kind == "macro":
                top.shapes(macro_layer).insert(box(coordinates))
            elif kind == "blockage":
                top.shapes(blockage_layer).insert(box(coordinates))
            elif kind == "pin":
                if name in ("VDD", "VSS"):
                    continue
                top.shapes(pin_layer).insert(box(coordinates).enlarged(0.4, 0.4))
            else:
                name = name.replace("\\", "")
                prefix = next(p for p, _ in UNITS if name.startswith(p))
                top.shapes(layers[prefix]).insert(box(coordinates))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(False)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell_name = "sgs"

    def show(layer_index, fill, frame, dither):
        node = lay.LayerPropertiesNode()
        node.source = f"{layer_index}/0@{index + 1}"
        node.fill_color = int(fill[1:], 16)
        node.frame_color = int(frame[1:], 16)
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)

    show(1, "#ffffff", "#000000", 1)
    for (prefix, colour), layer in zip(UNITS, range(100, 100 + len(UNITS))):
        show(layer, colour, colour, 0)
    show(2, "#37474f", "#000000", 0)
    show(3, "#ff0000", "#ff0000", 2)
    show(4, "#000000", "#000000", 0)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_path, 900, 600)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
