#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# chain_table.py: trace scan chains of a layout netlist
# ---------------------------------------------------------------------------
# The lengths that the simulation expects come from the stitcher's chain
# reports and the inversions from this trace. The table is written even when
# a check fails, so that the simulation still runs and shows the fault.
import argparse
import re
import sys
from pathlib import Path

LANES = 8
LANE_CHAINS = 16
MAX_CHAIN_LENGTH = 1000
RESET_SYNCHRONIZERS = re.compile(r"^u_(core|ring)_reset\.u_sync\.stage[12]_q")
SYNCHRONIZER = re.compile(r"u_[a-z_]*sync\.stage[12]_q")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)"
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\{[^}]*\}|" + IDENTIFIER + r"|)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)$", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(" + IDENTIFIER + r")\s*=\s*(" + IDENTIFIER + r"|1'b[01])\s*$", re.S)


# ---------------------------------------------------------------------------
# Netlist reading
# ---------------------------------------------------------------------------
BUS_PINS = {"scan_in", "scan_out"}


def strip_name(name):
    return name.strip()


def statements(text):
    # Escaped names end at white space and may hold ';' in principle, so the
    # split is done on ';' outside escaped names.
    body = []
    start = 0
    index = 0
    length = len(text)
    while index < length:
        char = text[index]
        if char == "\\":
            while index < length and not text[index].isspace():
                index += 1
            continue
        if char == ";":
            body.append(text[start:index])
            start = index + 1
        index += 1
    return body


def read_directions(paths):
    directions = {}
    declaration = re.compile(r"\b(input|output|inout)\s+(?:reg\s+|logic\s+|wire\s+)?(?:\[[^\]]*\]\s*)?"
                             r"([A-Za-z_]\w*(?:\s*,\s*(?!input\b|output\b|inout\b)[A-Za-z_]\w*)*)")
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            pins = directions.setdefault(match.group(1), {})
            for kind, names in declaration.findall(match.group(2)):
                for name in names.split(","):
                    pins[name.strip()] = kind
    return directions


class Netlist:
    def __init__(self, path, directions):
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*", "", text)
        header = re.search(r"^\s*module\s+(\w+)", text, re.M)
        if not header:
            raise ValueError(f"{path}: no module")
        self.name = header.group(1)
        body = text[header.end():]
        body = body[:body.rfind("endmodule")]
        self.ports = {}
        self.port_width = {}
        self.instances = {}
        self.drivers = {}

        for statement in statements(body)[1:]:
            match = DECLARATION.match(statement)
            if match:
                kind, msb, lsb, names = match.groups()
                for name in names.split(","):
                    name = name.strip()
                    if msb is None:
                        self.ports[name] = kind
                        self.port_width[name] = None
                    else:
                        self.port_width[name] = (int(msb), int(lsb))
                        for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                            self.ports[f"{name}[{bit}]"] = kind
                continue
            match = ASSIGN.match(statement)
            if match:
                left, right = strip_name(match.group(1)), strip_name(match.group(2))
                self.drivers[left] = ("assign", right, None)
                continue
            match = INSTANCE.match(statement)
            if not match or match.group(1) in ("wire", "reg", "module"):
                continue
            master, name, pins = match.group(1), strip_name(match.group(2)), match.group(3)
            name = name[1:] if name.startswith("\\") else name
            connections = {}
            for pin, net in PIN.findall(pins):
                if net.startswith("{"):
                    bits = [strip_name(bit) for bit in re.findall(IDENTIFIER + r"|1'b[01]", net[1:-1])]
                    bits.reverse()
                    connections[pin] = bits
                else:
                    connections[pin] = [strip_name(net)] if net else []
            self.instances[name] = (master, connections)
            master_pins = directions.get(master, {})
            for pin, bits in connections.items():
                if master_pins.get(pin) != "output":
                    continue
                for index, net in enumerate(bits):
                    self.drivers[net] = (name, pin, index if len(bits) > 1 or pin in BUS_PINS else None)

        for port, kind in self.ports.items():
            if kind == "input":
                self.drivers[port] = ("port", port, None)

    def net(self, instance, pin, index=None):
        bits = self.instances[instance][1].get(pin, [])
        if index is None:
            return bits[0] if bits else None
        return bits[index] if index < len(bits) else None


def unescape(net):
    return net[1:] if net.startswith("\\") else net


# ---------------------------------------------------------------------------
# Tracing
# ---------------------------------------------------------------------------
def kind_of(master):
    if master.startswith("SDFH"):
        return "flop"
    if re.match(r"(BUF|HB\d)", master):
        return "buffer"
    if re.match(r"(INV|CKINV)", master):
        return "inverter"
    if master == "scu_lane":
        return "lane"
    return "other"


