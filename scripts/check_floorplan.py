#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
import tomllib
from collections import defaultdict

# TARGETS
UTILIZATION_RANGE = (58.0, 67.0)   # placed lane, percent; the routed lane must reach 66
MACRO_HALO_UM = 0.54
PIN_CHANNEL_UM = (4.0, 4.3)
CHAIN_COUNT = 4
TOP_LAYER = 6
CLOCK_OFFSET_UM = 1.0
ROW_HEIGHT_UM = 0.27
STORE = "fakeregfile_128x64"
LOOKUP = "fakeram_256x64"
BUFFERS = re.compile(r"^(BUF|HB)")
SCAN_GATES = re.compile(r"^AND2")    # a scan output's gate passes its A pin; B takes scan_en
INVERTERS = re.compile(r"^(INV|CKINV)")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
SYNC_FIRST_STAGE = re.compile(r"\.stage1(\\?\[|\$|$)")

SOUTH = re.compile(r"^(s_axis_|scan_in|scan_out)")
WEST = re.compile(r"^west_")
EAST = re.compile(r"^east_")

# TOP TARGETS
LANE = "trc_lane"
LANE_INDEX = re.compile(r"u_lane_(\d+)$")
CHANNEL_UM = (5.95, 10.0)          # plain channels between lanes, 6 um planned
ASPECT_RANGE = (5.5, 6.5)
STRIP_HEIGHT_UM = (15.9, 16.5)
STRIP_UTILIZATION_RANGE = (30.0, 75.0)
HALO_PINS = 113                    # pins on each side of a lane, east_in and east_out
HALO_JOG_UM = 0.01
SOUTH_ROWS_UM = 2.16               # port buffer rows between the die edge and the lanes
SLVT_SHARE = 28.0
PIN_OFFSET_UM = 0.05               # a south port against the lane pin above it
MIDDLE_SPAN_UM = 40.0              # defect stream and core reset around the clock pin
TOP_LAYER_TOP = 7
MESH_LAYERS = {"M8", "M9"}
TOP_NORTH = re.compile(r"^(clk|rst_n|m_axis_|scan_en|test_mode)")
TOP_WEST = re.compile(r"^(hclk|hresetn|hsel|haddr|htrans|hwrite|hsize|hburst|hprot|hwdata|hready|hrdata|hreadyout|hresp|irq)$")
CLOCK_OUTPUT_INPUT = {"Y": "A", "GCLK": "CLK"}


class Unreadable(Exception):
    pass


