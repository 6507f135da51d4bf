#!/usr/bin/env python3
"""Hold a floorplan and a placed design to the floorplan and scan targets."""

import argparse
import re
import sys

ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270",
                "FE": "MYR90", "FW": "MXR90"}
# Bank 0 and 1 sit in the north row, flipped so that address and clock face the band; the
# even bank of each pair is mirrored so that its data pins face the slice's spine.
BANK_ORIENTATION = {0: "R180", 1: "MX", 2: "MY", 3: "R0"}
NORTH_BANKS = {0, 1}
TOLERANCE_UM = 0.1
# One site (0.054 um) on a 283.5 um die moves the ratio by 0.0002.
ASPECT_TOLERANCE = 0.0002


def read_settings(path):
    settings = {}
    with open(path) as source:
        for line in source:
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "outputs": set(), "pins": set()}
                elif name and words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"].add(pin)
                elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    masters[name]["outputs"].add(pin)
                elif name and pin and words[:2] == ["END", pin]:
                    pin = None
    return masters


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}}
    with open(path) as source:
        text = source.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    design["die"] = die
    design["rows"] = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\S+)\s+(\S+)",
                             text, re.M):
        x, y, count, lines, step_x, step_y = (float(value) for value in match.groups())
        design["rows"].append((x / units, y / units, (x + count * step_x) / units, y / units))
    for section in ("COMPONENTS", "PINS", "NETS"):
        match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
        body = match.group(1) if match else ""
        for statement in body.split(";"):
            words = statement.split()
            if not words or words[0] != "-":
                continue
            if section == "COMPONENTS":
                entry = {"master": words[2], "placed": False}
                match = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", statement)
                if match:
                    entry.update(placed=True, x=float(match.group(2)) / units, y=float(match.group(3)) / units,
                                 orient=ORIENTATIONS[match.group(4)])
                design["components"][words[1]] = entry
            elif section == "PINS":
                entry = {"net": words[4] if len(words) > 4 and words[3] == "NET" else None, "layer": None}
                direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
                entry["direction"] = direction.group(1) if direction else None
                layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
                place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)", statement)
                if layer:
                    entry["layer"] = layer.group(1)
                if place:
                    entry["x"] = float(place.group(2)) / units
                    entry["y"] = float(place.group(3)) / units
                design["pins"][words[1]] = entry
            else:
                connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
                design["nets"][words[1]] = connections
    return design


def unescape(name):
    return name.replace("\\", "")


