#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_targets.py: final layout against the targets sign-off leaves out
# ---------------------------------------------------------------------------
"""Final layout of one level against the targets that sign-off leaves out.

    check_targets.py --level scu_lane --def final.def --lef A.lef ... --out DIR ...

Each check prints PASS or FAIL with its figures, and the exit status is 1 if
any check fails. A missing input or a figure that cannot be read fails.
"""

import argparse
import json
import math
import os
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
START_UTILIZATION     = 52.0                      # percent, synthesized netlist
START_TOLERANCE       = 2.0
SKEW_MAX_PS           = 50.0                      # 5% of the core period
BALANCE_MAX_PS        = 30.0
SLVT_MAX              = 32.0                      # percent of the cells
IR_LIMIT              = {"scu_lane": 1.0, "scu_top": 2.0}
IR_SUM_MAX            = 3.0                       # percent, lane and top added

# Above about 70% the router runs short of tracks, and the clock tree and
# hold repair find no room for their buffers.
FINAL_UTILIZATION_MAX = 70.0

RAILS       = ("VDD", "VSS")
CLOCKS      = {"scu_lane": ["core_clk"], "scu_top": ["core_clk", "ring_clk"]}
PERIOD_PS   = {"core_clk": 1000.0, "ring_clk": 10000.0}
CORNERS     = ("slow", "fast")
LANE_MASTER = "scu_lane"

FILL_PREFIXES = ("FILLER", "DECAP")
VT_SUFFIX     = re.compile(r"_ASAP7_75t_(SL|R|L|SRAM)$")


# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
class Report:
    def __init__(self, level):
        self.level = level
        self.failed = False

    def result(self, check, ok, text):
        self.failed |= not ok
        print(f"{'PASS' if ok else 'FAIL'}  {check:<16} {self.level} {text}", flush=True)


class InputError(Exception):
    pass


def require(path, what):
    if not path:
        raise InputError(f"no {what} given")
    if not os.path.isfile(path):
        raise InputError(f"{what} {path} not found")
    return path


def read_text(path, what):
    with open(require(path, what)) as text:
        return text.read()


# ---------------------------------------------------------------------------
# LEF, DEF and netlist
# ---------------------------------------------------------------------------
def read_lefs(paths):
    """Size and class of every macro and site in the LEF files."""
    masters, sites = {}, {}
    for path in paths:
        name, kind = None, None
        for line in read_text(path, "LEF").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) > 1:
                name, kind = words[1], words[0]
                if kind == "MACRO":
                    masters[name] = {"width": 0.0, "height": 0.0, "class": ""}
            elif name and words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if kind == "MACRO":
                    masters[name]["width"], masters[name]["height"] = size
                else:
                    sites[name] = size
            elif name and kind == "MACRO" and words[0] == "CLASS":
                masters[name]["class"] = " ".join(w for w in words[1:] if w != ";")
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name, kind = None, None
    return masters, sites


def read_def(path):
    """Units, rows and components of a DEF."""
    design = {"units": None, "rows": [], "components": [], "declared": None}
    section = None
    statement = []
    for line in read_text(path, "DEF").splitlines():
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS" and len(words) >= 4:
                design["units"] = int(words[3])
            elif words[0] == "ROW":
                design["rows"].append(words)
            elif words[0] == "COMPONENTS":
                section = "COMPONENTS"
                design["declared"] = int(words[1])
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        statement.extend(words)
        if statement[-1] != ";":
            continue
        text = " ".join(statement)
        statement = []
        if len(text.split()) < 3 or not text.startswith("- "):
            raise InputError(f"{path}: component not read: {text}")
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        name, master = text.split()[1:3]
        design["components"].append({
            "name": name, "master": master,
            "x": int(placed.group(1)) if placed else None,
            "y": int(placed.group(2)) if placed else None,
            "orient": placed.group(3) if placed else None})
    if design["units"] is None:
        raise InputError(f"{path} has no UNITS line")
    if design["declared"] is None or design["declared"] != len(design["components"]):
        raise InputError(f"{path}: {len(design['components'])} components read, "
                         f"{design['declared']} declared")
    return design


NETLIST_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg",
                    "supply0", "supply1", "tri", "parameter", "localparam"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")


def read_netlist_masters(path):
    masters = Counter()
    for line in read_text(path, "netlist").splitlines():
        match = INSTANCE.match(line)
        if match and match.group(1) not in NETLIST_KEYWORDS:
            masters[match.group(1)] += 1
    if not masters:
        raise InputError(f"{path} holds no cell instances")
    return masters