# READERS
def read_lef_sizes(lef_dir):
    sizes = {}
    for path in sorted(glob.glob(os.path.join(lef_dir, "*.lef"))):
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes.setdefault(name, (float(words[1]), float(words[3].rstrip(";"))))
    if not sizes:
        raise Unreadable(f"no cell sizes in {lef_dir}")
    return sizes


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|SPECIALNETS|NETS|BLOCKAGES) \d+ ;(.*?)^END \1", text, re.M | re.S):
        found[match[1]] = match[2]
    return found


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(str(error))
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)
    parts = sections(text)
    if not units or not die or not rows or "COMPONENTS" not in parts or "PINS" not in parts or "NETS" not in parts:
        raise Unreadable(f"{path} lacks units, die, rows, components, pins or nets")
    scale = float(units[1])
    design = {"die": [int(value) / scale for value in die.groups()]}

    # Rows are cut around macros, so the core is the box around all of them.
    left = min(int(x) for x, _, _, _ in rows)
    bottom = min(int(y) for _, y, _, _ in rows)
    right = max(int(x) + int(count) * int(step) for x, _, count, step in rows)
    top = max(int(y) for _, y, _, _ in rows) / scale + ROW_HEIGHT_UM
    design["core"] = [left / scale, bottom / scale, right / scale, top]
    design["rows"] = [(int(x) / scale, int(y) / scale, (int(x) + int(count) * int(step)) / scale, int(y) / scale + ROW_HEIGHT_UM)
                      for x, y, count, step in rows]

    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", parts["COMPONENTS"], re.M | re.S):
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match[3])
        components[match[1]] = {
            "master": match[2],
            "placed": place is not None,
            "x": int(place[2]) / scale if place else None,
            "y": int(place[3]) / scale if place else None,
            "orient": place[4] if place else None,
        }
    design["components"] = components

    pins = {}
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", parts["PINS"], re.M | re.S):
        body = match[3]
        layers = re.findall(r"\+ LAYER (\S+)", body)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body)
        pins[match[1]] = {
            "net": match[2],
            "use": (re.search(r"\+ USE (\S+)", body) or [None, "SIGNAL"])[1],
            "layers": layers,
            "x": int(place[2]) / scale if place else None,
            "y": int(place[3]) / scale if place else None,
        }
    design["pins"] = pins

    nets = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);", parts["NETS"], re.M | re.S):
        members = re.findall(r"\( (\S+) (\S+) \)", match[2].split("+")[0])
        nets[match[1]] = members
    design["nets"] = nets
    design["blockages"] = [[int(value) / scale for value in box] for box in re.findall(
        r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", parts.get("BLOCKAGES", ""))]
    straps = defaultdict(list)
    for match in re.finditer(r"^\s*- (\S+) \( \* \S+ \)(.*?);", parts.get("SPECIALNETS", ""), re.M | re.S):
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(M\d+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", match[2]):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            half = int(width) / scale / 2
            straps[(match[1], layer)].append((min(int(x1), int(x2)) / scale - half, min(int(y1), int(y2)) / scale - half,
                                              max(int(x1), int(x2)) / scale + half, max(int(y1), int(y2)) / scale + half))
    design["straps"] = straps
    design["net_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", parts["NETS"]))
    design["supply_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", parts.get("SPECIALNETS", "")))
    return design


def read_lane_lef(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(str(error))
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", text, re.M | re.S):
        rect = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", match[2])
        if rect:
            pins[match[1]] = [float(value) for value in rect.groups()]
    if not size or "clk" not in pins:
        raise Unreadable(f"{path} has no SIZE or no clk pin")
    return {"size": (float(size[1]), float(size[2])), "pins": pins}


def read_sources(path):
    try:
        with open(path, "rb") as handle:
            power = tomllib.load(handle).get("power", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Unreadable(str(error))
    sources = power.get("sources", {})
    if not sources:
        raise Unreadable(f"{path} has no [power] sources")
    return sources


def read_chains(path):
    chains = defaultdict(list)
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if len(words) != 3:
                    raise Unreadable(f"{path}:{number}: expected 'chain position instance'")
                chains[int(words[0])].append((int(words[1]), words[2]))
    except OSError as error:
        raise Unreadable(str(error))
    if not chains:
        raise Unreadable(f"{path} lists no chain")
    return {chain: [name for _, name in sorted(entries)] for chain, entries in chains.items()}


# CONNECTIVITY
class Netlist:
    def __init__(self, design):
        self.components = design["components"]
        self.net_of = {}
        self.loads = defaultdict(list)
        for net, members in design["nets"].items():
            for owner, pin in members:
                self.net_of[(owner, pin)] = net
                self.loads[net].append((owner, pin))

    def reached(self, net, enabled=frozenset()):
        """Pins that a net reaches through buffers and inverter pairs, with the same polarity, and
        through the A pin of scan output gates whose B pin is among the enabled pins."""
        found, queue, seen = set(), [(net, 0)], set()
        while queue:
            current, inverted = queue.pop()
            if (current, inverted) in seen:
                continue
            seen.add((current, inverted))
            for owner, pin in self.loads[current]:
                if not inverted:
                    found.add((owner, pin))
                master = self.components.get(owner, {}).get("master", "")
                gate = SCAN_GATES.match(master) and (owner, "B") in enabled
                if pin == "A" and (BUFFERS.match(master) or INVERTERS.match(master) or gate):
                    output = self.net_of.get((owner, "Y"))
                    if output:
                        queue.append((output, inverted ^ bool(INVERTERS.match(master))))
        return found


    def through_buffers(self, net):
        """Pins on a net and on the nets that its buffers and scan output gates drive or that drive them."""
        found, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for owner, pin in self.loads[current]:
                found.append((owner, pin))
                master = self.components.get(owner, {}).get("master", "")
                if BUFFERS.match(master) or (SCAN_GATES.match(master) and pin in ("A", "Y")):
                    queue.append(self.net_of.get((owner, "Y" if pin == "A" else "A")))
        return found


# CHECKS
def um_area(size):
    return size[0] * size[1]


def check_utilization(design, sizes, report):
    left, bottom, right, top = design["core"]
    core_area = (right - left) * (top - bottom)
    missing = sorted({c["master"] for c in design["components"].values() if c["master"] not in sizes})
    if missing:
        report("utilization", False, f"no LEF size for {missing[:5]}")
        return
    used = sum(um_area(sizes[c["master"]]) for c in design["components"].values()
               if not c["master"].startswith(("FILLER", "DECAP")))
    percent = 100.0 * used / core_area
    low, high = UTILIZATION_RANGE
    report("utilization", low <= percent <= high,
           f"{percent:.1f}% of a {right - left:.2f} x {top - bottom:.2f} um core (cells, taps and macros; {low:g} to {high:g})")


def macro_box(component, sizes):
    width, height = sizes[component["master"]]
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def check_keepouts(design, sizes, report):
    macros = [c for c in design["components"].values() if c["master"] in (STORE, LOOKUP)]
    unplaced = [name for name, c in design["components"].items() if not c["placed"]]
    report("placed", not unplaced, f"{len(unplaced)} unplaced instances {unplaced[:3]}")
    inside = []
    for name, cell in design["components"].items():
        if cell["master"] in (STORE, LOOKUP) or not cell["placed"]:
            continue
        width, height = sizes[cell["master"]]
        for macro in macros:
            left, bottom, right, top = macro_box(macro, sizes)
            if (cell["x"] < right + MACRO_HALO_UM - 1e-3 and cell["x"] + width > left - MACRO_HALO_UM + 1e-3
                    and cell["y"] < top + MACRO_HALO_UM - 1e-3 and cell["y"] + height > bottom - MACRO_HALO_UM + 1e-3):
                inside.append(name)
                break
    report("keepouts", not inside, f"{len(inside)} cells within {MACRO_HALO_UM} um of a macro {inside[:3]}")


def check_pairs(name, row, sizes, report):
    """A row of macros in x order must be mirrored and plain pairs facing across the pin channel."""
    faults = []
    if len(row) % 2:
        faults.append(f"{len(row)} macros, not whole pairs")
    for index in range(0, len(row) - 1, 2):
        left, right = row[index], row[index + 1]
        if left["orient"] != "FN" or right["orient"] != "N":
            faults.append(f"pair {index // 2} is {left['orient']}/{right['orient']}, not FN/N")
        gap = right["x"] - (left["x"] + sizes[left["master"]][0])
        if not PIN_CHANNEL_UM[0] - 1e-3 <= gap <= PIN_CHANNEL_UM[1]:
            faults.append(f"pair {index // 2} has a {gap:.3f} um pin channel")
    report(name, not faults, "; ".join(faults) or f"{len(row) // 2} facing pairs with a {PIN_CHANNEL_UM[0]:g} um pin channel")


def check_macros(design, sizes, report):
    stores = [c for c in design["components"].values() if c["master"] == STORE]
    lookups = [c for c in design["components"].values() if c["master"] == LOOKUP]
    report("macro_count", len(stores) == 12 and len(lookups) == 4, f"{len(stores)} line stores, {len(lookups)} lookup banks")
    if not stores or not lookups or any(not c["placed"] for c in stores + lookups):
        report("macro_rows", False, "macros missing or unplaced")
        return
    rows = defaultdict(list)
    for store in stores:
        rows[store["y"]].append(store)
    shapes = [len(rows[y]) for y in sorted(rows)]
    report("store_rows", shapes == [6, 6], f"line stores stand in rows of {shapes}")
    for number, y in enumerate(sorted(rows)):
        check_pairs(f"store_row_{number}", sorted(rows[y], key=lambda c: c["x"]), sizes, report)
    lookup_rows = {c["y"] for c in lookups}
    report("lookup_row", len(lookup_rows) == 1, f"lookup banks stand in {len(lookup_rows)} rows")
    check_pairs("lookup_pairs", sorted(lookups, key=lambda c: c["x"]), sizes, report)

    middle = (design["die"][1] + design["die"][3]) / 2
    store_top = max(macro_box(c, sizes)[3] for c in stores)
    lookup_bottom = min(c["y"] for c in lookups)
    store_centre = sum(c["y"] + sizes[STORE][1] / 2 for c in stores) / len(stores)
    lookup_centre = sum(c["y"] + sizes[LOOKUP][1] / 2 for c in lookups) / len(lookups)
    report("macro_halves", store_top < lookup_bottom and store_centre < middle < lookup_centre,
           f"stores centred at {store_centre:.1f} um and lookups at {lookup_centre:.1f} um about the middle at {middle:.1f} um")


def side_of(pin, die):
    left, bottom, right, top = die
    distances = {"south": pin["y"] - bottom, "north": top - pin["y"], "west": pin["x"] - left, "east": right - pin["x"]}
    return min(distances, key=distances.get)


def check_pins(design, report):
    wrong, unplaced = [], []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            unplaced.append(name)
            continue
        base = name.split("[")[0]
        wanted = "south" if SOUTH.match(base) else "west" if WEST.match(base) else "east" if EAST.match(base) else "north"
        if side_of(pin, design["die"]) != wanted:
            wrong.append(f"{name} on {side_of(pin, design['die'])}")
    report("pin_sides", not wrong and not unplaced, f"{len(wrong)} pins on the wrong edge {wrong[:3]}, {len(unplaced)} unplaced")
    clock = design["pins"].get("clk")
    if clock is None or clock["x"] is None:
        report("clock_pin", False, "clk is missing or unplaced")
        return
    middle = (design["die"][0] + design["die"][2]) / 2
    report("clock_pin", side_of(clock, design["die"]) == "north" and abs(clock["x"] - middle) <= CLOCK_OFFSET_UM,
           f"clk at x {clock['x']:.2f} um on the {side_of(clock, design['die'])} edge, middle {middle:.2f} um")


def check_chains(design, chains, report, numbers=None, even=True):
    numbers = list(range(CHAIN_COUNT)) if numbers is None else numbers
    netlist = Netlist(design)
    components = design["components"]
    flops = {name for name, c in components.items() if FLOP.match(c["master"])}
    plain = sorted(name for name in flops if not components[name]["master"].startswith("SDFH"))
    report("scan_flops", not plain, f"{len(plain)} flops without scan {plain[:3]}")

    lengths = [len(chains.get(number, [])) for number in numbers]
    report("chain_count", sorted(chains) == sorted(numbers) and min(lengths) > 0
           and (not even or max(lengths) - min(lengths) <= 1), f"{len(chains)} chains of {lengths} on bits {sorted(chains)}")
    listed = [name for names in chains.values() for name in names]
    scan = {name for name in flops if name not in plain}
    report("chain_cover", len(listed) == len(set(listed)) and set(listed) == scan,
           f"{len(set(listed))} flops listed, {len(scan)} scan flops in the layout")

    broken = []
    scan_enable = netlist.net_of.get(("PIN", "scan_en"))
    enabled = netlist.reached(scan_enable) if scan_enable else set()
    for number, names in sorted(chains.items()):
        source = netlist.net_of.get(("PIN", f"scan_in[{number}]"))
        for name in names:
            if name not in components:
                broken.append(f"{name} is not in the layout")
                break
            if not source or (name, "SI") not in netlist.reached(source):
                broken.append(f"chain {number} is open before {name}")
                break
            if (name, "SE") not in enabled:
                broken.append(f"{name} SE is not on scan_en")
                break
            source = netlist.net_of.get((name, "QN"))
        else:
            if not source or ("PIN", f"scan_out[{number}]") not in netlist.reached(source, enabled):
                broken.append(f"chain {number} does not end on scan_out[{number}]")
            if SYNC_FIRST_STAGE.search(names[-1]):
                broken.append(f"chain {number} ends on a synchronizer's first stage {names[-1]}")
    report("chain_links", not broken, "; ".join(broken[:4]) or "every chain runs from scan_in to scan_out on scan_en")


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match[1]) if match else None


def check_layers(design, flow_dir, report, top_layer=TOP_LAYER, supply_pins_layer=TOP_LAYER):
    settings = []
    for path in sorted(glob.glob(os.path.join(flow_dir, "*.tcl"))):
        with open(path) as handle:
            for line in handle:
                settings += re.findall(r"-(signal|clock) M(\d+)-M(\d+)", line) if "set_routing_layers" in line else []
    if not settings:
        report("routing_layers", False, f"no set_routing_layers in {flow_dir}")
    else:
        high = max(int(top) for _, _, top in settings)
        report("routing_layers", high <= top_layer, f"flow routes up to M{high}")
    pin_layers = {layer for pin in design["pins"].values() for layer in pin["layers"]}
    if supply_pins_layer is None:
        used = pin_layers | design["net_layers"]
        above = sorted(layer for layer in used if (layer_number(layer) or 0) > top_layer)
        report("layout_layers", not above, f"signal shapes on {above}" if above else f"signal pins and wires within M1 to M{top_layer}")
        return
    used = pin_layers | design["net_layers"] | design["supply_layers"]
    above = sorted(layer for layer in used if (layer_number(layer) or 0) > top_layer)
    report("layout_layers", not above, f"shapes on {above}" if above else f"pins, wires and grid within M1 to M{top_layer}")
    supply_pins = {layer for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND") for layer in pin["layers"]}
    report("supply_pins", supply_pins == {f"M{supply_pins_layer}"}, f"supply pins on {sorted(supply_pins)}")


# TOP CHECKS
def lane_boxes(design, lane, report, count):
    lanes = {}
    for name, component in design["components"].items():
        if component["master"] == LANE:
            match = LANE_INDEX.search(name)
            lanes[int(match[1]) if match else -1] = (name, component)
    width, height = lane["size"]
    report("lane_count", sorted(lanes) == list(range(count)), f"lanes {sorted(lanes)} for {count}")
    if sorted(lanes) != list(range(count)) or any(not c["placed"] for _, c in lanes.values()):
        return None
    boxes = [(c["x"], c["y"], c["x"] + width, c["y"] + height) for _, c in (lanes[i] for i in range(count))]
    orients = {c["orient"] for _, c in lanes.values()}
    bottoms = {round(box[1], 3) for box in boxes}
    ordered = all(boxes[i][2] <= boxes[i + 1][0] for i in range(count - 1))
    die = design["die"]
    report("lane_row", orients == {"N"} and len(bottoms) == 1 and ordered and min(bottoms) - die[1] <= 3.0,
           f"orientations {sorted(orients)}, bottoms {sorted(bottoms)} um, west to east by index: {ordered}")
    gaps = [boxes[i + 1][0] - boxes[i][2] for i in range(count - 1)]
    report("lane_channels", all(CHANNEL_UM[0] <= gap <= CHANNEL_UM[1] for gap in gaps),
           f"channels of {min(gaps):.3f} to {max(gaps):.3f} um ({CHANNEL_UM[0]:g} to {CHANNEL_UM[1]:g})")
    return {index: (lanes[index][0], boxes[index]) for index in range(count)}


def covered(region, rectangles):
    """Whether the rectangles that span the region's height cover its whole width."""
    left, bottom, right, top = region
    spans = sorted((box[0], box[2]) for box in rectangles if box[1] <= bottom + 1e-3 and box[3] >= top - 1e-3)
    reach = left
    for start, end in spans:
        if start > reach + 1e-3:
            break
        reach = max(reach, end)
    return reach >= right - 1e-3


def check_strip(design, sizes, boxes, report):
    die = design["die"]
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    report("aspect", ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1],
           f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {aspect:.2f} to 1 ({ASPECT_RANGE[0]:g} to {ASPECT_RANGE[1]:g})")
    lane_top = max(box[3] for _, box in boxes.values())
    lane_bottom = min(box[1] for _, box in boxes.values())
    strip_rows = [row for row in design["rows"] if row[1] >= lane_top - 1e-3]
    south_rows = [row for row in design["rows"] if row[3] <= lane_bottom + 1e-3]
    other_rows = len(design["rows"]) - len(strip_rows) - len(south_rows)
    if not strip_rows:
        report("strip", False, f"no rows above the lanes ending at {lane_top:.2f} um")
        return
    left = min(row[0] for row in strip_rows)
    right = max(row[2] for row in strip_rows)
    bottom = min(row[1] for row in strip_rows)
    top = max(row[3] for row in strip_rows)
    report("strip", STRIP_HEIGHT_UM[0] <= top - bottom <= STRIP_HEIGHT_UM[1] and not other_rows,
           f"rows from {bottom:.2f} to {top:.2f} um above lanes ending at {lane_top:.2f} um, {other_rows} rows beside the lanes")
    south_top = max((row[3] for row in south_rows), default=die[1])
    report("south_rows", bool(south_rows) and south_top <= die[1] + SOUTH_ROWS_UM + 1e-3 and south_top <= lane_bottom + 1e-3,
           f"{len(south_rows)} rows from {min((row[1] for row in south_rows), default=die[1]):.2f} to {south_top:.2f} um under lanes from {lane_bottom:.2f} um")

    # Only the cells between a south port and its lane pin (port buffers and
    # scan output gates) may stand in the rows under the lanes.
    netlist = Netlist(design)
    port_path_cells = set()
    for name, pin in design["pins"].items():
        if pin["use"] not in ("POWER", "GROUND") and SOUTH.match(name):
            port_path_cells.update(owner for owner, _ in netlist.through_buffers(pin["net"]) if owner in design["components"]
                                   and (BUFFERS.match(design["components"][owner]["master"])
                                        or SCAN_GATES.match(design["components"][owner]["master"])))
    outside, south_cells, used = [], 0, 0.0
    for name, cell in design["components"].items():
        if cell["master"] == LANE or cell["master"].startswith(("FILLER", "DECAP")):
            continue
        if cell["master"] not in sizes:
            outside.append(f"{name} has no LEF size")
            continue
        height = sizes[cell["master"]][1]
        if cell["placed"] and cell["y"] + height <= south_top + 1e-3 and cell["y"] >= die[1] - 1e-3:
            if name in port_path_cells and cell["master"] != LANE:
                south_cells += 1
                continue
            if cell["master"].startswith("TAP"):
                continue
        used += um_area(sizes[cell["master"]])
        if not cell["placed"] or cell["y"] < bottom - 1e-3 or cell["y"] + height > top + 1e-3:
            outside.append(name)
    report("cells_in_strip", not outside, f"{len(outside)} cells outside the strip {outside[:3]}, {south_cells} port buffers and scan output gates under the lanes")
    percent = 100.0 * used / ((right - left) * (top - bottom))
    low, high = STRIP_UTILIZATION_RANGE
    report("strip_utilization", low <= percent <= high, f"{percent:.1f}% of the strip's rows ({low:g} to {high:g})")

    regions = []
    edges = [die[0]] + [coordinate for _, box in sorted(boxes.values(), key=lambda item: item[1][0]) for coordinate in (box[0], box[2])] + [die[2]]
    lane_bottom = min(box[1] for _, box in boxes.values())
    for start, end in zip(edges[:-1], edges[1:]):
        if end - start > 1e-3:
            regions.append((start, lane_bottom, end, lane_top))
    open_regions = [f"{region[0]:.2f} to {region[2]:.2f} um" for region in regions if not covered(region, design["blockages"])]
    report("blockages", not open_regions, f"{len(open_regions)} of {len(regions)} lane and channel spans open to cells {open_regions[:3]}")


def check_top_pins(design, lane, boxes, count, report):
    netlist = Netlist(design)
    die = design["die"]
    middle = (die[0] + die[2]) / 2
    lane_of = {name: (index, box) for index, (name, box) in boxes.items()}
    top_bits = {f"scan_in[{4 * count}]", f"scan_in[{4 * count + 1}]", f"scan_out[{4 * count}]", f"scan_out[{4 * count + 1}]"}
    wrong, off, unplaced, checked = [], [], [], 0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            unplaced.append(name)
            continue
        base = name.split("[")[0]
        side = side_of(pin, die)
        if SOUTH.match(base) and name not in top_bits:
            net = netlist.net_of.get(("PIN", name))
            targets = [(owner, lane_pin) for owner, lane_pin in netlist.through_buffers(net) if owner in lane_of]
            if side != "south" or len(targets) != 1 or targets[0][1] not in lane["pins"]:
                wrong.append(f"{name} on {side}, to {targets[:1]}")
                continue
            index, box = lane_of[targets[0][0]]
            rect = lane["pins"][targets[0][1]]
            if abs(pin["x"] - (box[0] + (rect[0] + rect[2]) / 2)) > PIN_OFFSET_UM:
                off.append(f"{name} at {pin['x']:.3f} um")
            checked += 1
        else:
            wanted = "west" if TOP_WEST.match(base) else "north"
            if side != wanted or (base in ("m_axis_tdata", "m_axis_tvalid", "m_axis_tlast", "m_axis_tready", "rst_n")
                                  and abs(pin["x"] - middle) > MIDDLE_SPAN_UM):
                wrong.append(f"{name} on {side} at {pin['x']:.2f} um")
    report("pin_sides", not wrong and not unplaced, f"{len(wrong)} pins on the wrong edge or far from the middle {wrong[:3]}, {len(unplaced)} unplaced")
    report("south_pins", not off and checked > 0, f"{checked} ports under their lane pins, {len(off)} off by over {PIN_OFFSET_UM} um {off[:3]}")

    # Halo nets cross each channel from an east pin to the facing west pin.
    jogs = []
    for net, members in design["nets"].items():
        ends = {pin.split("[")[0].split("_")[0]: (owner, pin) for owner, pin in members if owner in lane_of and pin in lane["pins"]}
        if set(ends) != {"east", "west"} or len(members) != 2:
            continue
        (east_lane, east_pin), (west_lane, west_pin) = ends["east"], ends["west"]
        if lane_of[west_lane][0] != lane_of[east_lane][0] + 1:
            jogs.append((float("inf"), f"{net} joins lanes {lane_of[east_lane][0]} and {lane_of[west_lane][0]}"))
            continue
        east_rect, west_rect = lane["pins"][east_pin], lane["pins"][west_pin]
        jog = abs((east_rect[1] + east_rect[3]) / 2 - (west_rect[1] + west_rect[3]) / 2)
        jogs.append((jog, f"{net} {jog:.3f} um"))
    largest = max(jogs, default=(float("inf"), "no halo nets"))
    report("halo_jogs", len(jogs) == 2 * HALO_PINS * (count - 1) and largest[0] <= HALO_JOG_UM,
           f"{len(jogs)} halo nets between facing lanes, largest jog {largest[1]} (at most {HALO_JOG_UM} um)")
    clock = design["pins"].get("clk")
    if clock is None or clock["x"] is None:
        report("clock_pin", False, "clk is missing or unplaced")
        return
    report("clock_pin", side_of(clock, die) == "north" and abs(clock["x"] - middle) <= CLOCK_OFFSET_UM,
           f"clk at x {clock['x']:.2f} um on the {side_of(clock, die)} edge, middle {middle:.2f} um")


def clock_source(netlist, components, net):
    """The port that a clock net comes from, through buffers, inverters and clock gates."""
    seen = set()
    while net and net not in seen:
        seen.add(net)
        driver = None
        for owner, pin in netlist.loads.get(net, []):
            if owner == "PIN":
                return pin
            if pin in CLOCK_OUTPUT_INPUT and owner in components:
                driver = (owner, CLOCK_OUTPUT_INPUT[pin])
        if driver is None:
            return None
        net = netlist.net_of.get(driver)
    return None


def check_domains(design, chains, count, report):
    netlist = Netlist(design)
    components = design["components"]
    wanted = {4 * count: "clk", 4 * count + 1: "hclk"}
    mixed = []
    for number, names in chains.items():
        for name in names:
            source = clock_source(netlist, components, netlist.net_of.get((name, "CLK")))
            if source != wanted.get(number):
                mixed.append(f"{name} on {source} in chain {number}")
    report("chain_domains", not mixed, f"{len(mixed)} flops in the chain of another clock {mixed[:3]}")


def check_mesh(design, sources, report):
    die = design["die"]
    layers = {layer for (_, layer) in design["straps"]}
    report("mesh", MESH_LAYERS <= layers, f"supply straps on {sorted(layers)}")
    faults = []
    for net, points in sorted(sources.items()):
        straps = design["straps"].get((net, "M9"), [])
        xs = []
        for point in points:
            if len(point) != 3 or point[0] != "M9":
                faults.append(f"{net} point {point} is not on M9")
                continue
            _, x, y = point
            xs.append(x)
            if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in straps):
                faults.append(f"{net} point ({x}, {y}) is off its M9 straps")
        if xs and max(xs) - min(xs) < 0.9 * (die[2] - die[0]) - 80:
            faults.append(f"{net} points span only {min(xs):.1f} to {max(xs):.1f} um")
    report("power_sources", not faults and set(sources) == {"VDD", "VSS"},
           "; ".join(faults[:4]) or f"{sum(len(points) for points in sources.values())} feed points on M9 straps of their nets")


def check_threshold_share(design, report):
    flavours = [c["master"].rsplit("_", 1)[-1] for c in design["components"].values() if "_ASAP7_75t_" in c["master"]]
    share = 100.0 * flavours.count("SL") / max(1, len(flavours))
    report("slvt_share", share <= SLVT_SHARE and flavours, f"{share:.1f}% SLVT of {len(flavours)} cells (at most {SLVT_SHARE:g})")


def main():
    parser = argparse.ArgumentParser(description="Hold the placed lane or top and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--flow", required=True)
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    parser.add_argument("--top", action="store_true", help="check the top with its lanes instead of a lane")
    parser.add_argument("--lanes", type=int, help="lane count of the top")
    parser.add_argument("--lane-lef", help="the lane abstract that the top was laid out with")
    parser.add_argument("--power", help="sign-off configuration with the top's [power] sources")
    arguments = parser.parse_args()
    if arguments.top and not (arguments.lanes and arguments.lane_lef and arguments.power):
        parser.error("--top needs --lanes, --lane-lef and --power")

    failures = []

    def report(name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            failures.append(name)

    try:
        sizes = read_lef_sizes(arguments.lef_dir)
        design = read_def(arguments.def_path)
        chains = read_chains(arguments.chains)
        if not os.path.isdir(arguments.flow):
            raise Unreadable(f"no flow folder {arguments.flow}")
        if arguments.top:
            lane = read_lane_lef(arguments.lane_lef)
            sources = read_sources(arguments.power)
    except Unreadable as error:
        print(f"FAIL unreadable: {error}")
        return 2

    if arguments.top:
        boxes = lane_boxes(design, lane, report, arguments.lanes)
        if boxes:
            check_strip(design, sizes, boxes, report)
            check_top_pins(design, lane, boxes, arguments.lanes, report)
        bits = [4 * arguments.lanes, 4 * arguments.lanes + 1]
        check_chains(design, chains, report, numbers=bits, even=False)
        check_domains(design, chains, arguments.lanes, report)
        check_layers(design, arguments.flow, report, top_layer=TOP_LAYER_TOP, supply_pins_layer=None)
        check_mesh(design, sources, report)
        check_threshold_share(design, report)
        print(f"{len(failures)} failed: {' '.join(failures)}" if failures else "floorplan and scan targets met")
        return 1 if failures else 0

    check_utilization(design, sizes, report)
    check_keepouts(design, sizes, report)
    check_macros(design, sizes, report)
    check_pins(design, report)
    check_chains(design, chains, report)
    check_layers(design, arguments.flow, report)
    print(f"{len(failures)} failed: {' '.join(failures)}" if failures else "floorplan and scan targets met")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
