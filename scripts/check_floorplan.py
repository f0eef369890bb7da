#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_floorplan.py: placed DEF against floorplan and scan targets
# ---------------------------------------------------------------------------
"""Holds a placed DEF and the flow's settings to the floorplan and scan
targets of the specification, section 7 and section 10.

    check_floorplan.py --level scu_lane --def place.def --settings settings.json --lef A.lef ...

Each check prints PASS or FAIL with its figures; the exit status is 1 if any
check fails. --checks picks some of them.
"""

import argparse
import json
import re
import sys
from collections import defaultdict

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.02
CHANNEL_MIN_UM = 8.0
CHANNEL_MAX_UM = 10.0
LANE_CHANNEL_MAX_UM = 12.0
BLOCK_ASPECT = 2.0
BLOCK_ASPECT_TOLERANCE = 0.05
MAX_CHAIN_FLOPS = 1000
TOP_LAYER = {"scu_lane": "M6", "scu_top": "M7"}
SUPPLY_LAYER = {"scu_lane": "M6", "scu_top": "M9"}
EDGE_TOLERANCE_UM = 1.0

# Value-table banks and the low and middle weight tables face each other in
# the band away from the spine, west macro mirrored (MY), east upright (R0).
LANE_PAIRS = [
    (r"g_bank\[0\]\.g_table\[0\]\.u_value\.u_macro", r"g_bank\[1\]\.g_table\[0\]\.u_value\.u_macro"),
    (r"g_bank\[0\]\.g_table\[1\]\.u_value\.u_macro", r"g_bank\[1\]\.g_table\[1\]\.u_value\.u_macro"),
    (r"g_bank\[0\]\.g_table\[2\]\.u_value\.u_macro", r"g_bank\[1\]\.g_table\[2\]\.u_value\.u_macro"),
    (r"g_weight\[0\]\.u_weight\.u_macro", r"g_weight\[1\]\.u_weight\.u_macro"),
]
# Spine-side macros, pins inward: row banks west (MY), high weights east (R0).
LANE_CORNERS = [
    (r"g_bank\[0\]\.u_row\.u_macro", "FN", "west"),
    (r"g_bank\[1\]\.u_row\.u_macro", "FN", "west"),
    (r"g_weight\[2\]\.u_weight\.u_macro", "N", "east"),
]

# Pin edges by port name; the first pattern that matches binds.
TOP_PIN_EDGES = [
    (r"^in_", "west"),
    (r"^core_(clk|rst_n)$", "west"),
    (r"^tr_", "east"),
    (r"^ring_", "north"),
    (r"^(test_mode|scan_en|scan_in|scan_out)", "south"),
]

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
CLOCK_PATH_INPUT = ("CLK", "A")
ORIENT_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------
def read_lefs(paths):
    """Size and class of every LEF macro."""
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    sizes[name] = {"width": 0.0, "height": 0.0, "block": False}
                elif name and words[0] == "SIZE":
                    sizes[name]["width"] = float(words[1])
                    sizes[name]["height"] = float(words[3])
                elif name and words[0] == "CLASS" and words[1] == "BLOCK":
                    sizes[name]["block"] = True
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes


def read_def(path):
    """Die, components, pins, placement blockages and nets of a DEF."""
    design = {"units": 1000, "die": None, "components": {}, "pins": {}, "blockages": [], "nets": {},
              "regions": {}, "groups": {}}
    section = None
    statement = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                    design["die"] = numbers[:4]
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "REGIONS", "GROUPS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            parse_statement(design, section, statement)
            statement = []
    return design


def parse_statement(design, section, words):
    text = " ".join(words)
    if section == "COMPONENTS":
        match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if match:
            name = match.group(1).replace("\\", "")
            design["components"][name] = {
                "master": match.group(2), "x": int(match.group(3)), "y": int(match.group(4)),
                "orient": match.group(5)}
    elif section == "PINS":
        name = words[1]
        use = re.search(r"\+ USE (\S+)", text)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
        design["pins"][name] = {
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "x": int(placed.group(1)) if placed else None,
            "y": int(placed.group(2)) if placed else None}
    elif section == "BLOCKAGES" and "PLACEMENT" in words:
        numbers = [int(v) for pair in re.findall(r"\( (-?\d+) (-?\d+) \)", text) for v in pair]
        if len(numbers) >= 4:
            design["blockages"].append(numbers[:4])
    elif section == "REGIONS":
        numbers = [int(v) for pair in re.findall(r"\( (-?\d+) (-?\d+) \)", text) for v in pair]
        design["regions"][words[1]] = {"box": numbers[:4], "fence": "FENCE" in words}
    elif section == "GROUPS":
        region = re.search(r"\+ REGION (\S+)", text)
        members = [w for w in words[2:] if w not in ("+", ";") and not w.startswith("REGION")]
        if region:
            members = members[:members.index("REGION")] if "REGION" in members else members
            design["groups"][region.group(1)] = len(members)
    elif section == "NETS":
        name = words[1].replace("\\", "")
        terminals = re.findall(r"\( (\S+) (\S+) \)", text)
        design["nets"][name] = [(inst.replace("\\", ""), pin) for inst, pin in terminals]


# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------
def box_of(component, sizes, units):
    size = sizes.get(component["master"], {"width": 0.0, "height": 0.0})
    width, height = size["width"], size["height"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x = component["x"] / units
    y = component["y"] / units
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def find(components, pattern):
    names = [name for name in components if re.fullmatch(pattern, name)]
    return names[0] if len(names) == 1 else None


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failed = False

    def result(self, check, ok, text):
        self.failed |= not ok
        print(f"{'PASS' if ok else 'FAIL'}  {check:<13} {text}")


def check_utilization(report, level, design, sizes, settings):
    units = design["units"]
    die = [v / units for v in design["die"]]
    if level == "scu_lane":
        share = settings.get("utilization_synth")
        ok = share is not None and abs(share - UTILIZATION) <= UTILIZATION_TOLERANCE
        report.result("utilization", ok,
                      f"floorplan {100 * (share or 0):.1f}% of the core from the synthesized netlist "
                      f"(target {100 * UTILIZATION:.0f}% +- {100 * UTILIZATION_TOLERANCE:.0f})")
    else:
        aspect = (die[2] - die[0]) / (die[3] - die[1])
        ok = abs(aspect - BLOCK_ASPECT) <= BLOCK_ASPECT_TOLERANCE
        report.result("utilization", ok, f"block {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, "
                      f"aspect {aspect:.3f} (target {BLOCK_ASPECT:.1f})")


def check_keepouts(report, level, design, sizes, settings):
    units = design["units"]
    halo = settings.get("halo_um", 0.0)
    macros, cells = [], []
    for name, component in design["components"].items():
        box = box_of(component, sizes, units)
        (macros if sizes.get(component["master"], {}).get("block") else cells).append((name, box))
    keepouts = [(f"halo of {name}", (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo)) for name, b in macros]
    keepouts += [("placement blockage", tuple(v / units for v in b)) for b in design["blockages"]]
    keepouts += [(f"empty fence {name}", tuple(v / units for v in region["box"]))
                 for name, region in design["regions"].items()
                 if region["fence"] and design["groups"].get(name, 0) == 0]
    if level == "scu_top":
        keepouts += [(f"channel {name}", box) for name, box in lane_channels(report, macros)]
    faults = []
    for name, box in cells:
        inner = (box[0] + 0.001, box[1] + 0.001, box[2] - 0.001, box[3] - 0.001)
        tap = design["components"][name]["master"].startswith("TAPCELL")
        for what, keepout in keepouts:
            if tap and not what.startswith("halo"):
                continue
            if overlaps(inner, keepout):
                faults.append(f"{name} in {what}")
                break
    report.result("keep-outs", not faults,
                  f"{len(cells)} cells against {len(keepouts)} keep-outs"
                  + (f"; {len(faults)} inside, first: {faults[0]}" if faults else ""))


def lane_channels(report, macros):
    """Channels between neighbouring lanes of a row, which hold no cells."""
    lanes = sorted((box for name, box in macros if re.fullmatch(r"u_lane\d", name)), key=lambda b: (b[1], b[0]))
    channels, widths = [], []
    for a, b in zip(lanes, lanes[1:]):
        if abs(a[1] - b[1]) < 1.0 and b[0] > a[2]:
            channels.append((f"{a[2]:.1f}-{b[0]:.1f}", (a[2], max(a[1], b[1]), b[0], min(a[3], b[3]))))
            widths.append(b[0] - a[2])
    ok = bool(widths) and max(widths) <= LANE_CHANNEL_MAX_UM
    report.result("channels", ok, f"{len(widths)} lane channels, widest {max(widths, default=0):.2f} um "
                  f"(at most {LANE_CHANNEL_MAX_UM:.0f})")
    return channels


def pin_edge(pin, die, units):
    x, y = pin["x"] / units, pin["y"] / units
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] <= EDGE_TOLERANCE_UM else "inside"