def kind_of(master, masters):
    """block, fill, tap or cell, from the LEF class and the kit's names."""
    if master not in masters:
        raise InputError(f"master {master} is in no LEF given")
    lef_class = masters[master]["class"]
    if lef_class.startswith("BLOCK"):
        return "block"
    if master.startswith(FILL_PREFIXES) or lef_class == "CORE SPACER":
        return "fill"
    if lef_class == "CORE WELLTAP":
        return "tap"
    return "cell"


def area_of(master, masters):
    return masters[master]["width"] * masters[master]["height"]


def core_box(design, masters, sites):
    """Bounding box of the rows and hardened blocks, in um.

    The core is not written to a DEF. Rows are cut around macros, and the
    top has rows in its spine only, but the lanes and the lane's edge
    macros stand on the core edges, so rows and blocks together span it.
    """
    units = design["units"]
    boxes = []
    for row in design["rows"]:
        try:
            site, x, y = row[2], int(row[3]), int(row[4])
            count_x, count_y = int(row[7]), int(row[9])
            step_x, step_y = int(row[11]), int(row[12])
        except (IndexError, ValueError):
            raise InputError(f"row line not read: {' '.join(row)}")
        if site not in sites:
            raise InputError(f"site {site} is in no LEF given")
        site_width, site_height = sites[site]
        width = (count_x - 1) * step_x / units + site_width if count_x > 1 else site_width
        height = (count_y - 1) * step_y / units + site_height if count_y > 1 else site_height
        boxes.append((x / units, y / units, x / units + width, y / units + height))
    for component in design["components"]:
        if kind_of(component["master"], masters) != "block":
            continue
        if component["x"] is None:
            raise InputError(f"block {component['name']} is not placed")
        width, height = masters[component["master"]]["width"], masters[component["master"]]["height"]
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        x, y = component["x"] / units, component["y"] / units
        boxes.append((x, y, x + width, y + height))
    if not boxes:
        raise InputError("the DEF has no rows")
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))


# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------
def check_utilization(report, args, masters, sites, design):
    box = core_box(design, masters, sites)
    core = (box[2] - box[0]) * (box[3] - box[1])

    if args.level == "scu_lane":
        synthesized = read_netlist_masters(args.synth)
        cells = sum(area_of(m, masters) * n for m, n in synthesized.items() if kind_of(m, masters) != "block")
        blocks = sum(area_of(m, masters) * n for m, n in synthesized.items() if kind_of(m, masters) == "block")
        share = 100.0 * (cells + blocks) / core
        report.result("start utilization", abs(share - START_UTILIZATION) <= START_TOLERANCE,
                      f"{share:.1f}%: synthesized cells {cells:.0f} um2 and macros {blocks:.0f} um2 over the "
                      f"core {box[2] - box[0]:.2f} x {box[3] - box[1]:.2f} um "
                      f"(target {START_UTILIZATION:.0f}% +- {START_TOLERANCE:.0f})")

    area = Counter()
    for component in design["components"]:
        area[kind_of(component["master"], masters)] += area_of(component["master"], masters)
    cells = area["cell"] + area["tap"]
    share = 100.0 * (cells + area["block"]) / core
    figures = (f"cells {area['cell']:.0f} um2, taps {area['tap']:.0f} um2, macros {area['block']:.0f} um2, "
               f"core {core:.0f} um2; fillers and decaps {area['fill']:.0f} um2 left out")
    if args.level == "scu_lane":
        report.result("final utilization", share <= FINAL_UTILIZATION_MAX,
                      f"{share:.1f}% (at most {FINAL_UTILIZATION_MAX:.0f}): {figures}")
    else:
        # The eight lanes fill most of the top's core by the outline's
        # construction, so the limit applies to the top's own cells in the
        # area that the lanes leave.
        free = core - area["block"]
        own = 100.0 * cells / free if free > 0 else math.inf
        report.result("final utilization", own <= FINAL_UTILIZATION_MAX,
                      f"{share:.1f}% with the lanes, {own:.1f}% of the {free:.0f} um2 beside them "
                      f"(at most {FINAL_UTILIZATION_MAX:.0f}): {figures}")


# ---------------------------------------------------------------------------
# Vt mix
# ---------------------------------------------------------------------------
def check_slvt(report, masters, design):
    flavours = Counter()
    for component in design["components"]:
        if kind_of(component["master"], masters) != "cell":
            continue
        match = VT_SUFFIX.search(component["master"])
        flavours[match.group(1) if match else "other"] += 1
    total = sum(flavours.values())
    if not total:
        raise InputError("the DEF holds no standard cells")
    share = 100.0 * flavours["SL"] / total
    report.result("slvt share", share <= SLVT_MAX,
                  f"{share:.1f}% SLVT (at most {SLVT_MAX:.0f}): {flavours['SL']} of {total} cells, "
                  f"{flavours['L']} LVT, {flavours['R']} RVT, {flavours['SRAM'] + flavours['other']} other; "
                  "fillers, decaps and taps left out of both counts")


# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
def sdc_sources(path, seen=None):
    """The SDC and the project files it sources, in order."""
    seen = seen if seen is not None else []
    if path in seen:
        return seen
    seen.append(path)
    for line in read_text(path, "SDC").splitlines():
        match = re.match(r"\s*source\s+(\S+)", line)
        if match and not os.path.isabs(match.group(1)):
            sdc_sources(match.group(1), seen)
    return seen


def clock_slew_limits(path):
    """Values of set_max_transition -clock_path in an SDC and its sources."""
    limits = []
    for source in sdc_sources(path):
        text = read_text(source, "SDC").replace("\\\n", " ")
        for line_number, line in enumerate(text.splitlines(), 1):
            code = line.split("#")[0]
            if not re.search(r"\bset_max_transition\b", code) or "-clock_path" not in code:
                continue
            words = code.split()
            values = [w for w in words[1:] if re.fullmatch(r"[0-9.]+(e-?\d+)?", w)]
            if not values:
                raise InputError(f"{source}:{line_number}: clock-path slew limit not read: {line.strip()}")
            limits.append((float(values[0]), f"{source}:{line_number}"))
    return limits


def run_session(args, corner, mode, sdc, tree):
    """One timing session; returns the rows of its table."""
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    name = f"{'slews' if tree else 'clocks'}_{corner}_{mode}"
    table = out / f"{name}.tsv"
    log = out / f"{name}.log"
    table.unlink(missing_ok=True)
    libs = args.slow_libs if corner == "slow" else args.fast_libs
    if not libs:
        raise InputError(f"no {corner} Liberty files given")
    spef = "estimate" if args.estimate_parasitics else dict(args.spef).get(corner)
    if spef != "estimate":
        require(spef, f"{corner} SPEF")
    require(sdc, f"{mode} SDC")
    environment = dict(os.environ, CLOCK_LIBS=" ".join(libs), CLOCK_LEFS=" ".join(args.lef),
                       CLOCK_DEF=args.def_path, CLOCK_SDC=sdc, CLOCK_SPEF=spef,
                       CLOCK_TABLE=str(table), CLOCK_TREE="1" if tree else "0")
    command = args.openroad.split() + ["-threads", str(args.threads), "-no_init", "-exit",
                                       str(Path(__file__).with_name("check_clocks.tcl"))]
    with open(log, "w") as log_file:
        status = subprocess.run(command, env=environment, stdout=log_file, stderr=subprocess.STDOUT).returncode
    if status != 0 or not table.is_file():
        raise InputError(f"{corner} {mode} session failed with {status}, see {log}")

    # A SPEF from another run of the layout names pins and nets that the
    # DEF lacks, and the timer then leaves those nets unannotated.
    with open(log) as lines:
        mismatches = [line.strip() for line in lines if "WARNING" in line and ".spef" in line]
    if mismatches:
        raise InputError(f"{corner} {mode}: {len(mismatches)} SPEF warnings, first: {mismatches[0]}")
    rows = []
    with open(table) as lines:
        header = lines.readline().rstrip("\n").split("\t")
        for line in lines:
            rows.append(dict(zip(header, line.rstrip("\n").split("\t"))))
    return rows


def number(text, what):
    try:
        value = float(text)
    except (TypeError, ValueError):
        raise InputError(f"{what} is '{text}', not a number")
    if not math.isfinite(value) or abs(value) > 1e6:
        raise InputError(f"{what} is {text}, so it has no clock")
    return value


def arrival_figures(rows, clock, masters, blocks):
    """Insertion delays of a clock's sinks, hardened blocks apart."""
    own, lanes = [], []
    for row in rows:
        if row.get("kind") != "sink" or row.get("clock") != clock:
            continue
        if row["master"] not in masters:
            raise InputError(f"master {row['master']} of {row['pin']} is in no LEF given")
        arrival = number(row["arrival"], f"arrival at {row['pin']}")
        (lanes if row["master"] in blocks else own).append(arrival)
    return own, lanes


def summary(values):
    return {"pins": len(values), "min": min(values), "mean": sum(values) / len(values), "max": max(values),
            "skew": max(values) - min(values)}


