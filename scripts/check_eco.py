#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_eco.py: ECO layout against the base and its limits
# ---------------------------------------------------------------------------
"""ECO revision of the top against its base layout and the ECO's limits.

    check_eco.py --base-def BASE.def --eco-def ECO.def --lef A.lef ... --out DIR ...

Each check prints PASS or FAIL with its figures, and the exit status is 1 if
any check fails. A missing input, a line that cannot be read or a timing
session that does not finish fails its check.
"""

import argparse
import hashlib
import math
import os
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

# ---------------------------------------------------------------------------
# Limits
# ---------------------------------------------------------------------------
CELL_LIMIT       = 2000                       # top cells added, resized or moved
MAX_CHAIN_LENGTH = 1000
BUDGETS_PS       = {"in_": 500.0, "tr_": 650.0}
CLOCK_PORTS      = ("core_clk", "ring_clk")
LANE_MASTER      = "scu_lane"
CORNERS          = ("slow", "fast")

FILL_PREFIXES    = ("FILLER", "DECAP")

# Cells that pass a clock on, with their clock input and output
CLOCK_CELLS = ((re.compile(r"^ICG"), "CLK", "GCLK"),
               (re.compile(r"^(BUF|HB\d|INV|CKINV)"), "A", "Y"))

PORT_GROUPS = {
    "ingest":     {"prefix": "in_", "inputs": "in_*_tdata* in_*_tvalid in_*_tlast",
                   "outputs": "in_*_tready"},
    "transcript": {"prefix": "tr_", "inputs": "tr_chal_tdata* tr_chal_tvalid tr_eval_tready",
                   "outputs": "tr_chal_tready tr_eval_tdata* tr_eval_tvalid tr_eval_tlast"},
}


# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failed = False

    def result(self, check, ok, text):
        self.failed |= not ok
        print(f"{'PASS' if ok else 'FAIL'}  {check:<14} {text}", flush=True)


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


