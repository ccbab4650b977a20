#!/usr/bin/env python3

import argparse
import os
import re
import sys

UTILIZATION_TOLERANCE = 0.5      # points of the starting utilization
ASPECT_TOLERANCE = 0.01
PAIR_SPACING_UM = 10.0
FLUSH_DISTANCE_UM = 14.0         # a memory this close to an edge must touch it
TOP_SIGNAL_LAYER = "M7"
POWER_ONLY_LAYERS = {"M8", "M9"}
CLOCK_CHAINS = {"clk": 15, "reg_clk": 1}
FIRST_STAGE_DEPTH = 4

# Memory, master, edges it must stand flush with
MEMORIES = {
    "u_orig_ram": ("fakeregfile_64x64", {"west"}),
    "u_pred_ram": ("fakeregfile_64x64", {"west"}),
    "u_scale_fwd_ram": ("fakeram7_64x256", {"north"}),
    "u_scale_inv_ram": ("fakeram7_64x256", {"south"}),
    "u_level4_ram": ("fakeregfile_128x64", {"north"}),
    "u_level8_ram": ("fakeregfile_128x64", {"north"}),
    "u_recon4_ram": ("fakeregfile_64x64", {"south"}),
    "u_recon8_ram": ("fakeregfile_64x64", {"south"}),
    "u_snap4_ram": ("fakeram7_64x28", set()),
    "u_snap8_ram": ("fakeram7_64x28", set()),
}
PAIRS = [("u_level4_ram", "u_level8_ram"), ("u_recon4_ram", "u_recon8_ram")]

# Port prefix, edge, share of the die height allowed on that edge
PIN_SIDES = [
    ("mb_", "west", (0.0, 1.0)),
    ("lev_", "east", (0.5, 1.0)),
    ("rec_", "east", (0.0, 0.5)),
    ("ctx_", "east", (1 / 3, 2 / 3)),
    ("rb_", "south", None),
    ("scan_", "south", None),
    ("clk", "south", None),
    ("rst_n", "south", None),
    ("reg_clk", "south", None),
    ("reg_rst_n", "south", None),
    ("test_mode", "south", None),
]

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def unescape(name):
    return name.replace("\\", "")


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else None


