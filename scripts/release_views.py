#!/usr/bin/env python3
# =====================================================================
# release_views.py : rebuilt views against a release record
# =====================================================================

import argparse
import hashlib
import os
import re

from check_report import Report, run

HASH_LINE = re.compile(r"^\s+([0-9a-f]{64})\s+(\S+)$")


# The hash lines of one numbered section, up to the next heading.
def record_hashes(path, section):
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    start = None
    for index, line in enumerate(lines[:-1]):
        if line == section and re.fullmatch(r"=+", lines[index + 1]):
            start = index + 2
    if start is None:
        raise ValueError(f"{path} has no section '{section}'")
    hashes = {}
    for index in range(start, len(lines)):
        if index + 1 < len(lines) and re.fullmatch(r"=+", lines[index + 1]) and lines[index]:
            break
        match = HASH_LINE.match(lines[index])
        if match:
            hashes[match.group(2)] = match.group(1)
    return hashes


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--section", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--pending")
    arguments = parser.parse_args()

    report = Report(arguments.name, arguments.pending)
    hashes = record_hashes(arguments.record, arguments.section)
    report.item("record", len(hashes) >= 12,
                f"{len(hashes)} views hashed in {arguments.record}, section '{arguments.section}'")

    # The manifest names the commit, the tree's state and the time of the
    # build, so it differs in every build and is not compared.
    for view, expected in sorted(hashes.items()):
        if view.endswith(".manifest"):
            continue
        path = os.path.join(arguments.views, view)
        key = view
        if not os.path.isfile(path):
            report.item(key, False, f"{path} is missing")
            continue
        found = file_hash(path)
        report.item(key, found == expected, f"{found[:16]} built, {expected[:16]} recorded")
    return report.finish()


if __name__ == "__main__":
    run("release_views", main)
