#!/usr/bin/env python3
"""Design descriptions of the patched sources: every path into the copied trees gets the copy's folder."""
import json
import sys

TREES = ("rtl/", "tb/", "doc/")


def prefixed(value, folder):
    if isinstance(value, str) and value.startswith(TREES):
        return f"{folder}/{value}"
    if isinstance(value, list):
        return [prefixed(item, folder) for item in value]
    if isinstance(value, dict):
        return {key: prefixed(item, folder) for key, item in value.items()}
    return value


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: eco_designs.py FOLDER DESIGN.json ...")
    folder = sys.argv[1]
    for path in sys.argv[2:]:
        with open(path) as handle:
            design = json.load(handle)
        with open(path, "w") as handle:
            json.dump(prefixed(design, folder), handle, indent=2)
            handle.write("\n")


if __name__ == "__main__":
    main()
