#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_equivalence.py: eqcheck, ECO netlist against the patched netlist
# ---------------------------------------------------------------------------
"""Proves the ECO netlist equal to the netlist synthesised from the patched
RTL, register by register, in the functional mode.

The scan outputs are left out of both netlists, and the ECO's spare flops,
which only the scan chains reach, are taken out of the ECO netlist with
their outputs tied low, so that every register pairs with one of the same
name. The equivalence checker's command comes from make. The failing
points, if any, are written one a line for eco/netlist_patch.py.
"""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

SPARE = re.compile(r"^\s*\S+\s+(eco_spare_flop_\d+)\s*\(", re.M)


def drop_scan_outputs(text):
    """Turns the scan_out port into a wire."""
    def header(match):
        names = [name.strip() for name in match.group(2).split(",")]
        return f"{match.group(1)}({', '.join(name for name in names if name != 'scan_out')});"

    text = re.sub(r"(module\s+\S+\s*)\(([^;]*)\);", header, text, count=1)
    return re.sub(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?)scan_out\s*;", r"\1wire\2scan_out;", text, flags=re.M)


def drop_spares(text):
    """Removes the spare flops and ties the nets that they drove low."""
    kept = []
    tied = set()
    for statement in re.split(r"(?<=;)\n", text):
        if SPARE.search(statement):
            output = re.search(r"\.QN\(\s*([^)\s]*)\s*\)", statement)
            if output and output.group(1):
                tied.add(output.group(1))
            continue
        kept.append(statement)
    text = "\n".join(kept)
    for net in tied:
        text = re.sub(r"\(\s*" + re.escape(net) + r"\s*\)", "(1'b0)", text)
    return text, len(tied)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--golden", required=True, help="netlist synthesised from the patched RTL")
    parser.add_argument("--eco", required=True, help="the ECO's netlist")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="folder of the run")
    parser.add_argument("--points", help="file for the failing points")
    args = parser.parse_args()

    command = shlex.split(os.environ.get("EQUIV_CHECKER", ""))
    if not command:
        print("FAIL  logic          EQUIV_CHECKER is not set")
        return 2
    os.makedirs(os.path.join(args.out, "in"), exist_ok=True)
    with open(args.golden) as netlist:
        golden = drop_scan_outputs(netlist.read())
    with open(args.eco) as netlist:
        eco, spares = drop_spares(drop_scan_outputs(netlist.read()))
    with open(os.path.join(args.out, "in", "golden.v"), "w") as netlist:
        netlist.write(golden)
    with open(os.path.join(args.out, "in", "eco.v"), "w") as netlist:
        netlist.write(eco)

    report = os.path.join(args.out, "report.json")
    if os.path.exists(report):
        os.remove(report)
    # Registers pair by name and the claim is strict. The checker's rule
    # against pulses on clocks, clears and crossings is off: sign-off's equiv
    # does not judge glitches either, and the rule stops the base's own
    # routed netlist, which passes sign-off, at u_chal_bcast.ready_q, whose
    # input is the same inverter of u_port_reset.copy_q[1] in both netlists.
    job = "\n".join([
        "input_paths: ['in/golden.v', 'in/eco.v']",
        "verilog_design1_top: scu_top",
        "verilog_design2_top: scu_top",
        "liberty_files: [" + ", ".join(f"'{os.path.abspath(library)}'" for library in args.lib) + "]",
        "registers: paired",
        "clock: [core_clk, ring_clk]",
        "constants: {scan_en: 0, test_mode: 0}",
        "control_rule: off",
        "threads: 6",
        "budget_wall_s: 1800",
        "report_json: report.json",
        "log_file: equivalence.log",
    ]) + "\n"
    with open(os.path.join(args.out, "job.yaml"), "w") as handle:
        handle.write(job)
    call = command + ["job.yaml"]
    with open(os.path.join(args.out, "run.log"), "w") as log:
        status = subprocess.call(call, cwd=args.out, stdout=log, stderr=subprocess.STDOUT)
    if not os.path.exists(report):
        print(f"FAIL  logic          no report from the equivalence checker (exit {status}), "
              f"see {args.out}/run.log")
        return 2
    with open(report) as data:
        result = json.load(data)
    verdict = result.get("verdict", "")
    failing = [point["candidate"] for point in result.get("diagnosis", {}).get("failing", [])]
    if args.points:
        with open(args.points, "w") as points:
            points.write("".join(f"{point}\n" for point in failing))
    if status == 0 and verdict.startswith("EQUIVALENT"):
        print(f"PASS  logic          proved equal to the patched RTL's netlist register by register, "
              f"{spares} spare flops aside")
        return 0
    print(f"FAIL  logic          {verdict or 'no verdict'} (exit {status}), {len(failing)} failing points"
          f"{', first ' + failing[0] if failing else ''}; see {args.out}/run.log")
    return 1


if __name__ == "__main__":
    sys.exit(main())
