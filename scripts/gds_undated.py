#!/usr/bin/env python3
# =====================================================================
# gds_undated.py : copy of a GDS with zeroed dates
# =====================================================================

import argparse
import struct
import sys

import klayout.db as db

BGNLIB = 0x01
BGNSTR = 0x05


def dated_headers(path):
    dated = 0
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack_from(">HB", data, position)
        if length < 4:
            raise SystemExit(f"gds_undated: record of length {length} at byte {position} of {path}")
        if kind in (BGNLIB, BGNSTR) and any(data[position + 4:position + length]):
            dated += 1
        position += length
    return dated


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target", nargs="?")
    arguments = parser.parse_args()

    # Without a target, the source's dated headers are only counted.
    if arguments.target is None:
        dated = dated_headers(arguments.source)
        print(f"gds_undated: {dated} dated headers in {arguments.source}")
        sys.exit(1 if dated else 0)

    layout = db.Layout()
    layout.read(arguments.source)

    # The writer puts the time of writing into every library and
    # structure header unless told not to, and then writes zeros.
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(arguments.target, options)

    # The copy must hold the same cells, shapes, texts and properties.
    copy = db.Layout()
    copy.read(arguments.target)
    if not db.LayoutDiff().compare(layout, copy, 0):
        sys.exit(f"gds_undated: {arguments.target} differs from {arguments.source}")
    dated = dated_headers(arguments.target)
    if dated:
        sys.exit(f"gds_undated: {dated} dated headers in {arguments.target}")


if __name__ == "__main__":
    main()
