#!/usr/bin/env python3
"""Source list and case data of one revision's design.json, for a bench run in a folder of its own."""

import json
import os
import sys


def main(argv):
    if len(argv) != 3:
        sys.exit("usage: design_sources.py DESIGN_JSON FOLDER")
    design_path, folder = argv[1], argv[2]
    try:
        with open(design_path) as handle:
            design = json.load(handle)
        bench = design["bench"]
        files = design["files"] + bench["files"]
        includes = design.get("inc", []) + bench.get("inc", [])
        top = bench["top"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"cannot read the sources of {design_path}: {error}")

    # Paths in design.json are relative to the repository, the run is not
    missing = [path for path in files + includes if not os.path.exists(path)]
    if missing:
        sys.exit(f"{design_path} names missing files: {' '.join(missing)}")
    with open(os.path.join(folder, "sources.f"), "w") as listing:
        for path in includes:
            listing.write(f"+incdir+{os.path.abspath(path)}\n")
        for path in files:
            listing.write(f"{os.path.abspath(path)}\n")

    # The bench reads its cases from tests/cases below the folder it runs in
    cases = [path for path in bench.get("data", []) if path.rstrip("/").endswith("tests/cases")]
    if len(cases) != 1 or not os.path.isdir(cases[0]):
        sys.exit(f"{design_path} gives no single case folder tests/cases: {bench.get('data')}")
    os.makedirs(os.path.join(folder, "tests"), exist_ok=True)
    os.symlink(os.path.abspath(cases[0]), os.path.join(folder, "tests", "cases"))

    print(top)


if __name__ == "__main__":
    main(sys.argv)