def check_clocks(report, args, masters):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "clocks.json").unlink(missing_ok=True)
    blocks = {LANE_MASTER}
    func_sdc = dict(args.sdc).get("func")
    slew_modes = {}
    for mode, sdc in args.sdc:
        limits = clock_slew_limits(sdc)
        if limits:
            slew_modes[mode] = limits

    lane_figures = {}
    if args.level == "scu_top":
        try:
            lane_figures = json.loads(read_text(args.lane_clocks, "lane clock report"))
        except (InputError, json.JSONDecodeError) as error:
            lane_figures = {"error": str(error)}

    figures = {}
    for corner in args.corners:
        for mode, sdc in args.sdc:
            try:
                if mode == "func":
                    rows = run_session(args, corner, mode, sdc, False)
                    figures[corner] = judge_arrivals(report, args, corner, rows, masters, blocks, lane_figures)
                if mode in slew_modes:
                    rows = run_session(args, corner, mode, sdc, True)
                    judge_tree_slews(report, corner, mode, rows, slew_modes[mode])
            except InputError as error:
                report.result("clock session", False, str(error))

    if func_sdc is None:
        report.result("clock session", False, "no func SDC given")
    for mode, sdc in args.sdc:
        if mode not in slew_modes:
            report.result("clock slew", True,
                          f"{mode}: {', '.join(sdc_sources(sdc))} set no slew limit on clock paths "
                          "(set_max_transition -clock_path), so none is measured")

    with open(out / "clocks.json", "w") as record:
        json.dump(figures, record, indent=2)


def judge_arrivals(report, args, corner, rows, masters, blocks, lane_figures):
    figures = {}
    periods = {row["clock"]: row["arrival"] for row in rows if row.get("kind") == "period"}
    for clock in CLOCKS[args.level]:
        try:
            period = number(periods.get(clock), f"period of {clock}")
            if abs(period - PERIOD_PS[clock]) > 0.01:
                raise InputError(f"{clock} period reads {period}, not {PERIOD_PS[clock]:.0f} ps")
            own, lanes = arrival_figures(rows, clock, masters, blocks)
            if not own:
                raise InputError(f"{clock} reaches no register or SRAM clock pin")
        except InputError as error:
            report.result("clock skew", False, f"{clock} {corner}: {error}")
            continue
        figure = summary(own)
        figures[clock] = figure
        report.result("clock skew", figure["skew"] <= SKEW_MAX_PS,
                      f"{clock} {corner}: insertion min {figure['min']:.1f}, mean {figure['mean']:.1f}, "
                      f"max {figure['max']:.1f} ps over {figure['pins']} register and SRAM clock pins, "
                      f"skew {figure['skew']:.1f} ps (at most {SKEW_MAX_PS:.0f})")
        if args.level == "scu_top" and clock == "core_clk":
            judge_balance(report, corner, figure, lanes, lane_figures)
    return figures


def judge_balance(report, corner, figure, lanes, lane_figures):
    try:
        if len(lanes) != 8:
            raise InputError(f"{len(lanes)} lane clock pins found, not 8")
        if "error" in lane_figures:
            raise InputError(lane_figures["error"])
        inside = lane_figures.get(corner, {}).get("core_clk", {}).get("mean")
        inside = number(inside, f"the lane's {corner} mean insertion delay")
    except InputError as error:
        report.result("clock balance", False, f"core_clk {corner}: {error}")
        return
    pins = sum(lanes) / len(lanes)
    apart = pins + inside - figure["mean"]
    report.result("clock balance", abs(apart) <= BALANCE_MAX_PS,
                  f"core_clk {corner}: lane pins {pins:.1f} ps (from {min(lanes):.1f} to {max(lanes):.1f}) "
                  f"+ lane insertion {inside:.1f} ps = {pins + inside:.1f} ps against the top's registers "
                  f"{figure['mean']:.1f} ps, {apart:+.1f} ps (at most {BALANCE_MAX_PS:.0f})")


def judge_tree_slews(report, corner, mode, rows, limits):
    limit, where = min(limits)
    slews = []
    try:
        for row in rows:
            if row.get("kind") == "tree":
                slews.append((number(row["slew"], f"slew at {row['pin']}"), row["pin"]))
        if not slews:
            raise InputError("no clock-tree pin read")
    except InputError as error:
        report.result("clock slew", False, f"{mode} {corner}: {error}")
        return
    over = sorted((s for s in slews if s[0] > limit), reverse=True)
    worst = max(slews)
    report.result("clock slew", not over,
                  f"{mode} {corner}: worst {worst[0]:.1f} ps at {worst[1]} over {len(slews)} clock-tree pins, "
                  f"{len(over)} above the limit of {limit:g} ps ({where})")