# LEF
class Master:
    def __init__(self, name):
        self.name = name
        self.size = (0.0, 0.0)
        self.cell_class = ""
        self.directions = {}


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        with open(path) as lef:
            master = None
            site = None
            pin = None
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = masters.setdefault(words[1], Master(words[1]))
                elif words[0] == "SITE" and master is None and len(words) == 2:
                    site = words[1]
                elif words[0] == "SIZE" and site and master is None:
                    sites[site] = (float(words[1]), float(words[3]))
                    site = None
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master.cell_class = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE" and pin is None:
                    master.size = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    master.directions[pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                    master = None
    return masters, sites


# DEF
class Design:
    def __init__(self):
        self.units = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.special_wires = []
        self.nets = {}
        self.net_layers = {}


def statements(text):
    return [part.split() for part in text.split(";")]


def read_def(path):
    design = Design()
    with open(path) as handle:
        text = handle.read()
    header, _, _ = text.partition("\nCOMPONENTS")
    for words in statements(header):
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            design.units = int(words[3])
        elif words[:1] == ["DIEAREA"]:
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            design.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif words[:1] == ["ROW"]:
            design.rows.append(words)

    def section(name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return match.group(1) if match else ""

    for words in statements(section("COMPONENTS")):
        if len(words) < 3 or words[0] != "-":
            continue
        component = {"master": words[2], "location": None, "orient": None, "halo": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                component["location"] = (int(words[index + 2]), int(words[index + 3]))
                component["orient"] = words[index + 5]
            elif word == "HALO":
                component["halo"] = [int(value) for value in words[index + 1:index + 5]]
        design.components[unescape(words[1])] = component

    for words in statements(section("PINS")):
        if len(words) < 2 or words[0] != "-":
            continue
        pin = {"layers": set(), "location": None, "special": "SPECIAL" in words,
               "direction": words[words.index("DIRECTION") + 1] if "DIRECTION" in words else ""}
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layers"].add(words[index + 1])
                numbers = [int(value) for value in words[index + 2:index + 10] if re.fullmatch(r"-?\d+", value)]
                if len(numbers) == 4:
                    pin["size"] = (numbers[2] - numbers[0], numbers[3] - numbers[1])
            elif word in ("PLACED", "FIXED"):
                pin["location"] = (int(words[index + 2]), int(words[index + 3]))
        design.pins[unescape(words[1])] = pin

    for words in statements(section("SPECIALNETS")):
        if len(words) < 2 or words[0] != "-":
            continue
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        for index, word in enumerate(words[:-1]):
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                design.special_wires.append((unescape(words[1]), use, words[index + 1]))

    for words in statements(section("NETS")):
        if len(words) < 2 or words[0] != "-":
            continue
        name = unescape(words[1])
        connections = []
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            connections.append((unescape(words[index + 1]), words[index + 2]))
            index += 4
        design.nets[name] = connections
        layers = {words[index + 1] for index, word in enumerate(words[:-1]) if word in ("ROUTED", "NEW", "FIXED")}
        if layers:
            design.net_layers[name] = layers
    return design


def row_box(design, sites):
    boxes = []
    for words in design.rows:
        width, height = sites[words[2]]
        x, y = int(words[3]), int(words[4])
        count_x, count_y = int(words[7]), int(words[9])
        step_x, step_y = (int(words[11]), int(words[12])) if len(words) > 12 else (0, 0)
        site_x, site_y = round(width * design.units), round(height * design.units)
        boxes.append((x, y, x + (count_x - 1) * step_x + site_x, y + (count_y - 1) * step_y + site_y))
    if not boxes:
        return None
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def footprint(component, master, units):
    width, height = master.size
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + round(width * units), y + round(height * units))


def is_physical(master):
    return (master.cell_class.startswith("CORE WELLTAP") or master.cell_class.startswith("CORE ENDCAP")
            or master.cell_class.startswith("CORE SPACER") or master.name.startswith(("TAPCELL", "FILLER", "DECAP")))


# CHECKS
def check_outline(design, masters, sites, settings):
    core = row_box(design, sites)
    if core is None:
        fail("floorplan has no rows")
        return None
    units = design.units
    width = (core[2] - core[0]) / units
    height = (core[3] - core[1]) / units
    area = 0.0
    for component in design.components.values():
        master = masters.get(component["master"])
        if master is None:
            fail(f"master {component['master']} is in no LEF")
            continue
        if not is_physical(master):
            area += master.size[0] * master.size[1]
    utilization = 100.0 * area / (width * height)
    target = float(settings["TARGET_UTILIZATION"])
    frozen = (float(settings["CORE_WIDTH"]), float(settings["CORE_HEIGHT"]))
    target_aspect = float(settings.get("TARGET_ASPECT", 1.5))
    utilization_tolerance = UTILIZATION_TOLERANCE
    aspect_tolerance = ASPECT_TOLERANCE * target_aspect
    # An outline snapped to a grid gets as tolerance half of what one grid step changes, so that the
    # neighbouring outlines fail.
    if settings.get("OUTLINE_STEP"):
        step_x, step_y = (float(value) for value in settings["OUTLINE_STEP"].split())
        at_target = 100.0 * area / (frozen[0] * frozen[1])
        one_step_larger = 100.0 * area / ((frozen[0] + step_x) * (frozen[1] + step_y))
        utilization_tolerance = (at_target - one_step_larger) / 2
        aspect_tolerance = step_x / frozen[1] / 2
    print(f"core {width:.3f} x {height:.3f} um, utilization {utilization:.2f}% (target {target:g}% "
          f"within {utilization_tolerance:.2f})")
    if abs(utilization - target) > utilization_tolerance:
        fail(f"starting utilization {utilization:.2f}%, target {target:g}% within {utilization_tolerance:.2f}")
    if abs(width - frozen[0]) > 0.001 or abs(height - frozen[1]) > 0.001:
        fail(f"core {width:.3f} x {height:.3f} um, frozen outline {frozen[0]:.3f} x {frozen[1]:.3f} um")
    aspect = width / height
    if abs(aspect - target_aspect) > aspect_tolerance:
        fail(f"core aspect {aspect:.4f}, target {target_aspect:g} within {aspect_tolerance:.4f}")
    if width <= height:
        fail("the long side of the core does not run east-west")
    return core


def check_macros(design, masters, core):
    units = design.units
    boxes = {}
    for name, component in design.components.items():
        master = masters.get(component["master"])
        if master is None or not master.cell_class.startswith("BLOCK"):
            continue
        memory = next((memory for memory in MEMORIES if re.match(re.escape(memory) + r"[./]", name)), None)
        if memory is None:
            fail(f"macro {name} is no planned memory")
            continue
        if memory in boxes:
            fail(f"{memory} holds more than one macro")
        expected_master, flush_edges = MEMORIES[memory]
        if component["master"] != expected_master:
            fail(f"{memory} is {component['master']}, expected {expected_master}")
        if component["location"] is None:
            fail(f"{memory} is not placed")
            continue
        if component["orient"] != "FN":
            fail(f"{memory} orientation {component['orient']}, expected FN (MY, pins east)")
        box = footprint(component, master, units)
        boxes[memory] = box
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            fail(f"{memory} is not inside the core")
        halo = component["halo"]
        if halo is None or min(halo) < round(float(os.environ["MEMORY_HALO"]) * units):
            fail(f"{memory} has halo {halo}, expected {os.environ.get('MACRO_PLACE_HALO', 2)} um on every side")
        gaps = {"west": box[0] - core[0], "south": box[1] - core[1],
                "east": core[2] - box[2], "north": core[3] - box[3]}
        for edge, gap in gaps.items():
            if 0 < gap < FLUSH_DISTANCE_UM * units:
                fail(f"{memory} stands {gap / units:.3f} um off the {edge} edge, neither flush nor clear of it")
        for edge in flush_edges:
            if gaps[edge] != 0:
                fail(f"{memory} is not flush with the {edge} edge")
    for memory in MEMORIES:
        if memory not in boxes:
            fail(f"{memory} is missing")
    placed = sorted(boxes.items())
    for index, (first, box) in enumerate(placed):
        for second, other in placed[index + 1:]:
            if box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]:
                fail(f"{first} overlaps {second}")
    for west, east in PAIRS:
        if west in boxes and east in boxes:
            gap = (boxes[east][0] - boxes[west][2]) / units
            if gap < PAIR_SPACING_UM:
                fail(f"{west} and {east} stand {gap:.3f} um apart, at least {PAIR_SPACING_UM:g} um needed")
    return boxes


def check_keepouts(design, masters, boxes):
    units = design.units
    keepouts = []
    for memory, box in boxes.items():
        halo = round(float(os.environ["MEMORY_HALO"]) * units)
        keepouts.append((memory, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)))
    intruders = 0
    for name, component in design.components.items():
        master = masters.get(component["master"])
        if master is None or master.cell_class.startswith("BLOCK") or component["location"] is None:
            continue
        cell = footprint(component, master, units)
        for memory, keepout in keepouts:
            if cell[0] < keepout[2] and cell[2] > keepout[0] and cell[1] < keepout[3] and cell[3] > keepout[1]:
                intruders += 1
                if intruders <= 5:
                    fail(f"cell {name} lies in the keep-out of {memory}")
    if intruders > 5:
        fail(f"{intruders} cells in all lie in memory keep-outs")


