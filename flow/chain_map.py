#!/usr/bin/env python3
"""Write the chain-group map of the final layout: the scan step's map with
each element's cell as the final DEF has it, since repair resizes flops."""
import csv
import re
import sys

placed_map, final_def, output = sys.argv[1:4]

cells = {}
with open(final_def) as layout:
    inside = False
    for line in layout:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                cells[match.group(1)] = match.group(2)
if not cells:
    sys.exit(f"chain map: no components in {final_def}")

rows = []
with open(placed_map, newline="") as source:
    reader = csv.DictReader(source)
    for row in reader:
        if row["instance"] not in cells:
            sys.exit(f"chain map: {row['instance']} of chain {row['chain']} is not in {final_def}")
        row["cell"] = cells[row["instance"]]
        rows.append(row)
if not rows:
    sys.exit(f"chain map: {placed_map} has no elements")

with open(output, "w", newline="") as target:
    writer = csv.DictWriter(target, fieldnames=reader.fieldnames, lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
print(f"chain map: {len(rows)} elements of {len({row['chain'] for row in rows})} chains")