def check_pins(report, level, design):
    units = design["units"]
    die = [v / units for v in design["die"]]
    faults, counted = [], 0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or pin["x"] is None:
            continue
        counted += 1
        if level == "scu_lane":
            wanted = "south"
        else:
            wanted = next((edge for pattern, edge in TOP_PIN_EDGES if re.search(pattern, name)), None)
        found = pin_edge(pin, die, units)
        if found != wanted:
            faults.append(f"{name} on {found}, wanted {wanted}")
    report.result("pin sides", not faults,
                  f"{counted} signal pins" + (f"; {len(faults)} misplaced, first: {faults[0]}" if faults else ""))


def check_lane_macros(report, design, sizes):
    units = design["units"]
    components = design["components"]
    faults = []
    core_top = max(box_of(c, sizes, units)[3] for c in components.values()
                   if sizes.get(c["master"], {}).get("block"))
    band = []
    for west_pattern, east_pattern in LANE_PAIRS:
        west, east = find(components, west_pattern), find(components, east_pattern)
        if not west or not east:
            faults.append(f"pair {west_pattern} / {east_pattern} not found")
            continue
        west_box = box_of(components[west], sizes, units)
        east_box = box_of(components[east], sizes, units)
        if components[west]["orient"] != "FN" or components[east]["orient"] != "N":
            faults.append(f"{west} {ORIENT_NAMES.get(components[west]['orient'])} and "
                          f"{east} {ORIENT_NAMES.get(components[east]['orient'])}, wanted MY and R0")
        channel = east_box[0] - west_box[2]
        if not CHANNEL_MIN_UM <= channel <= CHANNEL_MAX_UM:
            faults.append(f"channel {west} to {east} is {channel:.2f} um")
        band += [west_box, east_box]
    if band:
        depth = max(b[3] for b in band) - min(b[1] for b in band)
        if depth > 84.0 + 0.5 or min(b[1] for b in band) < core_top - 84.5:
            faults.append(f"band is {depth:.1f} um deep, not along the north edge")
    die = [v / units for v in design["die"]]
    for pattern, orient, side in LANE_CORNERS:
        name = find(components, pattern)
        if not name:
            faults.append(f"{pattern} not found")
            continue
        box = box_of(components[name], sizes, units)
        middle = (die[0] + die[2]) / 2
        if components[name]["orient"] != orient or (side == "west") != (box[2] < middle) or box[1] > die[1] + 90:
            faults.append(f"{name} {ORIENT_NAMES.get(components[name]['orient'])} is not at the {side} end "
                          "of the spine side with pins inward")
    report.result("macros", not faults, "four facing pairs in the north band, three macros at the spine ends"
                  + (f"; {len(faults)} faults, first: {faults[0]}" if faults else ""))


def check_top_macros(report, design, sizes):
    units = design["units"]
    components = design["components"]
    faults = []
    boxes = {}
    for lane in range(8):
        name = f"u_lane{lane}"
        if name not in components:
            faults.append(f"{name} not found")
            continue
        boxes[lane] = box_of(components[name], sizes, units)
        wanted = "N" if lane < 4 else "FS"
        if components[name]["orient"] != wanted:
            faults.append(f"{name} is {ORIENT_NAMES.get(components[name]['orient'])}, wanted {ORIENT_NAMES[wanted]}")
    if len(boxes) == 8:
        for lane in range(3):
            for row in (0, 4):
                if boxes[row + lane][0] >= boxes[row + lane + 1][0]:
                    faults.append(f"u_lane{row + lane} is not west of u_lane{row + lane + 1}")
        for lane in range(4):
            if boxes[lane][1] <= boxes[lane + 4][3]:
                faults.append(f"u_lane{lane} is not north of the spine above u_lane{lane + 4}")
    report.result("macros", not faults, "lanes 0-3 north as R0, 4-7 south as MX, west to east"
                  + (f"; {len(faults)} faults, first: {faults[0]}" if faults else ""))


