import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_targets import footprint, read_def, read_lef  # noqa: E402

# UNITS
# Colours follow the data flow from west to east. The flat netlist keeps unit names on registers
# only, so logic and repair cells are dark grey and registers of no unit listed here are grey.
UNITS = [
    ("input stage", r"u_input\.", "#e6194b"),
    ("forward transforms", r"u_frontend\.u_fwd", "#f58231"),
    ("quantizer lanes", r"u_frontend\..*u_lane\.", "#ffe119"),
    ("inverse transforms, reconstruction", r"u_frontend\.u_(inv|recon)", "#3cb44b"),
    ("rate estimators", r"u_rate[48]\.", "#42d4f4"),
    ("decision, output", r"u_(decide|output)\.", "#4363d8"),
    ("context port", r"u_ctx_port\.", "#f032e6"),
    ("register port", r"u_regs\.", "#ffffff"),
]
OTHER = "#909090"
LOGIC = "#3a3a3a"
MEMORY = "#b0b0b0"
LABEL = "#000000"
PIN = "#ffff00"


def main():
    parser = argparse.ArgumentParser(description="Draw the placed floorplan with one colour a unit.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    masters, _ = read_lef(args.lef)
    design = read_def(args.def_path)
    layout = db.Layout()
    layout.dbu = 1.0 / design.units
    top = layout.create_cell("floorplan")
    layers = {}
    for index, name in enumerate([unit[0] for unit in UNITS] + ["logic", "other", "memories", "labels", "pins", "outline"]):
        layers[name] = layout.layer(index + 1, 0)

    # CELLS AND MEMORIES
    for name, component in design.components.items():
        master = masters.get(component["master"])
        if master is None or component["location"] is None:
            continue
        if master.name.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        box = db.Box(*footprint(component, master, design.units))
        if master.cell_class.startswith("BLOCK"):
            top.shapes(layers["memories"]).insert(box)
            label = name.split(".")[0].removeprefix("u_").removesuffix("_ram")
            rotation = db.Trans.R90 if box.height() > box.width() else db.Trans.R0
            text = db.Text(label, db.Trans(rotation, box.center()), round(4 * design.units), -1)
            text.halign = db.HAlign.HAlignCenter
            text.valign = db.VAlign.VAlignCenter
            top.shapes(layers["labels"]).insert(text)
            continue
        layer = layers["logic"]
        if master.name.startswith(("SDF", "DFF")):
            layer = layers["other"]
        for unit, pattern, _ in UNITS:
            if re.match(pattern, name):
                layer = layers[unit]
                break
        top.shapes(layer).insert(box)

    # PINS AND OUTLINE
    size = round(1.5 * design.units)
    for pin in design.pins.values():
        if pin["location"] is None or pin["special"]:
            continue
        x, y = pin["location"]
        top.shapes(layers["pins"]).insert(db.Box(x - size, y - size, x + size, y + size))
    top.shapes(layers["outline"]).insert(db.Box(*design.die))

    # PICTURE
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "1")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", LABEL)
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("floorplan").cell_index(), index)
    colours = {unit: colour for unit, _, colour in UNITS}
    colours.update({"logic": LOGIC, "other": OTHER, "memories": MEMORY, "labels": LABEL, "pins": PIN,
                    "outline": "#ffffff"})
    for name, layer_index in layers.items():
        info = layout.get_info(layer_index)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = int(colours[name][1:], 16)
        properties.frame_color = int(colours[name][1:], 16)
        properties.dither_pattern = 1 if name == "outline" else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    die = design.die
    height = round(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.output, args.width, height)


if __name__ == "__main__":
    main()
