#!/usr/bin/env python3
import argparse
import os
import re
import sys

from check_floorplan import Unreadable, read_def, read_lef_sizes

HOLD_SHARE = 7.0        # percent of standard-cell area, under
SLVT_SHARE = 28.0       # percent of cells, at most
LANE_UTILIZATION = 66.0  # percent of the routed lane's core, at least
LANE = "trc_lane"
HOLD_BUFFER = re.compile(r"^(hold\d+|scan_out_delay_\d+)$")   # the repair's names, and the top's scan output delays
NOT_LOGIC = ("FILLER", "DECAP", "TAPCELL")
MACRO = re.compile(r"^fake")


class Level:
    """Standard cells of one level's final layout, blocks and macros aside."""

    def __init__(self, path, sizes):
        self.design = read_def(path)
        self.cells = {}
        unknown = set()
        for name, component in self.design["components"].items():
            master = component["master"]
            if master == LANE or MACRO.match(master):
                continue
            if master not in sizes:
                unknown.add(master)
                continue
            self.cells[name] = master
        if unknown:
            raise Unreadable(f"{path}: no LEF size for {sorted(unknown)[:5]}")
        if not self.cells:
            raise Unreadable(f"{path} holds no standard cells")
        self.sizes = sizes

    def area(self, names=None):
        names = self.cells if names is None else names
        return sum(self.sizes[self.cells[name]][0] * self.sizes[self.cells[name]][1] for name in names
                   if not self.cells[name].startswith("FILLER"))

    def hold_buffers(self):
        return [name for name in self.cells if HOLD_BUFFER.match(name)]

    def logic(self):
        return [master for master in self.cells.values() if not master.startswith(NOT_LOGIC)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-def", required=True, help="the lane's final DEF")
    parser.add_argument("--top-def", required=True, help="the top's final DEF")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    arguments = parser.parse_args()

    failures = []

    def report(name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            failures.append(name)

    levels = {}
    try:
        sizes = read_lef_sizes(arguments.lef_dir)
    except Unreadable as error:
        print(f"FAIL unreadable: {error}")
        return 2
    for level, path in (("lane", arguments.lane_def), ("top", arguments.top_def)):
        try:
            levels[level] = Level(path, sizes)
        except Unreadable as error:
            report(f"{level}_layout", False, str(error))
    lanes = None
    if "top" in levels:
        lanes = sum(1 for component in levels["top"].design["components"].values() if component["master"] == LANE)
        if not lanes:
            report("lane_count", False, f"{arguments.top_def} places no {LANE}")
            lanes = None

    # HOLD BUFFERS
    totals = {}
    for level, layout in levels.items():
        buffers = layout.hold_buffers()
        hold_area, cell_area = layout.area(buffers), layout.area()
        totals[level] = (hold_area, cell_area, len(buffers))
        report(f"hold_share_{level}", 100 * hold_area / cell_area < HOLD_SHARE,
               f"{100 * hold_area / cell_area:.2f}% ({len(buffers)} buffers, {hold_area:.1f} of {cell_area:.1f} um2; under {HOLD_SHARE:g})")
    if len(totals) == 2 and lanes:
        hold_area = lanes * totals["lane"][0] + totals["top"][0]
        cell_area = lanes * totals["lane"][1] + totals["top"][1]
        report("hold_share_all", 100 * hold_area / cell_area < HOLD_SHARE,
               f"{100 * hold_area / cell_area:.2f}% ({lanes} lanes and the top, {hold_area:.1f} of {cell_area:.1f} um2; under {HOLD_SHARE:g})")
    else:
        report("hold_share_all", False, "needs both levels and the lane count")

    # THRESHOLD FLAVOURS
    counts = {}
    for level, layout in levels.items():
        flavours = [master.rsplit("_", 1)[-1] for master in layout.logic()]
        counts[level] = (flavours.count("SL"), len(flavours))
        report(f"slvt_share_{level}", 100 * counts[level][0] / len(flavours) <= SLVT_SHARE,
               f"{100 * counts[level][0] / len(flavours):.1f}% of {len(flavours)} cells (at most {SLVT_SHARE:g})")
    if len(counts) == 2 and lanes:
        slvt = lanes * counts["lane"][0] + counts["top"][0]
        cells = lanes * counts["lane"][1] + counts["top"][1]
        report("slvt_share_all", 100 * slvt / cells <= SLVT_SHARE,
               f"{100 * slvt / cells:.1f}% of {cells} cells in {lanes} lanes and the top (at most {SLVT_SHARE:g})")
    else:
        report("slvt_share_all", False, "needs both levels and the lane count")

    # LANE UTILIZATION
    # Cells, taps and macros over the core, as the floorplan check counts them.
    if "lane" in levels:
        design = levels["lane"].design
        left, bottom, right, top = design["core"]
        used = 0.0
        for component in design["components"].values():
            master = component["master"]
            if not master.startswith(("FILLER", "DECAP")):
                used += sizes[master][0] * sizes[master][1]
        percent = 100 * used / ((right - left) * (top - bottom))
        report("lane_utilization", percent >= LANE_UTILIZATION,
               f"{percent:.1f}% of a {right - left:.2f} x {top - bottom:.2f} um core (at least {LANE_UTILIZATION:g})")
    else:
        report("lane_utilization", False, "no lane layout")

    print(f"FIGURES FAIL: {' '.join(failures)}" if failures else "FIGURES PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
