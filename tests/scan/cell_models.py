#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# cell_models.py: kit cell models for every Vt flavour
# ---------------------------------------------------------------------------
# The kit ships RVT models only, each file with its own copy of the common
# primitives. This writes the primitives once and every module once a
# flavour, leaving out modules that the project models itself.
import argparse
import re
import sys
from pathlib import Path

BLOCK = re.compile(r"^(primitive|module)\s+([A-Za-z0-9_]+)\b.*?^end\1\b", re.S | re.M)
MODULE = re.compile(r"^\s*module\s+([A-Za-z0-9_]+)", re.M)
SUFFIX = "_ASAP7_75t_R"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT models")
    parser.add_argument("--flavours", default="R L SL")
    parser.add_argument("--skip", nargs="*", default=[], help="project models that replace kit cells")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    skipped = set()
    for path in args.skip:
        skipped.update(MODULE.findall(Path(path).read_text()))

    primitives = {}
    modules = {}
    sources = sorted(Path(args.kit).glob("asap7sc7p5t_*.v")) + [Path(args.kit) / "empty.v"]
    for path in sources:
        for match in BLOCK.finditer(path.read_text()):
            kind, name = match.group(1), match.group(2)
            if kind == "primitive":
                primitives.setdefault(name, match.group(0))
            else:
                modules.setdefault(name, match.group(0))

    if not modules:
        sys.exit(f"cell_models: no models under {args.kit}")

    with open(args.output, "w") as out:
        out.write("`timescale 1ns/10ps\n\n")
        for text in primitives.values():
            out.write(text + "\n\n")
        count = 0
        for flavour in args.flavours.split():
            for name, text in modules.items():
                renamed = name.replace(SUFFIX, f"_ASAP7_75t_{flavour}")
                if renamed in skipped:
                    continue
                out.write("`celldefine\n")
                out.write(text.replace(name, renamed, 1) + "\n")
                out.write("`endcelldefine\n\n")
                count += 1
    print(f"cell_models: {len(primitives)} primitives, {count} cells in {args.output}")


if __name__ == "__main__":
    main()
