#!/usr/bin/env python3
"""Copy of an extraction rules file with every capacitance scaled, for a corner's maximum or minimum wiring."""
import sys

source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])

# In tables of wires over, under and between other layers, a row is: distance, coupling, fringe, resistance.
# Tables of resistance alone (RESOVER) keep their rows.
scaled_rows = 0
in_table = False
scale_table = False
with open(source) as rules, open(target, "w") as out:
    for line in rules:
        words = line.split()
        if len(words) >= 3 and words[0] == "Metal":
            scale_table = words[2] != "RESOVER"
        elif words[:1] == ["DIST"]:
            in_table = True
        elif words[:2] == ["END", "DIST"]:
            in_table = False
        elif in_table and scale_table and len(words) == 4:
            distance, coupling, fringe, resistance = words
            line = f"{distance} {float(coupling) * factor:g} {float(fringe) * factor:g} {resistance}\n"
            scaled_rows += 1
        out.write(line)

if scaled_rows == 0:
    sys.exit(f"{source}: no capacitance rows found")
print(f"{target}: {scaled_rows} rows scaled by {factor}")
