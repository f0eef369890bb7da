#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# tree_view.py: lane timing view for the top's tree builder
# ---------------------------------------------------------------------------
# The tree builder places a block's clock pin by the block's clock-tree-path
# arcs. write_timing_model gives those arcs the lane's latest register, so a
# top tree built on them clocked the lanes' registers about 40 ps ahead of
# its own. This copy shifts the arcs so that, at their first slew point, the
# mean of rise and fall equals the lane's mean register insertion delay.
#
#   tree_view.py VIEW.lib INSERTION.txt OUT.lib
import re
import sys

TABLE = re.compile(r"(timing_type\s*:\s*(max|min)_clock_tree_path\s*;.*?)"
                   r"cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*\"([^\"]+)\"\s*\)\s*;\s*\}\s*"
                   r"cell_fall\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*\"([^\"]+)\"\s*\)\s*;\s*\}", re.S)


def fail(text):
    sys.exit(f"tree_view.py: {text}")


def values(text):
    try:
        return [float(value) for value in text.split(",")]
    except ValueError:
        fail(f"table values not read: {text}")


def main():
    if len(sys.argv) != 4:
        fail("usage: tree_view.py VIEW.lib INSERTION.txt OUT.lib")
    view_path, insertion_path, out_path = sys.argv[1:]
    with open(view_path) as view_file:
        view = view_file.read()
    with open(insertion_path) as insertion_file:
        words = insertion_file.read().split()
    if len(words) != 2 or words[0] != "mean_insertion_ps":
        fail(f"{insertion_path}: expected 'mean_insertion_ps VALUE'")
    try:
        mean = float(words[1])
    except ValueError:
        fail(f"{insertion_path}: mean insertion '{words[1]}' is not a number")
    if not 0 < mean < 1000:
        fail(f"{insertion_path}: mean insertion {mean} ps is not a clock insertion delay")

    found = {"max": 0, "min": 0}

    def shift(match):
        head, kind, rise_template, rise_text, fall_template, fall_text = match.groups()
        rise, fall = values(rise_text), values(fall_text)
        offset = mean - (rise[0] + fall[0]) / 2
        found[kind] += 1
        rise_new = ",".join(f"{value + offset:.2f}" for value in rise)
        fall_new = ",".join(f"{value + offset:.2f}" for value in fall)
        return (f"{head}cell_rise({rise_template}) {{\n values(\"{rise_new}\");\n        }}\n"
                f"        cell_fall({fall_template}) {{\n values(\"{fall_new}\");\n        }}")

    tree_view = TABLE.sub(shift, view)
    if found["max"] != 1 or found["min"] != 1:
        fail(f"{view_path}: {found['max']} max and {found['min']} min clock-tree-path tables, not one each")
    with open(out_path, "w") as out_file:
        out_file.write(tree_view)
    print(f"{out_path}: clock-tree-path arcs at the mean insertion of {mean:.1f} ps")


if __name__ == "__main__":
    main()
