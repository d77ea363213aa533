#!/usr/bin/env python3
# =====================================================================
# eco_design_json.py : design.json of the patched copy
# =====================================================================

import argparse
import json
import os


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--copy", required=True, help="folder of the patched copy")
    parser.add_argument("--root", required=True, help="project root that sign-off reads paths from")
    parser.add_argument("--output", required=True)
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    prefix = os.path.relpath(arguments.copy, arguments.root)

    # Paths that the copy holds move under it. The rest, such as the
    # constraints and the flow settings, stay those of the checkout.
    def move(node):
        if isinstance(node, dict):
            return {key: move(value) for key, value in node.items()}
        if isinstance(node, list):
            return [move(value) for value in node]
        if isinstance(node, str) and os.path.isfile(os.path.join(arguments.copy, node)):
            return f"{prefix}/{node}"
        return node

    with open(os.path.join(arguments.copy, "design.json")) as file:
        design = json.load(file)
    with open(arguments.output, "w") as file:
        json.dump(move(design), file, indent=2)
        file.write("\n")


if __name__ == "__main__":
    main()
