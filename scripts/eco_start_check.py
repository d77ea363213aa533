#!/usr/bin/env python3
# =====================================================================
# eco_start_check.py : the ECO starts from the release layout
# =====================================================================

import argparse
import hashlib
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--record", required=True, help="release record with the views' SHA-256")
    parser.add_argument("--view", required=True, help="view name in the record, such as bsd_slice.odb")
    parser.add_argument("--start", required=True, help="start database of the ECO")
    arguments = parser.parse_args()

    recorded = []
    with open(arguments.record) as file:
        for line in file:
            match = re.fullmatch(r"\s+([0-9a-f]{64})\s+(\S+)\s*", line)
            if match and match.group(2) == arguments.view:
                recorded.append(match.group(1))
    if len(set(recorded)) != 1:
        print(f"START ERROR {arguments.view}: {len(set(recorded))} hashes in {arguments.record}, expected one")
        return 2

    digest = hashlib.sha256()
    with open(arguments.start, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    found = digest.hexdigest()

    print(f"record  {recorded[0]}  {arguments.view} ({arguments.record})")
    print(f"start   {found}  {arguments.start}")
    if found != recorded[0]:
        print("START FAIL the start database is not the release layout")
        return 1
    print("START PASS the start database is the release layout, byte for byte")
    return 0


if __name__ == "__main__":
    sys.exit(main())
