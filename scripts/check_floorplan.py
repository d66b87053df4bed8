#!/usr/bin/env python3
"""Holds a placed level and its flow settings to the floorplan and scan targets.

Reads the level's DEF, its settings file, the scan chain record and the placed
figures. Exits 1 with one line per miss.
"""

import argparse
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Targets of the specification by level
TARGETS = {
    "lane": {"aspect": 2.0, "utilization": 46.0, "top_layer": "M6", "chain_limit": 1500},
    "top": {"aspect": 5.8, "utilization": None, "top_layer": "M7", "chain_limit": 1500},
}
ASPECT_TOLERANCE = 0.10
# The floorplan is judged at placement, before the clock tree, repair and
# hold buffers add 2 to 3 points (lane run L8: 43.9% placed, 46.2% final),
# so it allows 4 points here; level_targets holds the final stage to 2
UTILIZATION_TOLERANCE = 4.0
SLVT_LIMIT = 28.0
LANE_DROP = 5.0
LANE_CHANNEL_LIMIT = 12.0


def read_settings(path):
    """Plain 'set name value' lines of a Tcl settings file."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if not match or match.group(2).startswith("["):
                continue
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                settings[match.group(1)] = value[1:-1].split()
            else:
                try:
                    settings[match.group(1)] = float(value)
                except ValueError:
                    settings[match.group(1)] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.exists(path):
            continue
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


class Def:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = set()
        with open(path) as handle:
            text = handle.read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = [int(value) / self.units for value in die.groups()]
        for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
            self.rows.append((x / self.units, y / self.units, (x + count_x * step_x) / self.units, y / self.units))
        self._components(self._section(text, "COMPONENTS"))
        self._pins(self._section(text, "PINS"))
        self._nets(self._section(text, "NETS"))
        special = self._section(text, "SPECIALNETS")
        self.special_layers = set(re.findall(r"\b(M\d+)\b", special))

    @staticmethod
    def _section(text, name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    def _components(self, section):
        for entry in section.split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
            if match:
                name, master, status, x, y, orient = match.groups()
                self.components[name] = {"master": master, "status": status, "x": int(x) / self.units,
                                         "y": int(y) / self.units, "orient": orient}
            else:
                match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
                if match:
                    self.components[match.group(1)] = {"master": match.group(2), "status": "UNPLACED"}

    def _pins(self, section):
        for entry in section.split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            if not name:
                continue
            layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            use = re.search(r"\+\s+USE\s+(\S+)", entry)
            self.pins[name.group(1)] = {
                "layer": layer.group(1) if layer else None,
                "x": int(place.group(1)) / self.units if place else None,
                "y": int(place.group(2)) / self.units if place else None,
                "use": use.group(1) if use else "SIGNAL",
            }

    def _nets(self, section):
        for entry in section.split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            if name:
                self.nets[name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)

    def side(self, pin):
        """Edge of a placed pin: north, south, east or west."""
        lx, ly, ux, uy = self.die
        place = self.pins[pin]
        if place["x"] is None:
            return None
        gaps = {"west": place["x"] - lx, "east": ux - place["x"], "south": place["y"] - ly, "north": uy - place["y"]}
        return min(gaps, key=gaps.get)


def base_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


class Checker:
    def __init__(self, level, layout, settings, sizes, chains, figures):
        self.level = level
        self.layout = layout
        self.settings = settings
        self.sizes = sizes
        self.chains = chains
        self.figures = figures
        self.target = TARGETS[level]
        self.misses = []

    def miss(self, text):
        self.misses.append(text)

    def box(self, name):
        component = self.layout.components[name]
        width, height = self.sizes[component["master"]]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component["x"], component["y"], component["x"] + width, component["y"] + height)

    def blocks(self, masters):
        return sorted((name for name, component in self.layout.components.items()
                       if component["master"] in masters), key=lambda name: self.layout.components[name].get("x", 0))

    def outline(self):
        lx, ly, ux, uy = self.layout.die
        aspect = (ux - lx) / (uy - ly)
        if abs(aspect / self.target["aspect"] - 1) > ASPECT_TOLERANCE:
            self.miss(f"aspect ratio {aspect:.2f}, target {self.target['aspect']}")
        for key, size in (("die_width", ux - lx), ("die_height", uy - ly)):
            if key in self.settings and abs(self.settings[key] - size) > 0.01:
                self.miss(f"die {key} {size} differs from the settings' {self.settings[key]}")

    def utilization(self):
        wanted = self.target["utilization"]
        if wanted is None:
            return
        used = self.figures.get("utilization_pct")
        if used is None:
            self.miss("no utilization figure")
        elif abs(used - wanted) > UTILIZATION_TOLERANCE:
            self.miss(f"utilization {used}%, target {wanted}% within {UTILIZATION_TOLERANCE}")
        slvt = self.figures.get("slvt_pct")
        if slvt is None or slvt > SLVT_LIMIT:
            self.miss(f"SLVT share {slvt}%, limit {SLVT_LIMIT}%")

    def keep_outs(self):
        halo = self.settings.get("macro_halo", 0.0)
        macros = self.blocks(self.settings.get("macro_masters", []) + self.settings.get("hard_blocks", []))
        for name in macros:
            if self.layout.components[name]["status"] not in ("FIXED", "FIRM"):
                self.miss(f"macro {name} is not fixed")
            lx, ly, ux, uy = self.box(name)
            kept = (lx - halo + 0.001, ly - halo + 0.001, ux + halo - 0.001, uy + halo - 0.001)
            for row in self.layout.rows:
                row_box = (row[0], row[1], row[2], row[1] + 0.27)
                if overlaps(kept, row_box):
                    self.miss(f"a row at y {row[1]} enters the keep-out of {name}")
                    break
            for other, component in self.layout.components.items():
                if other == name or component.get("x") is None or component["master"] not in self.sizes:
                    continue
                if overlaps(kept, self.box(other)):
                    self.miss(f"{other} lies in the keep-out of {name}")
                    break

    def lane_macros(self):
        macros = self.blocks(self.settings.get("macro_masters", []))
        if len(macros) != 8:
            self.miss(f"{len(macros)} register file macros, 8 wanted")
            return
        channel = self.settings.get("macro_pair_channel", 8.0)
        for pair in range(0, len(macros), 2):
            west, east = macros[pair], macros[pair + 1]
            orients = (self.layout.components[west]["orient"], self.layout.components[east]["orient"])
            # The kit's pins sit on the west edge in R0, so a facing pair is
            # a mirrored macro west of an upright one
            if orients != ("FN", "N"):
                self.miss(f"macros {west} and {east} do not face each other ({orients[0]}, {orients[1]})")
            gap = self.box(east)[0] - self.box(west)[2]
            if abs(gap - channel) > 1.0:
                self.miss(f"channel between {west} and {east} is {gap:.2f} um, {channel} wanted")
            core_bottom = self.layout.die[1] + self.settings.get("core_margin", 0.0)
            if self.box(west)[1] - core_bottom > self.settings.get("macro_south_gap", 0.0) + 1.0:
                self.miss(f"macro {west} is not at the south edge")

    def top_macros(self):
        lanes = self.blocks(self.settings.get("hard_blocks", []))
        if len(lanes) != 4:
            self.miss(f"{len(lanes)} lanes placed, 4 wanted")
            return
        if lanes != sorted(lanes):
            self.miss(f"lanes out of order from the west: {' '.join(lanes)}")
        top = self.layout.die[3]
        for index, name in enumerate(lanes):
            drop = top - self.box(name)[3]
            if abs(drop - LANE_DROP) > 0.5:
                self.miss(f"{name} lies {drop:.2f} um below the north edge, {LANE_DROP} wanted")
            if index:
                channel = self.box(name)[0] - self.box(lanes[index - 1])[2]
                if channel > LANE_CHANNEL_LIMIT or channel < 0:
                    self.miss(f"channel of {channel:.2f} um west of {name}, at most {LANE_CHANNEL_LIMIT}")
        rams = self.blocks(self.settings.get("macro_masters", []))
        for name in rams:
            if self.layout.components[name]["orient"] not in ("FN", "FS"):
                self.miss(f"checkpoint macro {name} does not face east")
            if self.box(name)[2] > self.box(lanes[0])[0]:
                self.miss(f"checkpoint macro {name} is not at the west end")

    def expected_side(self, pin):
        base = base_name(pin)
        if self.level == "lane":
            if base.startswith(("opd_", "wb_")):
                return "north"
            if base.startswith(("ctl_", "sts_", "scan_")) or base in ("clk", "rst_n"):
                return "south"
            return None
        if base.startswith(("ren_", "iss_")):
            return "west"
        if base.startswith("axi_"):
            return "east"
        if base == "ld_in":
            return "south"
        if base.startswith(("opd_", "wb_", "ld_out")):
            return "north"
        return None

    def pin_sides(self):
        lx, ly, ux, uy = self.layout.die
        centre = (lx + ux) / 2
        for pin, place in self.layout.pins.items():
            if place["use"] in ("POWER", "GROUND"):
                continue
            if place["x"] is None:
                self.miss(f"pin {pin} is not placed")
                continue
            wanted = self.expected_side(pin)
            side = self.layout.side(pin)
            if wanted and side != wanted:
                self.miss(f"pin {pin} on the {side} edge, {wanted} wanted")
            base = base_name(pin)
            central = (self.level == "lane" and base in ("clk", "rst_n")) or \
                      (self.level == "top" and base in ("ld_in", "ld_out", "wb_valid", "wb_tag", "wb_credit"))
            if central and abs(place["x"] - centre) > 0.15 * (ux - lx):
                self.miss(f"pin {pin} is {place['x'] - centre:.1f} um off the centre")

    def layers(self):
        order = lambda layer: int(layer[1:])
        top = self.target["top_layer"]
        signal = self.settings.get("signal_layers", [])
        if not signal or order(signal[-1]) > order(top):
            self.miss(f"signal routing up to {signal[-1] if signal else None}, limit {top}")
        if self.settings.get("supply_pin_layer") != top:
            self.miss(f"supply pins on {self.settings.get('supply_pin_layer')}, {top} wanted")
        for pin, place in self.layout.pins.items():
            if place["layer"] and order(place["layer"]) > order(top):
                self.miss(f"pin {pin} on {place['layer']}, above {top}")
        for layer in self.layout.special_layers:
            if order(layer) > order(top):
                self.miss(f"supply grid on {layer}, above {top}")
        if self.level == "lane":
            supply_pins = {place["layer"] for place in self.layout.pins.values() if place["use"] in ("POWER", "GROUND")}
            if supply_pins != {top}:
                self.miss(f"supply pins on {sorted(supply_pins)}, {top} wanted")

    def scan(self):
        clocks = self.settings.get("scan_chain_clocks", [])
        if len(self.chains) != len(clocks):
            self.miss(f"{len(self.chains)} chains recorded, {len(clocks)} wanted")
        owner = {}
        for net, connections in self.layout.nets.items():
            for component, pin in connections:
                owner[(component, pin)] = net
        scan_flops = {name for name, component in self.layout.components.items() if component["master"].startswith("SDFH")}
        walked = 0
        for index, clock in enumerate(clocks):
            record = self.chains.get(index)
            if record is None:
                self.miss(f"chain {index} is not recorded")
                continue
            if record["length"] > self.target["chain_limit"]:
                self.miss(f"chain {index} is recorded with {record['length']} flops, limit {self.target['chain_limit']}")
            if record["clock"] != clock:
                self.miss(f"chain {index} on {record['clock']}, {clock} wanted")
            net = owner.get(("PIN", f"scan_in[{index}]"))
            if net is None:
                self.miss(f"chain {index} has no scan input net")
                continue
            length = 0
            seen = set()
            while True:
                loads = self.through_buffers(net, owner)
                if ("PIN", f"scan_out[{index}]") in loads:
                    break
                following = [component for component, pin in loads if pin == "SI" and component not in seen]
                if len(following) != 1:
                    self.miss(f"chain {index} breaks after {length} flops")
                    break
                seen.add(following[0])
                length += 1
                net = owner.get((following[0], "QN"))
                if net is None:
                    self.miss(f"chain {index} breaks after {length} flops")
                    break
            if length > self.target["chain_limit"]:
                self.miss(f"chain {index} has {length} flops, limit {self.target['chain_limit']}")
            if length != record["length"]:
                self.miss(f"chain {index} walks {length} flops, the record says {record['length']}")
            walked += length
        if walked != len(scan_flops):
            self.miss(f"chains hold {walked} of {len(scan_flops)} scan flops")
        plain = [name for name, component in self.layout.components.items() if component["master"].startswith("DFF")]
        if plain:
            self.miss(f"{len(plain)} flops without scan, such as {plain[0]}")

    def through_buffers(self, net, owner):
        """Loads of a net, looking through the buffers and inverters that repair inserts."""
        loads = []
        pending = [net]
        while pending:
            current = pending.pop()
            for component, pin in self.layout.nets.get(current, []):
                master = self.layout.components.get(component, {}).get("master", "")
                if master.startswith(("BUF", "INV")) and pin == "A":
                    following = owner.get((component, "Y"))
                    if following is not None:
                        pending.append(following)
                else:
                    loads.append((component, pin))
        return loads

    def run(self):
        self.outline()
        self.utilization()
        self.keep_outs()
        if self.level == "lane":
            self.lane_macros()
        else:
            self.top_macros()
        self.pin_sides()
        self.layers()
        self.scan()
        return self.misses


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 5 and words[0] == "chain":
                chains[int(words[1])] = {"clock": words[2], "length": int(words[3])}
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(TARGETS), required=True)
    parser.add_argument("--def", dest="def_file", help="placed DEF (default build/LEVEL/place.def)")
    parser.add_argument("--settings", help="settings file (default flow/LEVEL.cfg.tcl)")
    parser.add_argument("--chains", help="scan chain record (default build/LEVEL/scan/chains.txt)")
    parser.add_argument("--figures", help="placed figures (default build/LEVEL/place/figures.json)")
    arguments = parser.parse_args()

    level = arguments.level
    def_file = arguments.def_file or os.path.join(ROOT, "build", level, "place.def")
    settings_file = arguments.settings or os.path.join(ROOT, "flow", f"{level}.cfg.tcl")
    chains_file = arguments.chains or os.path.join(ROOT, "build", level, "scan", "chains.txt")
    figures_file = arguments.figures or os.path.join(ROOT, "build", level, "place", "figures.json")
    for path in (def_file, settings_file, chains_file, figures_file):
        if not os.path.exists(path):
            sys.exit(f"check_floorplan: {path} is missing")

    settings = read_settings(settings_file)
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(lef_dir, name) for name in sorted(os.listdir(lef_dir))]
    lefs.append(os.path.join(ROOT, "build", "abstract", "prf_lane.lef"))
    with open(figures_file) as handle:
        figures = json.load(handle)

    checker = Checker(level, Def(def_file), settings, read_lef_sizes(lefs), read_chains(chains_file), figures)
    misses = checker.run()
    for text in misses:
        print(f"MISS {level}: {text}")
    if misses:
        sys.exit(1)
    print(f"floorplan and scan of {level}: all targets met ({len(checker.layout.components)} components, "
          f"{len(checker.chains)} chains)")


if __name__ == "__main__":
    main()