def check_chains(report, level, design):
    components = design["components"]
    nets = design["nets"]
    net_of = {}
    for net, terminals in nets.items():
        for terminal in terminals:
            net_of[terminal] = net

    def clock_port(net):
        for _ in range(64):
            ports = [pin for inst, pin in nets.get(net, []) if inst == "PIN"]
            if ports:
                return ports[0]
            drivers = [inst for inst, pin in nets.get(net, []) if inst != "PIN" and pin in OUTPUT_PINS]
            if not drivers:
                return None
            net = next((net_of.get((drivers[0], pin)) for pin in CLOCK_PATH_INPUT
                        if (drivers[0], pin) in net_of), None)
            if net is None:
                return None
        return None

    def through_buffers(net):
        """The net and those behind buffers and inverters on it, which repair may add."""
        reached, todo = [], [net]
        while todo:
            current = todo.pop()
            if current is None or current in reached:
                continue
            reached.append(current)
            for inst, pin in nets.get(current, []):
                master = components.get(inst, {}).get("master", "")
                if inst != "PIN" and pin not in OUTPUT_PINS and re.match(r"(BUF|HB\d|INV|CKINV)", master):
                    todo.append(net_of.get((inst, "Y")))
        return reached

    chains = sorted((int(m.group(1)), name) for name in design["pins"]
                    if (m := re.fullmatch(r"scan_in\[(\d+)\]", name)))
    faults, lengths = [], []
    for number, port in chains:
        net = net_of.get(("PIN", port))
        flops, clocks, seen, ended = 0, set(), set(), False
        while net is not None:
            reached = through_buffers(net)
            if any(("PIN", f"scan_out[{number}]") in nets[n] for n in reached):
                ended = True
                break
            loads = [inst for n in reached for inst, pin in nets[n] if pin == "SI" and inst != "PIN"]
            if len(loads) != 1 or loads[0] in seen:
                break
            flop = loads[0]
            seen.add(flop)
            flops += 1
            clocks.add(clock_port(net_of.get((flop, "CLK"))))
            net = net_of.get((flop, "QN"))
        if not ended:
            lane_pins = [inst for n in through_buffers(net_of.get(("PIN", port)))
                         for inst, pin in nets[n] if inst.startswith("u_lane")]
            if level == "scu_top" and lane_pins:
                continue
            faults.append(f"chain {number} does not reach scan_out[{number}] after {flops} flops")
            continue
        lengths.append(flops)
        if flops > MAX_CHAIN_FLOPS:
            faults.append(f"chain {number} holds {flops} flops")
        if len(clocks) != 1 or None in clocks:
            faults.append(f"chain {number} mixes clocks {sorted(str(c) for c in clocks)}")
    scan_flops = sum(1 for c in components.values() if c["master"].startswith("SDFH"))
    if sum(lengths) != scan_flops:
        faults.append(f"{sum(lengths)} of {scan_flops} scan flops on chains")
    report.result("chains", not faults,
                  f"{len(lengths)} chains, {sum(lengths)} flops, longest {max(lengths, default=0)} "
                  f"(at most {MAX_CHAIN_FLOPS})" + (f"; {len(faults)} faults, first: {faults[0]}" if faults else ""))


def check_layers(report, level, design, settings):
    def number(layer):
        return int(layer[1:]) if layer and re.fullmatch(r"M\d", layer) else 99

    top = TOP_LAYER[level]
    layers = settings.get("routing_layers", [])
    faults = []
    if not layers or number(layers[-1]) != number(top):
        faults.append(f"flow routes to {layers[-1] if layers else 'nothing'}, wanted {top}")
    for name, pin in design["pins"].items():
        supply = pin["use"] in ("POWER", "GROUND")
        if supply and pin["layer"] != SUPPLY_LAYER[level]:
            faults.append(f"supply pin {name} on {pin['layer']}, wanted {SUPPLY_LAYER[level]}")
        if not supply and number(pin["layer"]) > number(top):
            faults.append(f"pin {name} on {pin['layer']}, above {top}")
    report.result("layers", not faults, f"signal routing {'-'.join(layers)}, supply pins on {SUPPLY_LAYER[level]}"
                  + (f"; {len(faults)} faults, first: {faults[0]}" if faults else ""))


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
CHECKS = ("utilization", "keepouts", "pins", "macros", "chains", "layers")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, choices=sorted(TOP_LAYER))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--checks", default=",".join(CHECKS))
    args = parser.parse_args()

    with open(args.settings) as settings_file:
        settings = json.load(settings_file)
    sizes = read_lefs(args.lef)
    design = read_def(args.def_path)
    wanted = args.checks.split(",")
    report = Report()

    if "utilization" in wanted:
        check_utilization(report, args.level, design, sizes, settings)
    if "keepouts" in wanted:
        check_keepouts(report, args.level, design, sizes, settings)
    if "pins" in wanted:
        check_pins(report, args.level, design)
    if "macros" in wanted:
        if args.level == "scu_lane":
            check_lane_macros(report, design, sizes)
        else:
            check_top_macros(report, design, sizes)
    if "chains" in wanted:
        check_chains(report, args.level, design)
    if "layers" in wanted:
        check_layers(report, args.level, design, settings)

    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
