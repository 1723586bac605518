#!/usr/bin/env python3
# 1.06 GHz design description

import json
import sys

# Take the base's description and change only the core clock and the constraint files
design = json.load(open(sys.argv[1]))
for clock in design["clocks"]:
    if clock["port"] == "clk_core":
        clock["period_ns"] = 0.943
        clock["target_ns"] = 0.943
design["flow"]["sdc"] = ["build/eco/constraints/func.sdc", "build/eco/constraints/shift.sdc"]
json.dump(design, sys.stdout, indent=2)
print()