def sha256(path, what):
    digest = hashlib.sha256()
    with open(require(path, what), "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ---------------------------------------------------------------------------
# LEF and DEF
# ---------------------------------------------------------------------------
def read_pin_directions(paths):
    """Direction of every pin of every macro in the LEF files."""
    directions = {}
    for path in paths:
        macro, pin = None, None
        for line in read_text(path, "LEF").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
                directions.setdefault(macro, {})
            elif macro and words[0] == "PIN" and len(words) > 1:
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION" and len(words) > 1:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    if not directions:
        raise InputError("the LEF files hold no macros")
    return directions


CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT  = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


def statements(lines, path, section):
    """Statements of one DEF section, each as one string."""
    statement = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            if statement:
                raise InputError(f"{path}: {section} ends inside a statement")
            return
        statement.append(line.strip())
        if line.rstrip().endswith(";"):
            text = " ".join(statement)
            statement = []
            if not text.startswith("- "):
                raise InputError(f"{path}: {section} statement not read: {text[:100]}")
            yield text
    raise InputError(f"{path}: {section} has no END")


def read_def(path):
    """Components, pins and nets of a DEF; net texts are kept whole."""
    design = {"components": {}, "pins": {}, "nets": {}, "declared": {}}
    lines = iter(read_text(path, "DEF").splitlines())
    for line in lines:
        words = line.split()
        if not words or words[0] not in ("COMPONENTS", "PINS", "NETS"):
            continue
        section = words[0]
        design["declared"][section] = int(words[1])
        for text in statements(lines, path, section):
            name = text.split()[1]
            if section == "COMPONENTS":
                placed = PLACEMENT.search(text)
                design["components"][name] = {
                    "master": text.split()[2],
                    "place": (placed.group(1), int(placed.group(2)), int(placed.group(3)), placed.group(4))
                    if placed else None}
            elif section == "PINS":
                net = re.search(r"\+ NET (\S+)", text)
                design["pins"][name] = net.group(1) if net else None
            else:
                design["nets"][name] = text
    for section, count in design["declared"].items():
        read = len(design[section.lower()])
        if read != count:
            raise InputError(f"{path}: {read} {section.lower()} read, {count} declared")
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in design["declared"]:
            raise InputError(f"{path} has no {section} section")
    return design


def read_renamed(path):
    """Base register and the register of the patched RTL that took its cell."""
    renamed = []
    for line in read_text(path, "register table").splitlines():
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 2:
            raise InputError(f"{path}: line not read: {line.strip()}")
        renamed.append((words[0], words[1]))
    return renamed


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def restore_names(design, renamed, path):
    """Gives a register that took a base register's cell its base name, so
    that the comparisons see the same cell, place, leaf and chain."""
    for base_name, new_name in renamed:
        old, new = def_name(base_name), def_name(new_name)
        if new not in design["components"]:
            raise InputError(f"{path}: register {new_name} not found")
        if old in design["components"]:
            raise InputError(f"{path}: {base_name} is still there beside {new_name}")
        design["components"][old] = design["components"].pop(new)
        for net, text in design["nets"].items():
            if f"( {new} " in text:
                design["nets"][net] = text.replace(f"( {new} ", f"( {old} ")


def connections(text):
    """(instance, pin) pairs of a net statement, PIN for ports."""
    head = text.split(" + ", 1)[0]
    return [(inst, pin) for inst, pin in CONNECTION.findall(head)]


def wiring(text):
    """Wire and via pieces of a net's routing, one string each."""
    if " + ROUTED " not in text and " + FIXED " not in text and " + COVER " not in text:
        return Counter()
    routed = re.split(r" \+ (?:ROUTED|FIXED|COVER) ", text, maxsplit=1)[1]
    routed = re.split(r" \+ (?!ROUTED|FIXED|COVER|NEW)[A-Z]", routed, maxsplit=1)[0].rstrip(" ;")
    return Counter(piece.strip() for piece in routed.split(" NEW "))


def is_fill(master):
    return master.startswith(FILL_PREFIXES)


# ---------------------------------------------------------------------------
# Connectivity
# ---------------------------------------------------------------------------
class Netlist:
    """Pin-level connectivity of a DEF, with pin directions from the LEF."""

    def __init__(self, design, directions):
        self.design = design
        self.directions = directions
        self.net_of = {}
        self.loads = {}
        self.driver = {}
        for net, text in design["nets"].items():
            pins = connections(text)
            self.loads[net] = []
            for inst, pin in pins:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    if net not in self.driver:
                        self.driver[net] = ("PIN", pin)
                    continue
                if self.direction(inst, pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def master(self, inst):
        component = self.design["components"].get(inst)
        if component is None:
            raise InputError(f"net pin on {inst}, which is no component")
        return component["master"]

    def direction(self, inst, pin):
        master = self.master(inst)
        if master not in self.directions:
            raise InputError(f"master {master} of {inst} is in no LEF given")
        return self.directions[master].get(pin.replace("\\", ""), self.directions[master].get(pin, "INPUT"))

    def port_net(self, port):
        net = self.design["pins"].get(port)
        if net is None:
            raise InputError(f"port {port} is on no net")
        return net


def clock_passing(master, pin):
    for pattern, clock_in, clock_out in CLOCK_CELLS:
        if pattern.match(master):
            return clock_out if pin == clock_in else None
    return None


def clock_network(netlist):
    """Nets, passing cells and sink pins reached from the clock ports."""
    nets, cells, sinks = set(), set(), set()
    for port in CLOCK_PORTS:
        pending = [netlist.port_net(port)]
        while pending:
            net = pending.pop()
            if net in nets:
                continue
            nets.add(net)
            for inst, pin in netlist.loads.get(net, []):
                output = clock_passing(netlist.master(inst), pin)
                if output is None:
                    sinks.add((inst, pin))
                    continue
                cells.add(inst)
                next_net = netlist.net_of.get((inst, output))
                if next_net is not None:
                    pending.append(next_net)
    return nets, cells, sinks


# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
def check_clock(report, base, eco, base_netlist, eco_netlist, out):
    base_nets, base_cells, base_sinks = clock_network(base_netlist)
    eco_nets, eco_cells, eco_sinks = clock_network(eco_netlist)
    faults = []

    for net in sorted(base_nets ^ eco_nets):
        faults.append(f"clock net {net} {'removed' if net in base_nets else 'added'}")
    for inst in sorted(base_cells ^ eco_cells):
        faults.append(f"clock cell {inst} {'removed' if inst in base_cells else 'added'}")
    for inst in sorted(base_cells & eco_cells):
        before, after = base["components"][inst], eco["components"][inst]
        if before["master"] != after["master"]:
            faults.append(f"clock cell {inst} resized from {before['master']} to {after['master']}")
        if before["place"] != after["place"]:
            faults.append(f"clock cell {inst} moved from {before['place']} to {after['place']}")

    # A leaf may take a new flop, and the wire to it, and nothing else
    # may change on a clock net.
    new_cells = set(eco["components"]) - set(base["components"])
    joined = 0
    for net in sorted(base_nets & eco_nets):
        before, after = set(connections(base["nets"][net])), set(connections(eco["nets"][net]))
        gained = after - before
        if before - after:
            faults.append(f"clock net {net} lost {sorted(before - after)[:3]}")
        if any(inst not in new_cells or pin != "CLK" for inst, pin in gained):
            faults.append(f"clock net {net} gained {sorted(gained)[:3]}")
        joined += len(gained)
        wires_before, wires_after = wiring(base["nets"][net]), wiring(eco["nets"][net])
        if wires_before - wires_after:
            missing = sorted((wires_before - wires_after).elements())
            faults.append(f"clock net {net}: {len(missing)} wire pieces moved or removed, first {missing[0]}")
        elif wires_after - wires_before and not gained:
            faults.append(f"clock net {net}: {sum((wires_after - wires_before).values())} wire pieces added")

    lost_sinks = base_sinks - eco_sinks
    for inst, pin in sorted(lost_sinks)[:10]:
        faults.append(f"sink {inst}/{pin} left the clock tree")

    with open(out / "clock.txt", "w") as record:
        record.write(f"base: {len(base_nets)} nets, {len(base_cells)} cells, {len(base_sinks)} sinks\n")
        record.write(f"eco:  {len(eco_nets)} nets, {len(eco_cells)} cells, {len(eco_sinks)} sinks\n")
        for fault in faults:
            record.write(fault + "\n")
    text = (f"{len(base_nets)} clock nets, {len(base_cells)} buffers and gates, {len(base_sinks)} sinks in the base; "
            f"{len(eco_sinks)} sinks in the ECO, {joined} new flops on existing leaves")
    if faults:
        report.result("clock tree", False, f"{len(faults)} changes, first: {faults[0]}; {text}")
    else:
        report.result("clock tree", True, f"nets, wires, cells and places unchanged: {text}")


# ---------------------------------------------------------------------------
# Lanes
# ---------------------------------------------------------------------------
def stamp_hashes(path):
    """Hashes of a stage's inputs by file name, from its stamp."""
    hashes = {}
    for line in read_text(path, "stage stamp").splitlines():
        words = line.split()
        if len(words) == 2 and re.fullmatch(r"[0-9a-f]{64}", words[0]):
            hashes[Path(words[1]).name] = words[0]
    return hashes


def check_lanes(report, args, base, eco):
    faults = []
    base_lanes = {name: c for name, c in base["components"].items() if c["master"] == LANE_MASTER}
    eco_lanes = {name: c for name, c in eco["components"].items() if c["master"] == LANE_MASTER}
    if not base_lanes:
        raise InputError(f"the base DEF holds no {LANE_MASTER}")
    for name in sorted(set(base_lanes) | set(eco_lanes)):
        before, after = base_lanes.get(name), eco_lanes.get(name)
        if before is None or after is None:
            faults.append(f"{name} {'added' if before is None else 'removed'}")
        elif before["place"] != after["place"]:
            faults.append(f"{name} at {after['place']}, was {before['place']}")

    # Views: the files that the ECO read are those that the base read.
    base_views = stamp_hashes(args.base_stamp)
    eco_views = stamp_hashes(args.eco_stamp)
    compared = 0
    for view in args.lane_views:
        name = Path(view).name
        current = sha256(view, "lane view")
        for label, hashes in (("base", base_views), ("ECO", eco_views)):
            if name not in hashes:
                faults.append(f"{name} is not among the {label} stage's inputs")
            elif hashes[name] != current:
                faults.append(f"{name} differs from the file that the {label} stage read")
        compared += 1
    if not compared:
        raise InputError("no lane views given")

    # Layout: the lane cell in the ECO's GDS is the one in the base's GDS.
    gds = "not compared"
    if args.base_gds or args.eco_gds:
        same, text = compare_gds_cell(args.base_gds, args.eco_gds, LANE_MASTER)
        gds = text
        if not same:
            faults.append(text)

    summary = (f"{len(base_lanes)} lanes in place and orientation, {compared} views as the base and the ECO "
               f"stage read them, GDS: {gds}")
    if faults:
        report.result("lanes", False, f"{len(faults)} changes, first: {faults[0]}; {summary}")
    else:
        report.result("lanes", True, summary)


def compare_gds_cell(base_gds, eco_gds, cell_name):
    try:
        import klayout.db as db
    except ImportError as error:
        raise InputError(f"the GDS cannot be read here: {error}")
    layouts = []
    for path in (base_gds, eco_gds):
        layout = db.Layout()
        layout.read(require(path, "GDS"))
        cell = layout.cell(cell_name)
        if cell is None:
            raise InputError(f"{path} holds no cell {cell_name}")
        layouts.append((layout, cell))
    (base_layout, base_cell), (eco_layout, eco_cell) = layouts
    same = db.LayoutDiff().compare(base_cell, eco_cell, db.LayoutDiff.Silent)
    text = f"cell {cell_name} {'equal' if same else 'differs'} in {eco_gds} and {base_gds}"
    return same, text


# ---------------------------------------------------------------------------
# Changed cells
# ---------------------------------------------------------------------------
def check_cells(report, base, eco, out):
    changes = []
    counts = Counter()
    for name, after in eco["components"].items():
        if is_fill(after["master"]) or after["master"] == LANE_MASTER:
            continue
        before = base["components"].get(name)
        if before is None:
            changes.append(("added", name, after["master"], ""))
            counts["added"] += 1
            continue
        if before["master"] != after["master"]:
            changes.append(("resized", name, before["master"], after["master"]))
            counts["resized"] += 1
        if before["place"] != after["place"]:
            changes.append(("moved", name, " ".join(map(str, before["place"] or ())),
                            " ".join(map(str, after["place"] or ()))))
            counts["moved"] += 1
    for name, before in base["components"].items():
        if name not in eco["components"] and not is_fill(before["master"]):
            changes.append(("removed", name, before["master"], ""))
            counts["removed"] += 1

    with open(out / "cells.txt", "w") as record:
        for change in changes:
            record.write("{:<8} {} {} {}\n".format(*change).rstrip() + "\n")
    # A removed cell changes the routed base as much as an added one, so it
    # counts against the limit. A cell both resized and moved counts once.
    changed = len({name for _kind, name, _, _ in changes})
    report.result("changed cells", changed <= CELL_LIMIT,
                  f"{changed} top cells added, removed, resized or moved (at most {CELL_LIMIT}): "
                  f"{counts['added']} added, {counts['removed']} removed, {counts['resized']} resized, "
                  f"{counts['moved']} moved; fillers and decaps left out; list in {out / 'cells.txt'}")


# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
def is_flop(master):
    return master.startswith(("SDF", "DFF", "DHL", "DLL"))


def read_chain_report(path):
    chains = {}
    for line in read_text(path, "chain report").splitlines():
        match = re.match(r"\s*chain\s+(\d+)\s+(\S+)\s+(\d+)\s+flops", line)
        if match:
            chains[int(match.group(1))] = (match.group(2), int(match.group(3)))
    if not chains:
        raise InputError(f"{path} lists no chains")
    return chains


def trace_chain(netlist, chain):
    """Top flops from scan_in[chain] to scan_out[chain], or a fault."""
    net = netlist.port_net(f"scan_out[{chain}]")
    flops, lanes = [], 0
    for _ in range(8 * MAX_CHAIN_LENGTH):
        driver = netlist.driver.get(net)
        if driver is None:
            return flops, lanes, f"net {net} has no driver"
        inst, pin = driver
        if inst == "PIN":
            if pin == f"scan_in[{chain}]":
                return flops[::-1], lanes, None
            return flops, lanes, f"reaches port {pin}"
        master = netlist.master(inst)
        if is_flop(master) and pin in ("QN", "Q"):
            flops.append(inst)
            net = netlist.net_of.get((inst, "SI"))
        elif master == LANE_MASTER:
            lanes += 1
            net = netlist.net_of.get((inst, pin.replace("scan_out", "scan_in")))
        elif re.match(r"^(BUF|HB\d|INV)", master) and pin == "Y":
            net = netlist.net_of.get((inst, "A"))
        else:
            return flops, lanes, f"driven by {master} {inst}/{pin}"
        if net is None:
            return flops, lanes, f"open input behind {inst}"
    return flops, lanes, "no end found"


def check_scan(report, args, base, eco, base_netlist, eco_netlist, out):
    chain_report = read_chain_report(args.chains)
    ports = sorted(int(m.group(1)) for m in (re.fullmatch(r"scan_in\[(\d+)\]", p) for p in eco["pins"]) if m)
    if not ports:
        raise InputError("the ECO DEF has no scan_in ports")
    base_flops = {n for n, c in base["components"].items() if is_flop(c["master"])}
    eco_flops = {n for n, c in eco["components"].items() if is_flop(c["master"])}
    new_flops = eco_flops - base_flops
    faults = []

    # Leaves of the base tree: clock nets that drive sinks only
    base_nets, base_cells, _ = clock_network(base_netlist)
    leaves = {net for net in base_nets
              if not any(inst in base_cells for inst, _ in base_netlist.loads.get(net, []))}
    for flop in sorted(new_flops):
        net = eco_netlist.net_of.get((flop, "CLK"))
        if net not in leaves:
            faults.append(f"new flop {flop} is clocked by {net}, no leaf of the base tree")

    on_chain = {}
    lengths = {}
    for chain in ports:
        flops, lanes, problem = trace_chain(eco_netlist, chain)
        if problem:
            faults.append(f"chain {chain} broken: {problem}")
            continue
        for flop in flops:
            on_chain[flop] = chain
        lengths[chain] = len(flops)
        if chain in chain_report and not lanes:
            clock, reported = chain_report[chain]
            added = sum(1 for flop in flops if flop in new_flops)
            if len(flops) != reported + added:
                faults.append(f"chain {chain}: {len(flops)} flops traced, {reported} in the base report "
                              f"and {added} new")
            if len(flops) > MAX_CHAIN_LENGTH:
                faults.append(f"chain {chain}: {len(flops)} flops, above {MAX_CHAIN_LENGTH}")
    for flop in sorted(new_flops):
        if flop not in on_chain:
            faults.append(f"new flop {flop} is on no scan chain")
    top_chains = [c for c in ports if c in chain_report and lengths.get(c)]
    if not top_chains:
        faults.append("no chain of the base report traced")

    with open(out / "scan.txt", "w") as record:
        for fault in faults:
            record.write(fault + "\n")

    # Chain report of the ECO netlist, for the scan shift simulation
    with open(out / "chains.txt", "w") as record:
        for chain in sorted(chain_report):
            clock = chain_report[chain][0]
            length = lengths.get(chain, chain_report[chain][1])
            record.write(f"chain {chain:3d}  {clock:<9} {length:5d} flops\n")
    longest = max((lengths[c] for c in top_chains), default=0)
    text = (f"{len(ports)} chains traced, {len(top_chains)} of the top's at most {longest} flops "
            f"(at most {MAX_CHAIN_LENGTH}); {len(new_flops)} new flops, "
            f"{sum(1 for f in new_flops if f in on_chain)} of them on a chain")
    if faults:
        report.result("scan", False, f"{len(faults)} faults, first: {faults[0]}; {text}")
    else:
        report.result("scan", True, text)


# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
def run_budget_session(args, corner, out):
    """One timing session at one corner; returns its table and the delays set."""
    table = out / f"budgets_{corner}.tsv"
    delays = out / f"budgets_{corner}.sdc"
    log = out / f"budgets_{corner}.log"
    for stale in (table, delays):
        stale.unlink(missing_ok=True)
    libs = args.slow_libs if corner == "slow" else args.fast_libs
    if not libs:
        raise InputError(f"no {corner} Liberty files given")
    spef = dict(args.spef).get(corner)
    require(spef, f"{corner} SPEF")
    require(args.sdc, "ECO SDC")
    groups = " ".join(f"{name} {{{group['inputs']}}} {{{group['outputs']}}}" for name, group in PORT_GROUPS.items())
    environment = dict(os.environ, BUDGET_LIBS=" ".join(libs), BUDGET_LEFS=" ".join(args.lef),
                       BUDGET_DEF=args.eco_def, BUDGET_SDC=args.sdc, BUDGET_SPEF=spef,
                       BUDGET_TABLE=str(table), BUDGET_DELAYS=str(delays), BUDGET_GROUPS=groups)
    command = args.openroad.split() + ["-threads", str(args.threads), "-no_init", "-exit",
                                       str(Path(__file__).with_name("check_eco_budgets.tcl"))]
    with open(log, "w") as log_file:
        status = subprocess.run(command, env=environment, stdout=log_file, stderr=subprocess.STDOUT,
                                timeout=args.session_limit).returncode
    if status != 0 or not table.is_file() or not delays.is_file():
        raise InputError(f"{corner} session failed with {status}, see {log}")
    with open(log) as lines:
        mismatches = [line.strip() for line in lines if "WARNING" in line and ".spef" in line]
    if mismatches:
        raise InputError(f"{corner}: {len(mismatches)} SPEF warnings, first: {mismatches[0]}")
    rows = []
    with open(table) as lines:
        header = lines.readline().rstrip("\n").split("\t")
        for line in lines:
            rows.append(dict(zip(header, line.rstrip("\n").split("\t"))))
    return rows, read_text(str(delays), "written constraints")


def applied_budgets(sdc_text, prefix):
    """The -max port delays that the session applied to ports of a prefix, in ps."""
    values = set()
    for line in sdc_text.replace("\\\n", " ").splitlines():
        command = re.match(r"\s*set_(?:input|output)_delay\s+(\S+)", line)
        if not command or " -max" not in line:
            continue
        names = " ".join(re.findall(r"get_ports \{?([^}\]]+)", line)).split()
        if not names or not all(name.startswith(prefix) for name in names):
            continue
        try:
            values.add(round(float(command.group(1)), 1))
        except ValueError:
            raise InputError(f"port delay not read: {line.strip()[:120]}")
    return values


def check_budgets(report, args, out):
    for corner in args.corners:
        try:
            rows, written = run_budget_session(args, corner, out)
            period = next((row["slack"] for row in rows if row["kind"] == "period"), None)
            if period is None or abs(float(period) - 1000.0) > 0.01:
                raise InputError(f"core_clk's period reads {period}, not 1000 ps")
        except (InputError, ValueError, subprocess.TimeoutExpired) as error:
            report.result("port budgets", False, f"{corner}: {error}")
            continue
        for name, group in PORT_GROUPS.items():
            budget = BUDGETS_PS[group["prefix"]]
            applied = applied_budgets(written, group["prefix"])
            if applied != {budget}:
                report.result("port budgets", False,
                              f"{name} {corner}: the SDC sets port delays of {sorted(applied) or 'none'} ps, "
                              f"not the ECO's {budget:.0f} ps")
                continue
            figures = {}
            problem = None
            for side in ("input", "output"):
                for check in ("setup", "hold"):
                    row = next((r for r in rows if r["kind"] == "slack" and r["group"] == name
                                and r["side"] == side and r["check"] == check), None)
                    try:
                        if row is None:
                            raise InputError(f"no {check} path {'from' if side == 'input' else 'to'} the ports")
                        value = float(row["slack"])
                        if not math.isfinite(value) or abs(value) > 1e6:
                            raise InputError(f"{check} slack reads {row['slack']}")
                        figures[(side, check)] = (value, row["path"])
                    except (InputError, ValueError) as error:
                        problem = f"{side} {check}: {error}"
            if problem:
                report.result("port budgets", False, f"{name} {corner}: {problem}")
                continue
            worst = min(figures.values())
            text = ", ".join(f"{side} {check} {value:+.1f} ps" for (side, check), (value, _) in figures.items())
            report.result("port budgets", worst[0] >= 0,
                          f"{name} at {budget:.0f} ps, {corner}: {text}; worst {worst[1]}")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
CHECKS = ("clock", "lanes", "cells", "scan", "budgets")


def pair(text):
    if "=" not in text:
        raise argparse.ArgumentTypeError(f"{text}: expected NAME=PATH")
    return tuple(text.split("=", 1))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--base-stamp", help="input stamp of the base's last layout stage")
    parser.add_argument("--eco-stamp", help="input stamp of the ECO stage")
    parser.add_argument("--lane-views", nargs="+", default=[], help="the lane's LEF and Liberty views")
    parser.add_argument("--base-gds")
    parser.add_argument("--eco-gds")
    parser.add_argument("--chains", help="chain report of the base")
    parser.add_argument("--renamed", help="base registers whose cells serve registers of the patched RTL")
    parser.add_argument("--slow-libs", nargs="+", default=[])
    parser.add_argument("--fast-libs", nargs="+", default=[])
    parser.add_argument("--spef", nargs="+", type=pair, default=[], help="CORNER=PATH")
    parser.add_argument("--sdc", help="the ECO's functional-mode SDC")
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--checks", default=",".join(CHECKS))
    parser.add_argument("--out", required=True)
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--session-limit", type=int, default=1800, help="seconds for one timing session")
    args = parser.parse_args()
    args.corners = [c for c in args.corners.split(",") if c]
    wanted = [c for c in args.checks.split(",") if c]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    report = Report()

    designs = None
    needs_layouts = any(check in ("clock", "lanes", "cells", "scan") for check in wanted)
    if needs_layouts:
        try:
            directions = read_pin_directions(args.lef)
            base, eco = read_def(args.base_def), read_def(args.eco_def)
            if args.renamed:
                restore_names(eco, read_renamed(args.renamed), args.eco_def)
            designs = (base, eco, Netlist(base, directions), Netlist(eco, directions))
        except InputError as error:
            report.result("inputs", False, str(error))

    for check in wanted:
        try:
            if check not in CHECKS:
                report.result("inputs", False, f"no check named {check}")
            elif check == "budgets":
                check_budgets(report, args, out)
            elif designs is None:
                report.result(check, False, "the layouts were not read")
            elif check == "clock":
                check_clock(report, designs[0], designs[1], designs[2], designs[3], out)
            elif check == "lanes":
                check_lanes(report, args, designs[0], designs[1])
            elif check == "cells":
                check_cells(report, designs[0], designs[1], out)
            elif check == "scan":
                check_scan(report, args, designs[0], designs[1], designs[2], designs[3], out)
        except InputError as error:
            report.result(check, False, str(error))
        except Exception as error:
            report.result(check, False, f"the check stopped: {type(error).__name__}: {error}")

    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