def check_pins(design, settings):
    low = layer_number(settings["MIN_ROUTING_LAYER"])
    high = layer_number(settings["MAX_ROUTING_LAYER"])
    x_min, y_min, x_max, y_max = design.die
    for name, pin in design.pins.items():
        if pin["special"]:
            continue
        rule = next((rule for rule in PIN_SIDES if name.startswith(rule[0])), None)
        if rule is None:
            fail(f"pin {name} has no planned edge")
            continue
        if pin["location"] is None:
            fail(f"pin {name} is not placed")
            continue
        x, y = pin["location"]
        distances = {"west": x - x_min, "east": x_max - x, "south": y - y_min, "north": y_max - y}
        edge = min(distances, key=distances.get)
        if edge != rule[1]:
            fail(f"pin {name} is on the {edge} edge, expected {rule[1]}")
        elif rule[2]:
            share = (y - y_min) / (y_max - y_min)
            if not rule[2][0] <= share <= rule[2][1]:
                fail(f"pin {name} sits at {share:.2f} of the height, expected {rule[2][0]:.2f} to {rule[2][1]:.2f}")
        for layer in pin["layers"]:
            number = layer_number(layer)
            if number is None or not low <= number <= high:
                fail(f"pin {name} is on {layer}, outside {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}")


def check_pin_order(design, path):
    expected = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "pin":
                expected.setdefault(words[1], []).append((words[3], words[2]))
    x_min, y_min, x_max, y_max = design.die
    placed = {}
    for name, pin in design.pins.items():
        if pin["special"] or pin["location"] is None:
            continue
        x, y = pin["location"]
        distances = {"west": x - x_min, "east": x_max - x, "south": y - y_min, "north": y_max - y}
        edge = min(distances, key=distances.get)
        placed.setdefault(edge, []).append((y if edge in ("west", "east") else x, name, " ".join(sorted(pin["layers"]))))
    for edge in sorted(set(expected) | set(placed)):
        order = [(name, layer) for _, name, layer in sorted(placed.get(edge, []))]
        if order != expected.get(edge, []):
            index = next((index for index, (first, second) in enumerate(zip(order, expected.get(edge, [])))
                          if first != second), min(len(order), len(expected.get(edge, []))))
            fail(f"pin order on the {edge} edge differs from {os.path.basename(path)} at position {index}")


