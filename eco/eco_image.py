import argparse
import json
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from check_targets import footprint, read_def, read_lef  # noqa: E402

# COLOURS
# Release cells stay dark, and the ECO's cells are drawn larger than they are, so that a cell of a
# few tracks still shows at the size of a README picture.
LAYERS = [
    ("release", "#3a3a3a"),
    ("memories", "#b0b0b0"),
    ("dead", "#f58231"),
    ("added", "#e6194b"),
    ("flops", "#ffe119"),
    ("labels", "#000000"),
    ("outline", "#ffffff"),
]
MARK_UM = 1.2


def main():
    parser = argparse.ArgumentParser(description="Draw where an ECO put its cells on the routed layout.")
    parser.add_argument("--release-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--change", required=True, help="change file, for the release cells left dead")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    masters, _ = read_lef(args.lef)
    release = read_def(args.release_def)
    design = read_def(args.eco_def)
    with open(args.change) as handle:
        dead = {name.replace("\\", "") for name in json.load(handle)["dead_cells"]}
    layout = db.Layout()
    layout.dbu = 1.0 / design.units
    top = layout.create_cell("eco")
    layers = {name: layout.layer(index + 1, 0) for index, (name, _) in enumerate(LAYERS)}
    mark = round(MARK_UM * design.units)

    # CELLS
    counts = {"added": 0, "flops": 0, "dead": 0}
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
        plain = name.replace("\\", "")
        if name in release.components:
            kind = "dead" if plain in dead else "release"
        else:
            kind = "flops" if master.name.startswith("SDF") else "added"
        if kind != "release":
            counts[kind] += 1
            box = box.enlarged(mark, mark)
        top.shapes(layers[kind]).insert(box)
    top.shapes(layers["outline"]).insert(db.Box(*design.die))
    print(f"eco_image: {counts['added']} added cells, {counts['flops']} added flops, {counts['dead']} dead release cells")
    if not counts["added"] or not counts["flops"]:
        sys.exit("eco_image: the ECO's DEF holds no added cells or flops")

    # PICTURE
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "1")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", "#000000")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("eco").cell_index(), index)
    for name, colour in LAYERS:
        info = layout.get_info(layers[name])
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 1 if name == "outline" else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    die = design.die
    height = round(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.output, args.width, height)


if __name__ == "__main__":
    main()
