#!/usr/bin/env python3
"""Write a speed bin's design description from the base's.

Usage: bin_design.py design.json PERIOD_PS CONSTRAINTS_DIR > OUT

Only the core clock's period and target and the constraint files change; the bin's constraints are
the ones that scripts/bin_constraints.py writes into CONSTRAINTS_DIR.
"""

import json
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, period, constraints = sys.argv[1:]
    design = json.load(open(source))
    cores = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
    if len(cores) != 1:
        sys.exit(f"bin_design: {source} has {len(cores)} clk_core entries, expected one")
    cores[0]["period_ns"] = int(period) / 1000.0
    cores[0]["target_ns"] = int(period) / 1000.0
    design["flow"]["sdc"] = [f"{constraints}/func.sdc", f"{constraints}/shift.sdc"]
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
