#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# pin_order.py: pin order along each edge of a layout
# ---------------------------------------------------------------------------
"""Writes the signal pins of a DEF edge by edge, in order along each edge,
with layer and position, and the supply pins apart, as reStructuredText.

    pin_order.py --def scu_top.def --out pin_order.rst [--section 9]

North and south pins run west to east, east and west pins south to north.
A position is the centre of the pin shape along its edge, in um from the
die's lower left corner.
"""

import argparse
import hashlib
import os
import re
import sys
import textwrap

EDGES = ("north", "east", "south", "west")
EDGE_DIRECTION = {"north": "west to east", "south": "west to east",
                  "east": "south to north", "west": "south to north"}
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "FEEDTHRU": "feedthru"}
SUPPLY_USES = ("POWER", "GROUND")

# Pin clauses that carry nothing for the order
IGNORED_CLAUSES = ("NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


class PinError(Exception):
    pass


# ---------------------------------------------------------------------------
# Reader
# ---------------------------------------------------------------------------
def read_def(path):
    """Design name, units, die box and pin statements, up to END PINS."""
    design = {"name": None, "units": None, "die": None, "pins": None, "declared": None}
    in_pins = False
    statement = ""
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if not in_pins:
                if words[0] == "DESIGN" and len(words) > 1:
                    design["name"] = words[1]
                elif words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = die_box(line)
                elif words[0] == "PINS":
                    design["declared"] = int(words[1])
                    design["pins"] = []
                    in_pins = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == "PINS":
                break
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                design["pins"].append(statement.strip())
                statement = ""
        else:
            if in_pins:
                raise PinError(f"{path}: PINS section has no END PINS")

    if design["pins"] is None:
        raise PinError(f"{path}: no PINS section")
    if design["units"] is None or design["die"] is None:
        raise PinError(f"{path}: no UNITS or DIEAREA ahead of the PINS section")
    if len(design["pins"]) != design["declared"]:
        raise PinError(f"{path}: PINS declares {design['declared']} pins, {len(design['pins'])} read")
    return design


def die_box(line):
    points = [(int(x), int(y)) for x, y in POINT.findall(line)]
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(points) not in (2, 4) or len(xs) != 2 or len(ys) != 2:
        raise PinError(f"die area is not a rectangle: {line.strip()}")
    return (xs[0], ys[0], xs[1], ys[1])


def parse_pin(text):
    """Name, net, direction, use and placed ports of one pin statement."""
    clauses = [clause.strip() for clause in text.rstrip(";").split(" + ")]
    head = clauses[0].split()
    if len(head) != 2 or head[0] != "-":
        raise PinError(f"pin statement not read: {text[:120]}")
    pin = {"name": head[1].replace("\\", ""), "net": None, "direction": "", "use": "SIGNAL",
           "special": False, "ports": []}
    port = None

    for clause in clauses[1:]:
        words = clause.split()
        if not words:
            raise PinError(f"{pin['name']}: empty clause")
        keyword = words[0]
        if keyword == "NET":
            pin["net"] = words[1]
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "DIRECTION":
            pin["direction"] = DIRECTIONS.get(words[1], words[1].lower())
        elif keyword == "USE":
            pin["use"] = words[1]
        elif keyword == "PORT":
            port = new_port(pin)
        elif keyword in ("LAYER", "POLYGON"):
            port = port or new_port(pin)
            points = [(int(x), int(y)) for x, y in POINT.findall(clause)]
            if len(points) < 2:
                raise PinError(f"{pin['name']}: shape not read: {clause}")
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            port["shapes"].append((words[1], (min(xs), min(ys), max(xs), max(ys))))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            port = port or new_port(pin)
            points = POINT.findall(clause)
            if len(points) != 1 or len(words) < 5:
                raise PinError(f"{pin['name']}: placement not read: {clause}")
            port["origin"] = (int(points[0][0]), int(points[0][1]))
            port["orient"] = words[-1]
        elif keyword in IGNORED_CLAUSES or keyword.startswith("ANTENNA"):
            continue
        else:
            raise PinError(f"{pin['name']}: clause not read: {clause}")
    return pin


def new_port(pin):
    port = {"shapes": [], "origin": None, "orient": "N"}
    pin["ports"].append(port)
    return port


# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------
def turn(x, y, orient):
    """A pin shape's corner after the pin's orientation."""
    table = {"N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
             "FN": (-x, y), "FW": (y, x), "FS": (x, -y), "FE": (-y, -x)}
    if orient not in table:
        raise PinError(f"orientation {orient} not read")
    return table[orient]


def placed_shapes(pin, port):
    if port["origin"] is None:
        raise PinError(f"pin {pin['name']} is not placed")
    if not port["shapes"]:
        raise PinError(f"pin {pin['name']} has no shape on a layer")
    shapes = []
    for layer, (x0, y0, x1, y1) in port["shapes"]:
        corners = [turn(x, y, port["orient"]) for x, y in ((x0, y0), (x1, y1))]
        xs = [x + port["origin"][0] for x, _ in corners]
        ys = [y + port["origin"][1] for _, y in corners]
        shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
    return shapes


def edge_entry(pin, port, die, units):
    """Edge, layer and position of one placed port of a signal pin."""
    shapes = placed_shapes(pin, port)
    layers = sorted({layer for layer, _ in shapes})
    x0 = min(box[0] for _, box in shapes)
    y0 = min(box[1] for _, box in shapes)
    x1 = max(box[2] for _, box in shapes)
    y1 = max(box[3] for _, box in shapes)
    touched = [edge for edge, hit in (("north", y1 >= die[3]), ("east", x1 >= die[2]),
                                      ("south", y0 <= die[1]), ("west", x0 <= die[0])) if hit]
    where = f"({x0 / units:.3f}, {y0 / units:.3f}) to ({x1 / units:.3f}, {y1 / units:.3f}) on {'/'.join(layers)}"
    if not touched:
        raise PinError(f"pin {pin['name']} at {where} touches no edge of the die")
    if len(touched) > 1:
        raise PinError(f"pin {pin['name']} at {where} touches the {' and '.join(touched)} edges")
    edge = touched[0]
    along = (x0 + x1) / 2 if edge in ("north", "south") else (y0 + y1) / 2
    return {"edge": edge, "name": pin["name"], "direction": pin["direction"],
            "layer": "/".join(layers), "position": along / units}


def supply_entries(pin, units):
    """Straps of a supply pin, by layer: count, width, pitch and span."""
    by_layer = {}
    for port in pin["ports"]:
        for layer, box in placed_shapes(pin, port):
            by_layer.setdefault(layer, []).append(box)
    entries = []
    for layer, boxes in sorted(by_layer.items()):
        vertical = sum(box[3] - box[1] > box[2] - box[0] for box in boxes) > len(boxes) / 2
        widths = sorted({(box[2] - box[0]) if vertical else (box[3] - box[1]) for box in boxes})
        centres = sorted({(box[0] + box[2]) / 2 if vertical else (box[1] + box[3]) / 2 for box in boxes})
        steps = sorted({centres[i + 1] - centres[i] for i in range(len(centres) - 1)})
        entries.append({"name": pin["name"], "use": pin["use"].lower(), "layer": layer,
                        "straps": len(boxes), "run": "north-south" if vertical else "east-west",
                        "width": "/".join(f"{width / units:.3f}" for width in widths),
                        "pitch": f"{steps[0] / units:.3f}" if steps else "",
                        "first": centres[0] / units, "last": centres[-1] / units})
    return entries


# ---------------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------------
def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{cell!s:<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def prose(text):
    return textwrap.wrap(text, width=76)


def heading(text, number, underline):
    title = f"{number} {text}" if number else text
    return [title, underline * len(title)]


def write_rst(out, design, source, digest, edges, supplies, section):
    lines = [f".. Generated by scripts/pin_order.py from {source}",
             f"   (sha256 {digest[:16]}); regenerate rather than edit.", ""]

    counts = [(edge, len(edges[edge])) for edge in EDGES if edges[edge]]
    lines += prose(f"The signal pins of ``{design['name']}`` lie on the edges as listed below.")
    lines.append("")
    summary = []
    for edge, count in counts:
        entries = edges[edge]
        layers = ", ".join(sorted({entry["layer"] for entry in entries}))
        summary.append((edge, count, layers, f"{entries[0]['position']:.3f}", f"{entries[-1]['position']:.3f}"))
    lines += table(("Edge", "Pins", "Layers", "First (um)", "Last (um)"), summary)
    lines.append("")

    number = 0
    for edge in EDGES:
        entries = edges[edge]
        if not entries:
            continue
        number += 1
        lines += heading(f"{edge.capitalize()} edge", f"{section}.{number}" if section else "", "-")
        lines.append("")
        axis = "x" if edge in ("north", "south") else "y"
        lines += prose(f"The {len(entries)} pins of the {edge} edge are listed {EDGE_DIRECTION[edge]}, "
                       f"with their position in {axis}.")
        lines.append("")
        rows = [(order, f"``{entry['name']}``", entry["direction"], entry["layer"], f"{entry['position']:.3f}")
                for order, entry in enumerate(entries, start=1)]
        lines += table(("Order", "Pin", "Dir", "Layer", f"{axis} (um)"), rows)
        lines.append("")

    if supplies:
        lines += heading("Supply pins", f"{section}.{number + 1}" if section else "", "-")
        lines.append("")
        lines += prose("The supply pins are straps across the die, given below by net and layer with the "
                       "positions of their first and last centres.")
        lines.append("")
        rows = [(f"``{entry['name']}``", entry["use"], entry["layer"], entry["run"], entry["straps"],
                 entry["width"], entry["pitch"], f"{entry['first']:.3f}", f"{entry['last']:.3f}")
                for entry in supplies]
        lines += table(("Pin", "Use", "Layer", "Straps run", "Straps", "Width (um)", "Pitch (um)",
                        "First (um)", "Last (um)"), rows)
        lines.append("")

    with open(out, "w") as out_file:
        out_file.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--section", default="", help="number for the edge sections, such as 9")
    args = parser.parse_args()

    try:
        design = read_def(args.def_path)
        units = design["units"]
        edges = {edge: [] for edge in EDGES}
        supplies = []
        for text in design["pins"]:
            pin = parse_pin(text)
            if pin["use"] in SUPPLY_USES:
                supplies += supply_entries(pin, units)
                continue
            if not pin["ports"]:
                raise PinError(f"pin {pin['name']} is not placed")
            for port in pin["ports"]:
                entry = edge_entry(pin, port, design["die"], units)
                edges[entry["edge"]].append(entry)
        for entries in edges.values():
            entries.sort(key=lambda entry: (entry["position"], entry["layer"], entry["name"]))
        if not any(edges.values()):
            raise PinError(f"{args.def_path}: no signal pins")
    except (PinError, OSError, ValueError, IndexError) as error:
        print(f"FAIL  pin order: {error}")
        return 1

    with open(args.def_path, "rb") as def_file:
        digest = hashlib.sha256(def_file.read()).hexdigest()
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    write_rst(args.out, design, args.def_path, digest, edges, supplies, args.section)
    counts = ", ".join(f"{edge} {len(edges[edge])}" for edge in EDGES)
    print(f"PASS  pin order: {sum(len(entries) for entries in edges.values())} signal pins ({counts}), "
          f"{len(supplies)} supply layers, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
