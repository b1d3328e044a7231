"""Writes a copy of design.json whose source paths point into an ECO source folder."""

import json
import sys

COPIED = ("rtl/", "tb/", "model/", "doc/", "tests/", "constraints/")


def retarget(value, folder):
    if isinstance(value, dict):
        return {key: retarget(item, folder) for key, item in value.items()}
    if isinstance(value, list):
        return [retarget(item, folder) for item in value]
    if isinstance(value, str) and value.startswith(COPIED):
        return folder + "/" + value
    return value


def main(argv):
    if len(argv) != 3:
        sys.exit("usage: point_design.py DESIGN_JSON FOLDER")
    with open(argv[1]) as handle:
        design = json.load(handle)
    folder = argv[2].rstrip("/")
    json.dump(retarget(design, folder), sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main(sys.argv)
