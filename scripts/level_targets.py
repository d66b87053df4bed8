#!/usr/bin/env python3
"""Holds the latest layout of each level to the outline, utilization, Vt, channel and clock targets."""

import argparse
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402

ROOT = check_floorplan.ROOT
STAGES = ("final", "route", "cts", "place")
PHYSICAL_CELLS = re.compile(r"^(FILLER|TAPCELL|DECAP)")

# Targets of the specification
ASPECT = {"lane": 2.0, "top": 6.0}
LANE_UTILIZATION = 46.0
# The lane is held to its target within 2 points at the final stage
LANE_UTILIZATION_TOLERANCE = 2.0
SLVT_LIMIT = check_floorplan.SLVT_LIMIT
UTILIZATION_TOLERANCE = check_floorplan.UTILIZATION_TOLERANCE
ASPECT_TOLERANCE = check_floorplan.ASPECT_TOLERANCE

# Port registers stay within 5% of the period or 30 ps of the mean arrival,
# whichever is wider, as the sign-off limits give for ASAP7
SKEW_PERIOD_SHARE = 0.05
SKEW_FLOOR_PS = 30.0


def latest_stage(level):
    for stage in STAGES:
        if os.path.exists(os.path.join(ROOT, "build", level, f"{stage}.def")):
            return stage
    return None


def placement_only(source, destination):
    """Copy of a DEF without its wiring, which the targets here do not need."""
    skipping = False
    with open(source) as reader, open(destination, "w") as writer:
        for line in reader:
            if re.match(r"^(SPECIALNETS|NETS)\s+\d+", line):
                skipping = True
                continue
            if skipping:
                if re.match(r"^END (SPECIALNETS|NETS)", line):
                    skipping = False
                continue
            writer.write(line)


def lef_sizes():
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    paths = [os.path.join(lef_dir, name) for name in sorted(os.listdir(lef_dir))]
    paths.append(os.path.join(ROOT, "build", "abstract", "prf_lane.lef"))
    return check_floorplan.read_lef_sizes(paths)


def periods_ps():
    with open(os.path.join(ROOT, "signoff", "prf_top.limits.toml"), "rb") as handle:
        limits = tomllib.load(handle)
    periods = {}
    for entry in limits["timing"]["clock"]:
        if "func" in entry.get("modes", ["func"]) and "period_ns" in entry:
            for name in entry["name"]:
                periods.setdefault(name, entry["period_ns"] * 1000.0)
    return periods


class Level:
    def __init__(self, level, stage, def_file, sizes, out):
        self.level = level
        self.stage = stage
        self.misses = []
        self.lines = []
        trimmed = os.path.join(out, f"{level}_{stage}_placement.def")
        placement_only(def_file, trimmed)
        self.layout = check_floorplan.Def(trimmed)
        self.sizes = sizes
        self.settings = check_floorplan.read_settings(os.path.join(ROOT, "flow", f"{level}.cfg.tcl"))

    def miss(self, text):
        self.misses.append(text)

    def outline(self):
        lx, ly, ux, uy = self.layout.die
        width = ux - lx
        height = uy - ly
        aspect = width / height
        self.lines.append(f"outline {width:.3f} x {height:.3f} um, aspect {aspect:.2f}:1 (target about {ASPECT[self.level]:g}:1)")
        if width <= height:
            self.miss(f"the long edge is not north ({width:.1f} x {height:.1f} um)")
        if abs(aspect / ASPECT[self.level] - 1) > ASPECT_TOLERANCE:
            self.miss(f"aspect {aspect:.2f}:1, target about {ASPECT[self.level]:g}:1 within {ASPECT_TOLERANCE:.0%}")

    def cells(self):
        """Utilization of the core and the SLVT share of the logic cells."""
        core = self.settings.get("core_margin", 0.0)
        lx, ly, ux, uy = self.layout.die
        core_area = (ux - lx - 2 * core) * (uy - ly - 2 * core)
        logic = 0
        slvt = 0
        cell_area = 0.0
        block_area = 0.0
        blocks = set(self.settings.get("macro_masters", [])) | set(self.settings.get("hard_blocks", []))
        for component in self.layout.components.values():
            master = component["master"]
            width, height = self.sizes.get(master, (0.0, 0.0))
            if master in blocks:
                block_area += width * height
                continue
            if master.startswith(("FILLER", "DECAP")):
                continue
            cell_area += width * height
            if PHYSICAL_CELLS.match(master):
                continue
            logic += 1
            if master.endswith("_SL"):
                slvt += 1
        utilization = 100.0 * (cell_area + block_area) / core_area
        share = 100.0 * slvt / logic if logic else 0.0
        self.lines.append(f"utilization {utilization:.1f}% ({cell_area:.0f} um2 of cells and taps, "
                          f"{block_area:.0f} um2 of macros and blocks, core {core_area:.0f} um2)")
        self.lines.append(f"SLVT {slvt} of {logic} logic cells, {share:.1f}% (at most {SLVT_LIMIT:g}%)")
        if self.level == "lane" and abs(utilization - LANE_UTILIZATION) > LANE_UTILIZATION_TOLERANCE:
            self.miss(f"utilization {utilization:.1f}%, target {LANE_UTILIZATION:g}% within "
                      f"{LANE_UTILIZATION_TOLERANCE:g} points")
        if share > SLVT_LIMIT:
            self.miss(f"SLVT share {share:.1f}%, limit {SLVT_LIMIT:g}%")

    def lanes(self):
        """Channels and the row along the north edge, by the floorplan check's own rules."""
        checker = check_floorplan.Checker("top", self.layout, self.settings, self.sizes, {}, {})
        checker.top_macros()
        names = checker.blocks(self.settings.get("hard_blocks", []))
        boxes = [checker.box(name) for name in names]
        channels = [boxes[index][0] - boxes[index - 1][2] for index in range(1, len(boxes))]
        bottoms = {round(box[1], 3) for box in boxes}
        self.lines.append(f"lanes {' '.join(names)}, channels {' '.join(f'{width:.2f}' for width in channels)} um "
                          f"(at most {check_floorplan.LANE_CHANNEL_LIMIT:g}), "
                          f"{self.layout.die[3] - max(box[3] for box in boxes):.2f} to "
                          f"{self.layout.die[3] - min(box[3] for box in boxes):.2f} um below the north edge")
        if len(bottoms) != 1:
            self.miss(f"lanes not in one row (bottom edges at {sorted(bottoms)})")
        self.misses.extend(checker.misses)

    def run(self):
        self.outline()
        self.cells()
        if self.level == "top":
            self.lanes()
        return self.misses