def check_pin_positions(design, path):
    listed = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "pin":
                listed[words[3]] = (words[1], words[2], float(words[4]), float(words[5]), float(words[6]))
    units = design.units
    x_min, y_min, x_max, y_max = design.die
    for name, pin in sorted(design.pins.items()):
        if pin["special"]:
            continue
        if name not in listed:
            fail(f"pin {name} is not in {os.path.basename(path)}")
            continue
        edge, layer, position, width, height = listed[name]
        if pin["location"] is None:
            continue
        x, y = pin["location"]
        distances = {"west": x - x_min, "east": x_max - x, "south": y - y_min, "north": y_max - y}
        here = min(distances, key=distances.get)
        along = (y if here in ("west", "east") else x) / units
        size = tuple(value / units for value in pin.get("size", (0, 0)))
        if here != edge or pin["layers"] != {layer} or abs(along - position) > 0.0005 \
                or abs(size[0] - width) > 0.0005 or abs(size[1] - height) > 0.0005:
            fail(f"pin {name} is at {along:.3f} um on the {here} edge on {' '.join(sorted(pin['layers']))}, "
                 f"{size[0]:.3f} x {size[1]:.3f} um; {os.path.basename(path)} has {position:.3f} um on the {edge} "
                 f"edge on {layer}, {width:.3f} x {height:.3f} um")
    for name in sorted(set(listed) - set(design.pins)):
        fail(f"pin {name} of {os.path.basename(path)} is missing")


def check_layers(design, settings):
    top = layer_number(TOP_SIGNAL_LAYER)
    if layer_number(settings["MAX_ROUTING_LAYER"]) > top:
        fail(f"MAX_ROUTING_LAYER is {settings['MAX_ROUTING_LAYER']}, signals end at {TOP_SIGNAL_LAYER}")
    if settings.get("MAX_SUPPLY_LAYER", "M9") != "M9":
        fail(f"MAX_SUPPLY_LAYER is {settings['MAX_SUPPLY_LAYER']}, the grid is fed on M9")
    for net, use, layer in design.special_wires:
        if layer in POWER_ONLY_LAYERS and use not in ("POWER", "GROUND"):
            fail(f"special net {net} ({use}) uses {layer}, which carries power only")
    for net, layers in design.net_layers.items():
        for layer in layers:
            number = layer_number(layer)
            if number is not None and number > top:
                fail(f"net {net} is routed on {layer}")


