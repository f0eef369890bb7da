#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# remove_ports.py: turn output ports of a netlist into wires
# ---------------------------------------------------------------------------
# remove_ports.py PORT... < NETLIST > NETLIST
import re
import sys

ports = set(sys.argv[1:])
text = sys.stdin.read()


def drop_from_header(match):
    names = [name.strip() for name in match.group(2).split(",")]
    kept = [name for name in names if name not in ports]
    return f"{match.group(1)}({', '.join(kept)});"


text = re.sub(r"(module\s+\S+\s*)\(([^;]*)\);", drop_from_header, text, count=1)
for port in ports:
    text = re.sub(rf"^(\s*)output(\s+(\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                  rf"\1wire\2{port};", text, flags=re.M)
sys.stdout.write(text)
