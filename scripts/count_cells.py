#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# count_cells.py: cell counts and Vt mix of a gate netlist
# ---------------------------------------------------------------------------
import re
import sys
from collections import Counter

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
VT_SUFFIX = {"_R": "RVT", "_L": "LVT", "_SL": "SLVT", "_SRAM": "SRAM"}


def vt_of(master):
    match = re.search(r"_ASAP7_75t(_[A-Z]+)$", master)
    return VT_SUFFIX.get(match.group(1), "other") if match else "macro"


def main(path):
    masters = Counter()
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                masters[match.group(1)] += 1

    cells = {m: n for m, n in masters.items() if vt_of(m) != "macro"}
    macros = {m: n for m, n in masters.items() if vt_of(m) == "macro"}
    total = sum(cells.values())
    buffers = sum(n for m, n in cells.items() if re.match(r"(BUF|HB\d)", m))
    ties = sum(n for m, n in cells.items() if m.startswith("TIE"))
    flops = sum(n for m, n in cells.items() if re.match(r"(DFF|SDF)", m))
    gates = sum(n for m, n in cells.items() if m.startswith("ICG"))
    flavours = Counter()
    for master, count in cells.items():
        flavours[vt_of(master)] += count

    print(f"netlist            {path}")
    print(f"cells              {total}")
    print(f"cells_logic        {total - buffers - ties}   (without {buffers} buffers and {ties} ties)")
    print(f"flops              {flops}")
    print(f"clock_gates        {gates}")
    for master, count in sorted(macros.items()):
        print(f"macro              {master} x {count}")
    for flavour in ("LVT", "RVT", "SLVT"):
        share = 100.0 * flavours[flavour] / total if total else 0.0
        print(f"vt_{flavour.lower():<15}{flavours[flavour]}   ({share:.1f}%)")


if __name__ == "__main__":
    main(sys.argv[1])
