#!/usr/bin/env python3

import argparse
import re
import sys

from check_targets import PIN_SIDES, layer_number, unescape

SUPPLY_LAYER = "M9"
TOP_BLOCKED_LAYER = "M7"
EDGE_LAYERS = {"west": "IO_PLACER_H", "east": "IO_PLACER_H", "south": "IO_PLACER_V", "north": "IO_PLACER_V"}
COVERAGE = 0.999                 # share of the outline each blocked layer must cover

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


# ABSTRACT
def read_abstract(path):
    macro = {"name": None, "class": "", "size": None, "pins": {}, "obstructions": []}
    pin = None
    in_obstructions = False
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro["name"] = words[1]
            elif macro["name"] is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"use": "SIGNAL", "shapes": []}
                macro["pins"][unescape(words[1])] = pin
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "OBS":
                in_obstructions = True
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(float(value) for value in words[1:5])
                if in_obstructions:
                    macro["obstructions"].append((layer, box))
                elif pin is not None:
                    pin["shapes"].append((layer, box))
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and unescape(words[1]) in macro["pins"]:
                    pin = None
                elif words[1] == macro["name"]:
                    break
            elif words[0] == "END" and in_obstructions:
                in_obstructions = False
    return macro


# LAYOUT
def read_layout(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    numbers = [int(value) for value in re.search(r"DIEAREA(.*?);", text, re.S).group(1).replace("(", " ")
               .replace(")", " ").split()]
    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))

    def section(name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return match.group(1) if match else ""

    pins = {}
    for statement in section("PINS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        layers = [(words[index + 1], [int(value) for value in words[index + 3:index + 9:1]
                                      if re.fullmatch(r"-?\d+", value)])
                  for index, word in enumerate(words) if word == "LAYER"]
        location = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED"):
                location = (int(words[index + 2]), int(words[index + 3]))
        pins[unescape(words[1])] = {"special": "SPECIAL" in words, "layers": layers, "location": location}

    straps = []
    for statement in section("SPECIALNETS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        for index, word in enumerate(words):
            if word not in ("ROUTED", "NEW") or index + 2 >= len(words) or words[index + 1] != SUPPLY_LAYER:
                continue
            width = int(words[index + 2])
            points = []
            position = index + 3
            while position < len(words) and words[position] != "NEW":
                if words[position] == "(":
                    x, y = words[position + 1], words[position + 2]
                    previous = points[-1] if points else (0, 0)
                    points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
                    position += 4
                else:
                    position += 1
            if len(points) == 2:
                (x1, y1), (x2, y2) = points
                half = width // 2
                if x1 == x2:
                    straps.append((words[1], (x1 - half, min(y1, y2), x1 + half, max(y1, y2))))
                else:
                    straps.append((words[1], (min(x1, x2), y1 - half, max(x1, x2), y1 + half)))
    return units, die, pins, straps


def union_area(boxes):
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


# CHECKS
def check_outline(macro, units, die):
    if macro["name"] is None:
        fail("the abstract holds no macro")
        return False
    if macro["class"] != "BLOCK":
        fail(f"macro {macro['name']} is of class {macro['class'] or 'none'}, expected BLOCK")
    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    if macro["size"] is None or abs(macro["size"][0] - width) > 1e-3 or abs(macro["size"][1] - height) > 1e-3:
        fail(f"macro size {macro['size']}, die {width:.3f} x {height:.3f} um")
    return True


def check_signal_pins(macro, units, die, pins, settings):
    width, height = macro["size"] or (0.0, 0.0)
    expected = {name for name, pin in pins.items() if not pin["special"]}
    found = {name for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(expected - found):
        fail(f"pin {name} of the layout is missing from the abstract")
    for name in sorted(found - expected):
        fail(f"pin {name} of the abstract is not in the layout")
    checked = 0
    for name in sorted(found & expected):
        shapes = macro["pins"][name]["shapes"]
        rule = next((rule for rule in PIN_SIDES if name.startswith(rule[0])), None)
        if not shapes:
            fail(f"pin {name} has no shape")
            continue
        if rule is None:
            fail(f"pin {name} has no planned edge")
            continue
        side, share = rule[1], rule[2]
        layer = settings[EDGE_LAYERS[side]]
        for shape_layer, box in shapes:
            if shape_layer != layer:
                fail(f"pin {name} is on {shape_layer}, expected {layer} on the {side} edge")
            touches = {"west": box[0] <= 1e-6, "east": box[2] >= width - 1e-6,
                       "south": box[1] <= 1e-6, "north": box[3] >= height - 1e-6}
            if not touches[side]:
                fail(f"pin {name} at {box} does not reach the {side} edge")
            if share and height:
                middle = (box[1] + box[3]) / 2 / height
                if not share[0] <= middle <= share[1]:
                    fail(f"pin {name} sits at {middle:.2f} of the height, expected {share[0]:.2f} to {share[1]:.2f}")
        location = pins[name]["location"]
        layout_boxes = [(layer_name, numbers) for layer_name, numbers in pins[name]["layers"] if len(numbers) == 4]
        if location and layout_boxes:
            layer_name, numbers = layout_boxes[0]
            box = ((location[0] + numbers[0] - die[0]) / units, (location[1] + numbers[1] - die[1]) / units,
                   (location[0] + numbers[2] - die[0]) / units, (location[1] + numbers[3] - die[1]) / units)
            if not any(shape_layer == layer_name and all(abs(a - b) < 1e-3 for a, b in zip(shape, box))
                       for shape_layer, shape in shapes):
                fail(f"pin {name} of the abstract is not where the layout has it ({layer_name} {box})")
        checked += 1
    print(f"signal pins: {checked} checked of {len(expected)} in the layout")


def check_supply_pins(macro, units, die, straps):
    supplies = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = supplies.get(net)
        if pin is None or pin["use"] != use:
            fail(f"supply pin {net} with USE {use} is missing")
            continue
        expected = sorted(tuple(round((value - offset) / units, 3) for value, offset in zip(box, die[:2] * 2))
                          for strap_net, box in straps if strap_net == net)
        shapes = []
        for layer, box in pin["shapes"]:
            if layer != SUPPLY_LAYER:
                fail(f"supply pin {net} has a shape on {layer}, expected {SUPPLY_LAYER} only")
            else:
                shapes.append(tuple(round(value, 3) for value in box))
        if not expected:
            fail(f"the layout has no {SUPPLY_LAYER} strap of {net}")
        for box in sorted(set(expected) - set(shapes)):
            fail(f"{SUPPLY_LAYER} strap {box} of {net} is no pin shape of the abstract")
        for box in sorted(set(shapes) - set(expected)):
            fail(f"supply pin {net} shape {box} lies on no {SUPPLY_LAYER} strap of the layout")
        print(f"supply pin {net}: {len(shapes)} shapes on {SUPPLY_LAYER}, {len(expected)} straps in the layout")


def check_supply_reference(macro, reference):
    for net in ("VDD", "VSS"):
        ours = sorted(box for layer, box in macro["pins"].get(net, {"shapes": []})["shapes"])
        theirs = sorted(box for layer, box in reference["pins"].get(net, {"shapes": []})["shapes"])
        if not theirs:
            fail(f"the reference abstract {reference['name']} has no supply pin {net}")
        for box in sorted(set(theirs) - set(ours)):
            fail(f"supply pin {net} of the reference has a shape at {box} that this abstract lacks")
        for box in sorted(set(ours) - set(theirs)):
            fail(f"supply pin {net} has a shape at {box} that the reference lacks")
        if ours == theirs and theirs:
            print(f"supply pin {net}: {len(ours)} shapes, the same as the reference")


def check_obstructions(macro):
    width, height = macro["size"] or (0.0, 0.0)
    top = layer_number(TOP_BLOCKED_LAYER)
    by_layer = {}
    for layer, box in macro["obstructions"]:
        by_layer.setdefault(layer, []).append(box)
    for layer in sorted(by_layer, key=lambda name: (layer_number(name) or 0, name)):
        number = layer_number(layer)
        if number is not None and number > top:
            fail(f"the abstract blocks {layer}, above {TOP_BLOCKED_LAYER}")
        via = re.fullmatch(r"V(\d+)", layer)
        if via and int(via.group(1)) >= top:
            fail(f"the abstract blocks {layer}, above {TOP_BLOCKED_LAYER}")
    for number in range(1, top + 1):
        layer = f"M{number}"
        share = union_area(by_layer.get(layer, [])) / (width * height) if width and height else 0.0
        if share < COVERAGE:
            fail(f"{layer} is blocked over {100 * share:.1f}% of the outline, expected all of it")
        else:
            print(f"obstruction {layer}: {100 * share:.1f}% of the outline")


def main():
    parser = argparse.ArgumentParser(description="Check a partition's LEF abstract against its routed DEF.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--pin-layers", nargs=2, default=("M4", "M5"), metavar=("EAST_WEST", "NORTH_SOUTH"))
    parser.add_argument("--supply-reference", metavar="LEF",
                        help="abstract of an earlier release, whose supply pins this one must keep exactly")
    args = parser.parse_args()

    settings = {"IO_PLACER_H": args.pin_layers[0], "IO_PLACER_V": args.pin_layers[1]}
    try:
        macro = read_abstract(args.lef)
        units, die, pins, straps = read_layout(args.layout)
        reference = read_abstract(args.supply_reference) if args.supply_reference else None
    except (OSError, AttributeError, ValueError) as error:
        print(f"FAIL cannot read the inputs: {error}")
        return 1
    if check_outline(macro, units, die):
        check_signal_pins(macro, units, die, pins, settings)
        check_supply_pins(macro, units, die, straps)
        check_obstructions(macro)
    if reference is not None:
        check_supply_reference(macro, reference)
    if failures:
        print(f"check_lef: {len(failures)} failures")
        return 1
    print("check_lef: abstract matches the layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
