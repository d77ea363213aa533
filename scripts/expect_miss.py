#!/usr/bin/env python3
# =====================================================================
# expect_miss.py : a check run on a broken input must miss
# =====================================================================

import argparse
import fnmatch
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", required=True)
    parser.add_argument("--key", required=True, help="item that must fail, * allowed")
    parser.add_argument("--log", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command:
        print(f"FAIL  fault_{arguments.fault:<22} no command given")
        return 2

    # The check must end as a miss and name the planted fault. A check that
    # could not run says CHECK ERROR, which is no catch. Make ends with 2 on
    # any failed command, so only a pass (0) is read from the status.
    try:
        with open(arguments.log, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout).returncode
    except subprocess.TimeoutExpired:
        print(f"FAIL  fault_{arguments.fault:<22} timed out after {arguments.timeout} s")
        return 1
    with open(arguments.log, errors="replace") as log:
        text = log.read().splitlines()
    lines = [line.rstrip() for line in text
             if line.startswith("FAIL ") and len(line.split()) > 1 and fnmatch.fnmatchcase(line.split()[1], arguments.key)]
    errors = [line for line in text if line.startswith("CHECK ERROR")]
    if status != 0 and lines and not errors:
        print(f"PASS  fault_{arguments.fault:<22} caught: {lines[0][6:]}")
        return 0
    print(f"FAIL  fault_{arguments.fault:<22} not caught: exit status {status}, "
          f"{'no' if not lines else 'a'} FAIL line for {arguments.key}, {len(errors)} CHECK ERROR lines "
          f"(see {arguments.log})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