def check_scan(design, masters, settings):
    pins_of = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            pins_of.setdefault(instance, {})[pin] = net

    def direction(instance, pin):
        if instance == "PIN":
            return "PORT"
        master = masters.get(design.components.get(instance, {}).get("master"))
        return master.directions.get(pin, "") if master else ""

    def driver(net):
        for instance, pin in design.nets.get(net, []):
            if instance != "PIN" and direction(instance, pin) == "OUTPUT":
                return instance
        return None

    def input_port(net):
        for instance, pin in design.nets.get(net, []):
            if instance == "PIN" and design.pins.get(pin, {}).get("direction") == "INPUT":
                return pin
        return None

    def master_of(instance):
        return design.components[instance]["master"]

    clock_cache = {}

    def clock_port(net):
        start = net
        if start in clock_cache:
            return clock_cache[start]
        port = None
        while net:
            port = input_port(net)
            source = driver(net)
            if port or source is None:
                break
            if master_of(source).startswith("ICG"):
                net = pins_of[source].get("CLK")
            elif re.match(r"(BUF|INV)", master_of(source)):
                net = pins_of[source].get("A")
            else:
                break
        clock_cache[start] = port
        return port

    def first_stage(instance, clock):
        net = pins_of[instance].get("D")
        while net:
            if input_port(net):
                return True
            source = driver(net)
            if source is None or not re.match(r"(BUF|INV)", master_of(source)):
                break
            net = pins_of[source].get("A")
        nets = [pins_of[instance].get("D")]
        for _ in range(FIRST_STAGE_DEPTH):
            following = []
            for net in nets:
                source = driver(net) if net else None
                if source is None:
                    continue
                if master_of(source).startswith("SDFH"):
                    if clock_port(pins_of[source].get("CLK")) != clock:
                        return True
                    continue
                following += [net for pin, net in pins_of[source].items() if direction(source, pin) == "INPUT"]
            nets = following
        return False

    flops = {name for name, component in design.components.items() if component["master"].startswith("SDFH")}
    if not flops:
        fail("the placed design has no scan flops")
        return
    chains = int(settings["SCAN_CHAINS"])
    on_chain = set()
    lengths = {}
    for index in range(chains):
        net = design.pins.get(f"scan_in[{index}]") and next(
            (net for net, connections in design.nets.items() if ("PIN", f"scan_in[{index}]") in connections), None)
        if net is None:
            fail(f"scan_in[{index}] is missing or unconnected")
            continue
        chain = []
        while True:
            # Port buffers and hold buffers may stand between a flop and the next scan input.
            reached = []
            nets = [net]
            for _ in range(8):
                beyond = []
                for hop in nets:
                    for instance, pin in design.nets.get(hop, []):
                        if pin == "SI" and instance in flops:
                            reached.append(instance)
                        elif pin == "A" and instance != "PIN" and re.match(r"(BUF|INV)", master_of(instance)):
                            beyond.append(pins_of[instance].get("Y"))
                nets = [hop for hop in beyond if hop is not None]
            following = reached
            if len(following) != 1:
                break
            flop = following[0]
            if flop in on_chain:
                fail(f"chain {index} loops at {flop}")
                break
            on_chain.add(flop)
            chain.append(flop)
            net = pins_of[flop].get("QN")
            if net is None:
                break
        # Repair may have put buffers between the last flop and the port.
        ends = []
        nets = [net]
        for _ in range(8):
            following = []
            for net in nets:
                for instance, pin in design.nets.get(net, []):
                    if instance == "PIN":
                        ends.append(pin)
                    elif pin == "A" and re.match(r"(BUF|INV)", master_of(instance)):
                        following.append(pins_of[instance].get("Y"))
            nets = following
        if f"scan_out[{index}]" not in ends:
            fail(f"chain {index} does not reach scan_out[{index}] after {len(chain)} flops")
        if not chain:
            continue
        clocks = {clock_port(pins_of[flop].get("CLK")) for flop in chain}
        expected = "reg_clk" if index >= chains - CLOCK_CHAINS["reg_clk"] else "clk"
        if clocks != {expected}:
            fail(f"chain {index} runs on {sorted(str(clock) for clock in clocks)}, expected {expected} alone")
        if first_stage(chain[-1], expected):
            fail(f"chain {index} ends on {chain[-1]}, a synchronizer first stage")
        lengths[index] = len(chain)
    missing = len(flops - on_chain)
    if missing:
        fail(f"{missing} scan flops are on no chain")
    if chains != sum(CLOCK_CHAINS.values()):
        fail(f"SCAN_CHAINS is {chains}, planned {sum(CLOCK_CHAINS.values())}")
    core_lengths = [length for index, length in lengths.items() if index < chains - CLOCK_CHAINS["reg_clk"]]
    if core_lengths and max(core_lengths) - min(core_lengths) > 1:
        fail(f"clk chains hold {min(core_lengths)} to {max(core_lengths)} flops, not balanced")
    print(f"scan: {len(lengths)} chains, {len(on_chain)} of {len(flops)} flops, lengths {sorted(set(lengths.values()))}")


def main():
    parser = argparse.ArgumentParser(description="Hold a layout to the floorplan and scan targets.")
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    args = parser.parse_args()

    names = ["TARGET_UTILIZATION", "MEMORY_HALO", "CORE_WIDTH", "CORE_HEIGHT", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "SCAN_CHAINS", "TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS"]
    missing = [name for name in names if not os.environ.get(name)]
    if missing:
        sys.exit("check_targets: settings missing from the environment (run it through make): " + " ".join(missing))
    settings = dict(os.environ)
    lefs = [os.environ["TECH_LEF"]] + os.environ["SC_LEF"].split() + os.environ["ADDITIONAL_LEFS"].split()
    masters, sites = read_lef(lefs)

    floorplan = read_def(args.floorplan)
    placed = floorplan if args.placed == args.floorplan else read_def(args.placed)
    core = check_outline(floorplan, masters, sites, settings)
    if core is not None:
        boxes = check_macros(placed, masters, core)
        check_keepouts(placed, masters, boxes)
    check_pins(placed, settings)
    if settings.get("PIN_ORDER"):
        check_pin_order(placed, settings["PIN_ORDER"])
    if settings.get("PIN_POSITIONS"):
        check_pin_positions(placed, settings["PIN_POSITIONS"])
    check_layers(placed, settings)
    check_scan(placed, masters, settings)

    if failures:
        print(f"check_targets: {len(failures)} failures")
        return 1
    print("check_targets: all targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