def clock_root(netlist, net):
    for _ in range(256):
        driver = netlist.drivers.get(net)
        if driver is None:
            return None
        if driver[0] == "port":
            return driver[1]
        if driver[0] == "assign":
            net = driver[1]
            continue
        master = netlist.instances[driver[0]][0]
        if master.startswith("ICG"):
            net = netlist.net(driver[0], "CLK")
        elif kind_of(master) in ("buffer", "inverter"):
            net = netlist.net(driver[0], "A")
        else:
            return f"{master} {driver[0]}"
    return None


def trace(netlist, chain, scan_in_of_lane):
    """Walk back from scan_out[chain]. Returns the path, inversion and a fault."""
    net = f"scan_out[{chain}]"
    flops = []
    lanes = []
    inverted = 0
    segment_inverted = 0
    for _ in range(8 * MAX_CHAIN_LENGTH):
        driver = netlist.drivers.get(net)
        if driver is None:
            return flops, lanes, inverted, f"net {unescape(net)} has no driver"
        if driver[0] == "port":
            if driver[1] == f"scan_in[{chain}]":
                flops.reverse()
                lanes.reverse()
                return flops, lanes, inverted, None
            return flops, lanes, inverted, f"reaches port {driver[1]}"
        if driver[0] == "assign":
            net = driver[1]
            if net.startswith("1'b"):
                return flops, lanes, inverted, f"tied to {net}"
            continue
        instance, pin, index = driver
        master = netlist.instances[instance][0]
        kind = kind_of(master)
        if kind == "buffer" and pin == "Y":
            net = netlist.net(instance, "A")
        elif kind == "inverter" and pin == "Y":
            inverted ^= 1
            segment_inverted ^= 1
            net = netlist.net(instance, "A")
        elif kind == "flop" and pin == "QN":
            inverted ^= 1
            flops.append(instance)
            net = netlist.net(instance, "SI")
        elif kind == "lane" and pin == "scan_out":
            lanes.append((instance, index, segment_inverted))
            segment_inverted = 0
            net = scan_in_of_lane(instance, index)
        else:
            return flops, lanes, inverted, f"driven by {master} {instance} pin {pin}"
        if net is None:
            return flops, lanes, inverted, f"open input after {instance}"
    return flops, lanes, inverted, "no end found"


def read_report(path):
    report = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*chain\s+(\d+)\s+(\S+)\s+(\d+)\s+flops", line)
        if match:
            report[int(match.group(1))] = (int(match.group(3)), match.group(2))
    return report


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def vector(kind, name, values):
    lines = []
    for start in range(0, len(values), 16):
        lines.append(", ".join(str(value) for value in values[start:start + 16]))
    body = ",\n    ".join(lines)
    return f"  localparam {kind} {name} [{len(values)}] = '{{\n    {body}\n  }};\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["scu_lane", "scu_top"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain report of the level")
    parser.add_argument("--lane-netlist")
    parser.add_argument("--lane-chains")
    parser.add_argument("--models", nargs="+", required=True, help="cell models, for pin directions")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    faults = []
    directions = read_directions(args.models)

    def fault(text):
        faults.append(text)
        print(f"chain_table: {text}")

    lane_table = None
    if args.level == "scu_top":
        lane_netlist = Netlist(args.lane_netlist, directions)
        directions["scu_lane"] = {port.split("[")[0]: kind for port, kind in lane_netlist.ports.items()}
        lane_table = check_level(lane_netlist, "scu_lane", read_report(args.lane_chains), None, fault)

    netlist = Netlist(args.netlist, directions)
    width = netlist.port_width.get("scan_in")
    if width is None:
        sys.exit("chain_table: no scan_in port")
    chains = max(width) + 1
    table = check_level(netlist, args.level, read_report(args.chains), lane_table, fault)

    # Expected table for the testbench
    expected_length = []
    expected_invert = []
    ring = []
    for chain in range(chains):
        entry = table[chain]
        expected_length.append(entry["expected"])
        expected_invert.append(entry["invert"])
        ring.append(1 if entry["clock"] == "ring_clk" else 0)

    with open(args.output, "w") as out:
        out.write("// " + "-" * 75 + "\n")
        out.write(f"// {Path(args.output).name}: scan chains of {netlist.name}, written by chain_table.py\n")
        out.write("// " + "-" * 75 + "\n")
        out.write("package scan_chain_table;\n\n")
        out.write(f"  localparam int CHAINS = {chains};\n")
        out.write(f"  localparam int MAX_LENGTH = {max(expected_length)};\n")
        out.write(vector("int", "CHAIN_LENGTH", expected_length))
        out.write(vector("bit", "CHAIN_INVERT", expected_invert))
        out.write(vector("bit", "CHAIN_RING", ring))
        if args.level == "scu_top":
            lanes = range(LANES * LANE_CHAINS)
            out.write(vector("bit", "LANE_IN_INVERT", [table[chain].get("lane_in_invert", 0) for chain in lanes]))
            out.write(vector("bit", "LANE_OUT_INVERT", [table[chain].get("lane_out_invert", 0) for chain in lanes]))
        out.write("\nendpackage\n")

    longest = max(expected_length)
    print(f"chain_table: {args.level}, {chains} chains, {sum(expected_length)} flops expected, longest {longest}")
    if faults:
        print(f"chain_table: structural faults: {len(faults)}")
        sys.exit(1)
    print("chain_table: every chain traced as reported")