class Checker:
    def __init__(self, settings, masters):
        self.settings = settings
        self.masters = masters
        self.failures = []
        self.figures = {}

    def fail(self, text):
        self.failures.append(text)

    def core(self, design):
        margin_x = float(self.settings["core_margin_x"])
        margin_y = float(self.settings["core_margin_y"])
        left, bottom, right, top = design["die"]
        return left + margin_x, bottom + margin_y, right - margin_x, top - margin_y

    def box(self, component):
        width, height = self.masters[component["master"]]["size"]
        if component["orient"] in ("R90", "R270", "MYR90", "MXR90"):
            width, height = height, width
        return component["x"], component["y"], component["x"] + width, component["y"] + height

    def is_macro(self, master):
        return self.masters.get(master, {}).get("class", "").startswith("BLOCK")

    def check_outline(self, design):
        target = float(self.settings["aspect_ratio"])
        die_left, die_bottom, die_right, die_top = design["die"]
        die_width, die_height = die_right - die_left, die_top - die_bottom
        die_aspect = die_width / die_height
        self.figures["die_um"] = f"{die_width:.2f} x {die_height:.2f}"
        self.figures["die_aspect"] = f"{die_aspect:.4f}"
        # The die is the outline that the SoC sees; it must be the planned ratio to the grid.
        if abs(die_aspect - target) > ASPECT_TOLERANCE:
            self.fail(f"die aspect ratio {die_aspect:.4f} ({die_width:.3f} x {die_height:.3f} um), planned {target}")
        left, bottom, right, top = self.core(design)
        width, height = right - left, top - bottom
        aspect = width / height
        self.figures["core_um"] = f"{width:.2f} x {height:.2f}"
        self.figures["aspect"] = f"{aspect:.4f}"
        if abs(aspect - target) > ASPECT_TOLERANCE:
            self.fail(f"core aspect ratio {aspect:.4f}, planned {target}")
        frozen = (float(self.settings["frozen_core_width"]), float(self.settings["frozen_core_height"]))
        if abs(width - frozen[0]) > TOLERANCE_UM or abs(height - frozen[1]) > TOLERANCE_UM:
            self.fail(f"core {width:.3f} x {height:.3f} um, frozen at {frozen[0]} x {frozen[1]}")
        area = 0.0
        for name, component in design["components"].items():
            master = self.masters.get(component["master"])
            if master is None:
                self.fail(f"{unescape(name)}: no LEF for {component['master']}")
                continue
            if "WELLTAP" in master["class"] or "ENDCAP" in master["class"]:
                continue
            area += master["size"][0] * master["size"][1]
        utilization = area / (width * height)
        self.figures["utilization"] = f"{utilization:.4f}"
        target = float(self.settings["target_utilization"])
        if abs(utilization - target) > 0.005:
            self.fail(f"utilization {utilization:.4f} at the floorplan, planned {target}")

    def check_macros(self, design):
        left, bottom, right, top = self.core(design)
        west = float(self.settings["west_column_width"])
        pitch = (right - left - west) / 4
        count = 0
        for name, component in design["components"].items():
            if not self.is_macro(component["master"]):
                continue
            count += 1
            label = unescape(name)
            if not component["placed"]:
                self.fail(f"{label} is not placed")
                continue
            x0, y0, x1, y1 = self.box(component)
            north = abs(y1 - top) <= TOLERANCE_UM
            south = abs(y0 - bottom) <= TOLERANCE_UM
            if component["master"] == "fakeram_256x64":
                if component["orient"] != "R180" or x0 > left + west or not y0 >= top - 84.0 - TOLERANCE_UM:
                    self.fail(f"{label}: control store {component['orient']} at ({x0:.2f}, {y0:.2f}), "
                              "planned R180 in the west column of the north row")
                continue
            slice_match = re.search(r"g_slice(?:\\?\[(\d+)\\?\]|_(\d+)_)", name)
            bank_match = re.search(r"g_bank(?:\\?\[(\d+)\\?\]|_(\d+)_)", name)
            if not slice_match or not bank_match:
                self.fail(f"{label}: no slice or bank index in the name")
                continue
            word = int(slice_match.group(1) or slice_match.group(2))
            bank = int(bank_match.group(1) or bank_match.group(2))
            if component["orient"] != BANK_ORIENTATION[bank]:
                self.fail(f"{label}: orientation {component['orient']}, planned {BANK_ORIENTATION[bank]}")
            if (bank in NORTH_BANKS and not north) or (bank not in NORTH_BANKS and not south):
                self.fail(f"{label}: bank {bank} is not flush with the {'north' if bank in NORTH_BANKS else 'south'} edge")
            slice_left = left + west + word * pitch
            if x0 < slice_left - TOLERANCE_UM or x1 > slice_left + pitch + TOLERANCE_UM:
                self.fail(f"{label}: x {x0:.2f}-{x1:.2f} is outside word slice {word}")
        self.figures["macros"] = count
        if count != 18:
            self.fail(f"{count} macros, planned 18")

    def check_halos(self, design, legal):
        halo = float(self.settings["macro_halo"]) - TOLERANCE_UM
        macros = [self.box(c) for c in design["components"].values() if self.is_macro(c["master"]) and c["placed"]]
        row_height = 0.27
        rows = [(x0, y0, x1, y0 + row_height) for x0, y0, x1, _ in design["rows"]]
        crowded = [row for row in rows if any(
            row[0] < m1 + halo and m0 - halo < row[2] and row[1] < n1 + halo and n0 - halo < row[3]
            for m0, n0, m1, n1 in macros)]
        if crowded:
            self.fail(f"{len(crowded)} rows reach into a macro keep-out, such as {crowded[0]}")
        if not legal:
            return
        intruders = []
        for name, component in design["components"].items():
            if self.is_macro(component["master"]) or not component["placed"]:
                continue
            x0, y0, x1, y1 = self.box(component)
            for m0, n0, m1, n1 in macros:
                if x0 < m1 + halo and m0 - halo < x1 and y0 < n1 + halo and n0 - halo < y1:
                    intruders.append(unescape(name))
                    break
        if intruders:
            self.fail(f"{len(intruders)} cells inside a macro keep-out, such as {', '.join(intruders[:3])}")

    def check_pins(self, design):
        left, bottom, right, top = self.core(design)
        die_left, die_bottom, die_right, die_top = design["die"]
        west = float(self.settings["west_column_width"])
        allowed = {self.settings["pin_layer_horizontal"], self.settings["pin_layer_vertical"]}
        sides = {}
        for name, pin in design["pins"].items():
            label = unescape(name)
            if pin["net"] in ("VDD", "VSS") or "x" not in pin:
                if pin["net"] not in ("VDD", "VSS"):
                    self.fail(f"pin {label} is not placed")
                continue
            if pin["layer"] not in allowed:
                self.fail(f"pin {label} on {pin['layer']}, not a pin layer")
            x, y = pin["x"], pin["y"]
            if label.startswith("s_axis_"):
                side, fits = "west", abs(x - die_left) <= 1.0
            elif label.startswith("m_axis_"):
                side, fits = "east", abs(x - die_right) <= 1.0
            elif label in ("core_clk", "core_rst_n"):
                side, fits = "southwest corner", abs(y - die_bottom) <= 1.0 and x <= left + 3.0
            elif label.startswith(("h", "scan_")):
                side, fits = "south host column", abs(y - die_bottom) <= 1.0 and x <= left + west
            else:
                self.fail(f"pin {label} belongs to no interface")
                continue
            sides[side] = sides.get(side, 0) + 1
            if not fits:
                self.fail(f"pin {label} at ({x:.2f}, {y:.2f}) is not on the {side}")
        self.figures["pins"] = sides

    def check_layers(self):
        order = [f"M{level}" for level in range(1, 10)]
        for key in ("signal_layers", "clock_layers"):
            layers = self.settings[key].split()
            if order.index(layers[-1]) > order.index("M7"):
                self.fail(f"{key} {layers} reach above M7")

    def check_chains(self, design):
        components = design["components"]
        driver = {}
        loads = {}
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                if inst == "PIN":
                    continue
                master = self.masters.get(components.get(inst, {}).get("master"), {})
                if pin in master.get("outputs", ()):
                    driver[net] = (inst, pin)
                loads[(inst, pin)] = net
        pin_net = {}
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                if inst == "PIN":
                    pin_net[pin] = net
        port_of_net = {net: pin for pin, net in pin_net.items()
                       if design["pins"].get(pin, {}).get("direction") == "INPUT"}

        def source(net, through):
            for _ in range(64):
                if net in port_of_net:
                    return ("port", port_of_net[net])
                if net not in driver:
                    return ("none", net)
                inst, pin = driver[net]
                master = components[inst]["master"]
                if master.startswith("SDF"):
                    return ("flop", inst)
                step = next((name for name in through if (inst, name) in loads), None)
                if step is None:
                    return ("cell", inst)
                net = loads[(inst, step)]
            return ("none", net)

        scan_flops = {name for name, c in components.items() if c["master"].startswith("SDF")}
        chained = set()
        lengths = {}
        scan_outs = sorted((unescape(p) for p in design["pins"] if unescape(p).startswith("scan_out")),
                           key=lambda p: int(re.search(r"\d+", p).group()))
        for port in scan_outs:
            index = int(re.search(r"\d+", port).group())
            net = next((net for pin, net in pin_net.items() if unescape(pin) == port), None)
            kind, what = source(net, ("A",)) if net else ("none", None)
            members = []
            while kind == "flop":
                if what in chained:
                    self.fail(f"chain {index} meets flop {unescape(what)} a second time")
                    break
                members.append(what)
                chained.add(what)
                kind, what = source(loads.get((what, "SI")), ("A",))
            if kind != "port" or unescape(what) != f"scan_in[{index}]":
                self.fail(f"chain {index} starts at {kind} {unescape(str(what))}, not at scan_in[{index}]")
                continue
            clocks = {source(loads.get((flop, "CLK")), ("CLK", "A"))[1] for flop in members}
            if len(clocks) != 1:
                self.fail(f"chain {index} mixes clocks {sorted(map(str, clocks))}")
                continue
            if "stage_1" in members[0]:
                self.fail(f"chain {index} ends on the synchronizer stage {unescape(members[0])}")
            lengths[index] = (clocks.pop(), len(members))
        core = [length for clock, length in lengths.values() if clock == "core_clk"]
        host = [length for clock, length in lengths.values() if clock == "hclk"]
        self.figures["chains"] = {"core_clk": core, "hclk": host}
        planned_core = int(self.settings["core_chain_count"])
        if len(core) != planned_core or len(host) != 1:
            self.fail(f"{len(core)} chains on core_clk and {len(host)} on hclk, planned {planned_core} and 1")
        if core and max(core) - min(core) > 2:
            self.fail(f"core_clk chains from {min(core)} to {max(core)} flops are not balanced")
        if scan_flops - chained:
            self.fail(f"{len(scan_flops - chained)} scan flops are in no chain")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF after the scan swap, before placement")
    parser.add_argument("--placed", required=True, help="DEF after stitching, or after legalization with --legal")
    parser.add_argument("--legal", action="store_true", help="the placed DEF is legalized, so cells count too")
    args = parser.parse_args()

    checker = Checker(read_settings(args.settings), read_lef(args.lef))
    floorplan = read_def(args.floorplan)
    placed = floorplan if args.placed == args.floorplan else read_def(args.placed)
    checker.check_outline(floorplan)
    checker.check_layers()
    checker.check_macros(placed)
    checker.check_halos(placed, args.legal)
    checker.check_pins(placed)
    checker.check_chains(placed)

    for key, value in checker.figures.items():
        print(f"{key}: {value}")
    for failure in checker.failures:
        print(f"FAIL {failure}")
    if checker.failures:
        sys.exit(1)
    print("floorplan and scan targets: PASS")


if __name__ == "__main__":
    main()
