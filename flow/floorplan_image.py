import argparse
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_targets import read_def, read_lef  # noqa: E402
from layout_picture import draw_memory, new_layout, placed_cells, save_picture  # noqa: E402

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
    names = [unit[0] for unit in UNITS] + ["logic", "other", "memories", "labels", "pins", "outline"]
    layout, top, layers = new_layout(design, "floorplan", names)

    # CELLS AND MEMORIES
    for name, master, box in placed_cells(design, masters):
        if master.cell_class.startswith("BLOCK"):
            draw_memory(top, layers, name, box, design.units)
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
    colours = {unit: colour for unit, _, colour in UNITS}
    colours.update({"logic": LOGIC, "other": OTHER, "memories": MEMORY, "labels": LABEL, "pins": PIN,
                    "outline": "#ffffff"})
    save_picture(layout, top, layers, colours, design.die, args.width, args.output)


if __name__ == "__main__":
    main()
