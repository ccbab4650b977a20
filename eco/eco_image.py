import argparse
import json
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from check_targets import read_def, read_lef  # noqa: E402
from layout_picture import draw_memory, new_layout, placed_cells, save_picture  # noqa: E402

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
    layout, top, layers = new_layout(design, "eco", [name for name, _ in LAYERS])
    mark = round(MARK_UM * design.units)

    # CELLS
    counts = {"added": 0, "flops": 0, "dead": 0}
    for name, master, box in placed_cells(design, masters):
        if master.cell_class.startswith("BLOCK"):
            draw_memory(top, layers, name, box, design.units)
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
    save_picture(layout, top, layers, dict(LAYERS), design.die, args.width, args.output)


if __name__ == "__main__":
    main()
