#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gds_same.py: whether two GDS files hold the same layout, dates aside
# ---------------------------------------------------------------------------
"""Compares two GDS files record by record, with the dates left out.

    gds_same.py A.gds B.gds

A GDS file stamps the time it was written into its library header (BGNLIB)
and into each cell (BGNSTR), so a layout streamed twice from the same
database differs in those bytes only. This compares every record of the two
files, those two records with their twelve date words left out, and prints
the first record that differs. Exit 0: the same layout; 1: they differ; 2: a
file cannot be read as GDS (a record shorter than its header, a record that
runs past the end, no HEADER first or no ENDLIB last).
"""

import struct
import sys

HEADER, BGNLIB, BGNSTR, ENDLIB = 0x00, 0x01, 0x05, 0x04
DATED = (BGNLIB, BGNSTR)
NAMES = {0x00: "HEADER", 0x01: "BGNLIB", 0x02: "LIBNAME", 0x03: "UNITS", 0x04: "ENDLIB",
         0x05: "BGNSTR", 0x06: "STRNAME", 0x07: "ENDSTR", 0x08: "BOUNDARY", 0x09: "PATH",
         0x0A: "SREF", 0x0B: "AREF", 0x0C: "TEXT", 0x0D: "LAYER", 0x0E: "DATATYPE",
         0x0F: "WIDTH", 0x10: "XY", 0x11: "ENDEL", 0x12: "SNAME", 0x16: "TEXTTYPE",
         0x19: "STRING", 0x1A: "STRANS", 0x1C: "ANGLE"}


class NotGds(Exception):
    pass


def records(path):
    """(offset, record type, body) of each record, dates of BGNLIB and BGNSTR dropped."""
    with open(path, "rb") as handle:
        data = handle.read()
    result = []
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise NotGds(f"{path}: a record header is cut off at byte {offset}")
        length, kind = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4:
            raise NotGds(f"{path}: a record of {length} bytes at byte {offset}")
        if offset + length > len(data):
            raise NotGds(f"{path}: the record at byte {offset} runs past the end of the file")
        body = data[offset + 2:offset + length]
        if kind in DATED:
            body = body[:2] + body[2 + 24:]
        result.append((offset, kind, body))
        offset += length
        if kind == ENDLIB:
            break
    if not result or result[0][1] != HEADER:
        raise NotGds(f"{path}: the file does not start with a HEADER record")
    if result[-1][1] != ENDLIB:
        raise NotGds(f"{path}: the file has no ENDLIB record")
    return result


def main(argv):
    if len(argv) != 3:
        print(__doc__.strip().splitlines()[2].strip(), file=sys.stderr)
        return 2
    try:
        first = records(argv[1])
        second = records(argv[2])
    except (OSError, NotGds) as error:
        print(f"ERROR gds_same: {error}")
        return 2
    for (offset_a, kind_a, body_a), (offset_b, kind_b, body_b) in zip(first, second):
        if body_a != body_b:
            name = NAMES.get(kind_a, f"0x{kind_a:02x}")
            print(f"DIFFER  record {name} at byte {offset_a} of {argv[1]} and {offset_b} of {argv[2]}")
            return 1
    if len(first) != len(second):
        print(f"DIFFER  {len(first)} records in {argv[1]}, {len(second)} in {argv[2]}")
        return 1
    print(f"SAME    {len(first)} records, dates of BGNLIB and BGNSTR left out")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