# ---------------------------------------------------------------------------
# Static IR drop
# ---------------------------------------------------------------------------
def rail_drops(folder):
    """Worst static drop of each rail, in percent, from a sign-off run.

    The ir check has an item drop/RAIL for each supply net, whose text opens
    with the drop in percent. The worst rail must agree with the check's
    figure ir_drop_pct, to catch a text that was read wrongly.
    """
    path = os.path.join(folder or "", "report.json")
    try:
        run = json.loads(read_text(path if folder else None, "sign-off report"))
    except json.JSONDecodeError as error:
        raise InputError(f"{path} is not JSON: {error}")
    check = run.get("checks", {}).get("ir")
    if check is None:
        raise InputError(f"{path} has no ir check")
    if check.get("status") not in ("pass", "fail", "open"):
        raise InputError(f"{path}: the ir check did not run ({check.get('status')})")
    drops = {}
    for rail in RAILS:
        items = [item for item in check.get("items", []) if item.get("name") == f"drop/{rail}"]
        if not items:
            raise InputError(f"{path}: no drop for rail {rail}")
        match = re.match(r"\s*(-?[0-9.]+)\s*%", items[0].get("text", ""))
        if not match:
            raise InputError(f"{path}: ir item drop/{rail} not read: {items[0].get('text')}")
        drops[rail] = float(match.group(1))
    figure = check.get("figures", {}).get("ir_drop_pct", {})
    worst = number(figure.get("value") if isinstance(figure, dict) else figure, f"{path}: ir_drop_pct")
    if abs(worst - max(drops.values())) > 0.005 + 1e-3 * worst:
        raise InputError(f"{path}: worst rail {max(drops.values())}% differs from ir_drop_pct {worst}%")
    return drops


def check_ir(report, args):
    limit = IR_LIMIT[args.level]
    try:
        drops = rail_drops(args.signoff)
    except InputError as error:
        report.result("ir drop", False, str(error))
        return
    for rail in RAILS:
        report.result("ir drop", drops[rail] <= limit,
                      f"{rail} {drops[rail]:.3f}% (at most {limit:.1f}) from {args.signoff}")
    if args.level != "scu_top":
        return
    try:
        lane = rail_drops(args.lane_signoff)
    except InputError as error:
        report.result("ir drop sum", False, f"lane: {error}")
        return
    for rail in RAILS:
        total = lane[rail] + drops[rail]
        report.result("ir drop sum", total <= IR_SUM_MAX,
                      f"{rail} lane {lane[rail]:.3f}% + top {drops[rail]:.3f}% = {total:.3f}% "
                      f"(at most {IR_SUM_MAX:.0f})")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
CHECKS = ("utilization", "slvt", "clocks", "ir")


def pair(text):
    if "=" not in text:
        raise argparse.ArgumentTypeError(f"{text}: expected NAME=PATH")
    return tuple(text.split("=", 1))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, choices=sorted(CLOCKS))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--synth", help="synthesized netlist (lane)")
    parser.add_argument("--slow-libs", nargs="+", default=[])
    parser.add_argument("--fast-libs", nargs="+", default=[])
    parser.add_argument("--spef", nargs="+", type=pair, default=[], help="CORNER=PATH")
    parser.add_argument("--estimate-parasitics", action="store_true",
                        help="placement estimate instead of SPEF, for placed databases")
    parser.add_argument("--sdc", nargs="+", type=pair, default=[], help="MODE=PATH")
    parser.add_argument("--signoff", help="the level's sign-off output folder")
    parser.add_argument("--lane-signoff", help="the lane's sign-off output folder (top)")
    parser.add_argument("--lane-clocks", help="clocks.json of the lane's own run (top)")
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--checks", default=",".join(CHECKS))
    parser.add_argument("--out", required=True)
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    args.corners = [c for c in args.corners.split(",") if c]
    wanted = args.checks.split(",")
    report = Report(args.level)

    if args.estimate_parasitics:
        print(f"note  {args.level}: parasitics estimated from placement, so the clock figures are "
              "not sign-off figures", flush=True)

    masters, sites, design = None, None, None
    try:
        masters, sites = read_lefs(args.lef)
        design = read_def(args.def_path)
    except InputError as error:
        report.result("inputs", False, str(error))

    for check in wanted:
        try:
            if check == "utilization" and design:
                check_utilization(report, args, masters, sites, design)
            elif check == "slvt" and design:
                check_slvt(report, masters, design)
            elif check == "clocks" and design:
                check_clocks(report, args, masters)
            elif check == "ir":
                check_ir(report, args)
            elif check not in CHECKS:
                report.result("inputs", False, f"no check named {check}")
        except InputError as error:
            report.result(check, False, str(error))

    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
