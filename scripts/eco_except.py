#!/usr/bin/env python3
# =====================================================================
# eco_except.py : the frozen exceptions of the ECO configuration
# =====================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--removed", required=True, help="the ECO stage's list of removed cells")
    parser.add_argument("--config", required=True, help="sign-off configuration with a [frozen] except list")
    parser.add_argument("--write", action="store_true", help="write the list into the configuration")
    arguments = parser.parse_args()

    with open(arguments.removed) as file:
        rows = [line.rstrip("\n").split("\t") for line in file if line.strip()]
    if any(len(row) < 2 for row in rows):
        print(f"EXCEPT ERROR {arguments.removed}: a line without its kind")
        return 2
    dead = sorted(row[0] for row in rows if row[1] == "dead")

    with open(arguments.config) as file:
        text = file.read()
    found = re.search(r"^except = \[([^\]]*)\]\n", text, re.M)
    if not found:
        print(f"EXCEPT ERROR {arguments.config}: no except list")
        return 2
    listed = sorted(re.findall(r'"([^"]+)"', found.group(1)))

    if arguments.write:
        names = [f'"{name}"' for name in dead]
        lines = [", ".join(names[i:i + 7]) for i in range(0, len(names), 7)]
        block = "except = [" + ",\n          ".join(lines) + "]\n"
        text = text[:found.start()] + block + text[found.end():]
        text = re.sub(r"the \d+ gates under except", f"the {len(dead)} gates under except", text)
        with open(arguments.config, "w") as file:
            file.write(text)
        print(f"EXCEPT WRITTEN {len(dead)} dead gates into {arguments.config}")
        return 0

    missing = [name for name in dead if name not in listed]
    extra = [name for name in listed if name not in dead]
    if missing or extra:
        print(f"EXCEPT FAIL {len(dead)} dead gates removed, {len(listed)} listed; "
              f"not listed: {missing[:5]}, listed but kept: {extra[:5]}; "
              f"write them with --write before sign-off")
        return 1
    print(f"EXCEPT PASS the {len(dead)} dead gates removed are those listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
