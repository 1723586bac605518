#!/usr/bin/env python3
# Revision 1.1 design description

import json
import sys

# Take the 1.06 GHz revision's description and point it at the patched copies of the RTL and the
# bench, and at this revision's copies of the 943 ps constraints
design = json.load(open(sys.argv[1]))
source = sys.argv[2]
design["files"] = [f"{source}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{source}/{path}" for path in design["bench"]["files"]]
design["model"] = f"{source}/{design['model']}"
design["flow"]["sdc"] = [path.replace("build/eco/", "build/r11/") for path in design["flow"]["sdc"]]
json.dump(design, sys.stdout, indent=2)
print()
