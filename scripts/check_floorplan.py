#!/usr/bin/env python3
"""Hold the placed lane and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys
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
INVERTERS = re.compile(r"^(INV|CKINV)")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
SYNC_FIRST_STAGE = re.compile(r"\.stage1(\\?\[|\$|$)")

SOUTH = re.compile(r"^(s_axis_|scan_in|scan_out)")
WEST = re.compile(r"^west_")
EAST = re.compile(r"^east_")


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
    for match in re.finditer(r"^(COMPONENTS|PINS|SPECIALNETS|NETS) \d+ ;(.*?)^END \1", text, re.M | re.S):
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
    design["net_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", parts["NETS"]))
    design["supply_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", parts.get("SPECIALNETS", "")))
    return design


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

    def reached(self, net):
        """Pins that a net reaches through buffers and inverter pairs, with the same polarity."""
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
                if pin == "A" and (BUFFERS.match(master) or INVERTERS.match(master)):
                    output = self.net_of.get((owner, "Y"))
                    if output:
                        queue.append((output, inverted ^ bool(INVERTERS.match(master))))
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


def check_chains(design, chains, report):
    netlist = Netlist(design)
    components = design["components"]
    flops = {name for name, c in components.items() if FLOP.match(c["master"])}
    plain = sorted(name for name in flops if not components[name]["master"].startswith("SDFH"))
    report("scan_flops", not plain, f"{len(plain)} flops without scan {plain[:3]}")

    lengths = [len(chains.get(number, [])) for number in range(CHAIN_COUNT)]
    report("chain_count", len(chains) == CHAIN_COUNT and min(lengths) > 0 and max(lengths) - min(lengths) <= 1,
           f"{len(chains)} chains of {lengths}")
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
            if not source or ("PIN", f"scan_out[{number}]") not in netlist.reached(source):
                broken.append(f"chain {number} does not end on scan_out[{number}]")
            if SYNC_FIRST_STAGE.search(names[-1]):
                broken.append(f"chain {number} ends on a synchronizer's first stage {names[-1]}")
    report("chain_links", not broken, "; ".join(broken[:4]) or "every chain runs from scan_in to scan_out on scan_en")


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match[1]) if match else None


def check_layers(design, flow_dir, report):
    settings = []
    for path in sorted(glob.glob(os.path.join(flow_dir, "*.tcl"))):
        with open(path) as handle:
            for line in handle:
                settings += re.findall(r"-(signal|clock) M(\d+)-M(\d+)", line) if "set_routing_layers" in line else []
    if not settings:
        report("routing_layers", False, f"no set_routing_layers in {flow_dir}")
    else:
        high = max(int(top) for _, _, top in settings)
        report("routing_layers", high <= TOP_LAYER, f"flow routes up to M{high}")
    pin_layers = {layer for pin in design["pins"].values() for layer in pin["layers"]}
    used = pin_layers | design["net_layers"] | design["supply_layers"]
    above = sorted(layer for layer in used if (layer_number(layer) or 0) > TOP_LAYER)
    report("layout_layers", not above, f"shapes on {above}" if above else f"pins, wires and grid within M1 to M{TOP_LAYER}")
    supply_pins = {layer for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND") for layer in pin["layers"]}
    report("supply_pins", supply_pins == {f"M{TOP_LAYER}"}, f"supply pins on {sorted(supply_pins)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--flow", required=True)
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    arguments = parser.parse_args()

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
    except Unreadable as error:
        print(f"FAIL unreadable: {error}")
        return 2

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