def clock_targets(path, periods):
    """Insertion delay and skew by level, and the port registers against the mean arrival across the hierarchy."""
    lines = []
    misses = []
    arrivals = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            clock, level, register, early, late, port = line.split()
            arrivals.setdefault(clock, []).append((level, register, (float(early) + float(late)) / 2, port == "1"))
    if not arrivals:
        return lines, [f"no register clock arrivals in {path}"]
    for clock, entries in sorted(arrivals.items()):
        mean = sum(entry[2] for entry in entries) / len(entries)
        window = max(SKEW_PERIOD_SHARE * periods[clock], SKEW_FLOOR_PS)
        lines.append(f"clock {clock}: {len(entries)} registers, mean arrival {mean:.1f} ps across the hierarchy, "
                     f"port window +-{window:.1f} ps")
        for level in sorted({entry[0] for entry in entries}):
            own = [entry for entry in entries if entry[0] == level]
            times = [entry[2] for entry in own]
            ports = [entry for entry in own if entry[3]]
            level_mean = sum(times) / len(times)
            text = (f"  {level:8s} {len(own):6d} registers, insertion {min(times):.1f} to {max(times):.1f} ps "
                    f"(mean {level_mean:.1f}, {level_mean - mean:+.1f} against the whole), skew {max(times) - min(times):.1f} ps")
            if ports:
                worst = max(ports, key=lambda entry: abs(entry[2] - mean))
                text += f", {len(ports)} port registers, furthest {worst[2] - mean:+.1f} ps ({worst[1]})"
                if abs(worst[2] - mean) > window:
                    outside = sum(1 for entry in ports if abs(entry[2] - mean) > window)
                    misses.append(f"clock {clock}: {outside} port registers of {level} lie outside +-{window:.1f} ps "
                                  f"of the mean arrival, up to {worst[2] - mean:+.1f} ps at {worst[1]}")
            lines.append(text)
    return lines, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("lane", "top"), action="append", help="default: both")
    parser.add_argument("--stage", help="place, cts, route or final (default: the latest that exists)")
    parser.add_argument("--def", dest="def_file", help="DEF of a single level")
    parser.add_argument("--clock", action="append", help="register clock arrivals of a flat timing run "
                                                         "(default build/own/flat/clock_STAGE_SS.txt and _FF.txt)")
    parser.add_argument("--out", help="work folder (default build/own/targets)")
    arguments = parser.parse_args()

    out = os.path.abspath(arguments.out or os.path.join(ROOT, "build", "own", "targets"))
    os.makedirs(out, exist_ok=True)
    sizes = lef_sizes()
    levels = arguments.level or ["lane", "top"]
    if arguments.def_file and len(levels) != 1:
        sys.exit("level_targets: --def needs one --level")
    misses = []
    stages = {}
    for level in levels:
        stage = arguments.stage or latest_stage(level)
        def_file = arguments.def_file or (stage and os.path.join(ROOT, "build", level, f"{stage}.def"))
        if not def_file or not os.path.exists(def_file):
            misses.append(f"{level}: could not run, no DEF of stage {stage or 'place or later'}")
            continue
        stages[level] = stage
        checked = Level(level, stage, def_file, sizes, out)
        level_misses = checked.run()
        print(f"{level} ({os.path.relpath(def_file, ROOT)}):")
        for line in checked.lines:
            print(f"  {line}")
        misses.extend(f"{level}: {text}" for text in level_misses)

    # Clock figures need the tree and the flat timing runs of the same stage
    stage = stages.get("top") or arguments.stage
    if "top" in levels:
        if stage not in ("cts", "route", "final"):
            misses.append(f"clock: could not run, the top has no clock tree at stage {stage}")
        else:
            paths = arguments.clock or [os.path.join(ROOT, "build", "own", "flat", f"clock_{stage}_{corner}.txt")
                                        for corner in ("SS", "FF")]
            for path in paths:
                if not os.path.exists(path):
                    misses.append(f"clock: could not run, {os.path.relpath(path, ROOT)} is missing (flat timing first)")
                    continue
                lines, clock_misses = clock_targets(path, periods_ps())
                print(f"clock arrivals ({os.path.relpath(path, ROOT)}):")
                for line in lines:
                    print(f"  {line}")
                misses.extend(clock_misses)

    for text in misses:
        print(f"MISS {text}")
    if misses:
        print(f"level_targets: FAIL, {len(misses)} misses")
        sys.exit(1)
    print("level_targets: PASS")


if __name__ == "__main__":
    main()
