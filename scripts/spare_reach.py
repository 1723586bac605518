#!/usr/bin/env python3
"""Distance from each placed cell to its nearest spare cell cluster, from a DEF.

Usage: spare_reach.py LAYOUT.def

A cluster is every instance named spare_<cluster>_<kind>_<n>; its place is the mean of their
origins. Each standard cell that is neither a spare, a tap, fill nor a macro is measured to the
nearest cluster in Manhattan distance. Prints the clusters and the largest, 95th-percentile and
mean distance in um; exits 1 when the DEF has no cells or no spares.
"""

import re
import sys

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
SPARE = re.compile(r"^spare_(.+)_([a-z0-9]+)_(\d+)$")
SKIP = re.compile(r"^(TAPCELL|FILLER|DECAP|fake)")


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    dbu = None
    clusters = {}
    cells = []
    pending = ""
    inside = False
    with open(sys.argv[1]) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                pending += line
                if not pending.rstrip().endswith(";"):
                    continue
                text = " ".join(pending.split())
                pending = ""
                match = COMPONENT.match(text)
                if not match:
                    continue
                name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
                spare = SPARE.match(name)
                if spare:
                    clusters.setdefault(spare.group(1), []).append((x, y))
                elif not SKIP.match(master):
                    cells.append((x, y))
    if not dbu or not cells or not clusters:
        print("Spare reach: FAIL, no units, cells or spare clusters in", sys.argv[1])
        return 1
    centres = {name: (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
               for name, points in clusters.items()}
    distances = sorted(min(abs(x - cx) + abs(y - cy) for cx, cy in centres.values()) / dbu for x, y in cells)
    print(f"Spare reach: {len(clusters)} clusters, {sum(len(p) for p in clusters.values())} spare cells, "
          f"{len(cells)} other cells")
    for name in sorted(centres):
        cx, cy = centres[name]
        print(f"Spare reach: cluster {name:12s} {len(clusters[name]):3d} cells at {cx / dbu:7.2f} {cy / dbu:7.2f} um")
    print(f"Spare reach: nearest cluster, Manhattan: largest {distances[-1]:.1f} um, "
          f"95th percentile {distances[int(0.95 * (len(distances) - 1))]:.1f} um, "
          f"mean {sum(distances) / len(distances):.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
