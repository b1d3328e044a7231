"""Cell area of a layout by kind, from its DEF and the cells' LEF.

Usage: python3 scripts/cell_area_by_kind.py DEF LEF... [--csv]

Kinds: scan flip-flops (sg13g2_sdf*), clock buffers and gates (the clock tree's and trunk's instances, clkbuf_*,
clkinv_* and clock_trunk*, and the clock gates, sg13g2_*lgcp*), hold cells (sg13g2_dlygate*), tie cells, inverters,
buffers and other logic.
Filler, decap, tap and antenna cells are left out, as the floorplan check leaves out filler and decap.
"""

import re
import sys

SKIPPED = re.compile(r"^sg13g2_(fill|decap|antenna)")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = float(words[1]) * float(words[3])
                elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                    name = None
    return sizes


def kind_of(instance, master):
    if master.startswith("sg13g2_sdf"):
        return "scan flip-flops"
    if re.match(r"^(clkbuf_|clkinv_|clock_trunk)", instance) or re.match(r"^sg13g2_s?lgcp", master):
        return "clock buffers and gates"
    if master.startswith("sg13g2_dlygate"):
        return "hold cells"
    if master.startswith("sg13g2_tie"):
        return "tie cells"
    if master.startswith("sg13g2_inv_"):
        return "inverters"
    if master.startswith("sg13g2_buf_"):
        return "buffers"
    return "other logic"


KINDS = ["scan flip-flops", "other logic", "inverters", "buffers", "clock buffers and gates", "tie cells", "hold cells"]


def main(argv):
    csv = "--csv" in argv
    paths = [arg for arg in argv if arg != "--csv"]
    if len(paths) < 2:
        raise SystemExit(__doc__.splitlines()[2])
    sizes = read_sizes(paths[1:])
    with open(paths[0]) as handle:
        text = handle.read()
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    counts = {kind: 0 for kind in KINDS}
    areas = {kind: 0.0 for kind in KINDS}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section, re.M):
        instance, master = match.group(1).replace("\\", ""), match.group(2)
        if master not in sizes:
            if master.startswith("sg13g2_"):
                raise SystemExit("cell-area: no LEF size for %s" % master)
            continue
        if SKIPPED.match(master):
            continue
        kind = kind_of(instance, master)
        counts[kind] += 1
        areas[kind] += sizes[master]
    total = sum(areas.values())
    if total == 0:
        raise SystemExit("cell-area: no standard cells in %s" % paths[0])
    for kind in KINDS:
        if csv:
            print("%s,%d,%.0f,%.1f" % (kind, counts[kind], areas[kind], 100 * areas[kind] / total))
        else:
            print("%-24s %7d %12.0f um2 %5.1f%%" % (kind, counts[kind], areas[kind], 100 * areas[kind] / total))
    print("%-24s %7d %12.0f um2" % ("total", sum(counts.values()), total) if not csv else
          "total,%d,%.0f,100.0" % (sum(counts.values()), total))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