def check_level(netlist, level, report, lane_table, fault):
    width = netlist.port_width.get("scan_in")
    chains = max(width) + 1
    ring_chain = chains - 1 if level == "scu_top" else None

    def scan_in_of_lane(instance, index):
        return netlist.net(instance, "scan_in", index)

    scan_flops = {name for name, (master, _) in netlist.instances.items() if kind_of(master) == "flop"}
    seen = {}
    table = {}
    for chain in range(chains):
        clock = "ring_clk" if chain == ring_chain else "core_clk"
        flops, lanes, inverted, problem = trace(netlist, chain, scan_in_of_lane)
        if problem:
            fault(f"{level} chain {chain}: broken, {problem}")
        length = len(flops)
        expected = length
        if chain in report:
            expected = report[chain][0]
            if report[chain][1] != clock:
                fault(f"{level} chain {chain}: reported on {report[chain][1]}, not {clock}")
        elif not (lane_table and chain < LANES * LANE_CHAINS):
            fault(f"{level} chain {chain}: missing from the chain report")
        invert = inverted

        # Lane chains at the top
        entry = {"clock": clock}
        if lane_table is not None and chain < LANES * LANE_CHAINS:
            lane, lane_chain = divmod(chain, LANE_CHAINS)
            expected = lane_table[lane_chain]["expected"]
            entry["lane_in_invert"] = 0
            entry["lane_out_invert"] = 0
            if not problem:
                if flops:
                    fault(f"{level} chain {chain}: passes {length} top flops")
                if [(name, index) for name, index, _ in lanes] != [(f"u_lane{lane}", lane_chain)]:
                    fault(f"{level} chain {chain}: reaches {lanes} instead of u_lane{lane} chain {lane_chain}")
                else:
                    entry["lane_out_invert"] = lanes[0][2]
                    entry["lane_in_invert"] = inverted ^ lanes[0][2]
                    length = lane_table[lane_chain]["traced"]
                    invert = inverted ^ lane_table[lane_chain]["invert"]
                    lane_clock = clock_root(netlist, netlist.net(f"u_lane{lane}", "core_clk"))
                    if lane_clock != "core_clk":
                        fault(f"{level} chain {chain}: lane clock comes from {lane_clock}")
            else:
                invert = (expected + entry["lane_in_invert"]) % 2
        elif lanes and not problem:
            fault(f"{level} chain {chain}: passes lane pins {lanes}")

        if problem:
            invert = expected % 2
        elif length != expected:
            fault(f"{level} chain {chain}: {length} flops traced, {expected} reported")
        if length > MAX_CHAIN_LENGTH:
            fault(f"{level} chain {chain}: {length} flops, above {MAX_CHAIN_LENGTH}")

        wrong_clock = []
        for flop in flops:
            if flop in seen:
                fault(f"{level} chain {chain}: {flop} is on chain {seen[flop]} too")
            seen[flop] = chain
            root = clock_root(netlist, netlist.net(flop, "CLK"))
            if root != clock:
                wrong_clock.append(f"{flop} ({root})")
            if SYNCHRONIZER.search(flop):
                fault(f"{level} chain {chain}: synchronizer flop {flop} is on the chain")
        if wrong_clock:
            fault(f"{level} chain {chain}: {len(wrong_clock)} flops not clocked by {clock}, first {wrong_clock[0]}")

        entry.update({"expected": expected, "traced": length, "invert": invert})
        table[chain] = entry

    off_chain = sorted(scan_flops - set(seen))
    if off_chain:
        fault(f"{level}: {len(off_chain)} scan flops on no chain, first {off_chain[0]}")

    # Reset synchronizers stay plain flops, off every chain
    if level == "scu_top":
        synchronizers = sorted(name for name in netlist.instances if RESET_SYNCHRONIZERS.match(name))
        scanned = [name for name in synchronizers if name in seen or kind_of(netlist.instances[name][0]) == "flop"]
        for name in scanned:
            fault(f"{level}: reset synchronizer flop {name} ({netlist.instances[name][0]}) is a scan flop")
        if len(synchronizers) != 4:
            fault(f"{level}: {len(synchronizers)} reset synchronizer flops found, 4 expected")
        elif not scanned:
            print(f"chain_table: reset synchronizer flops off the chains: {', '.join(synchronizers)}")
    return table


if __name__ == "__main__":
    main()
