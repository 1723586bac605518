# The 1.10 GHz speed grade: timing ECO rounds on the routed base database, signed off with a core
# period of 909 ps. It holds both locked limits files and the settings of the base's configuration.
include = ["signoff/maltese_c2c.limits.toml", "signoff/maltese_c2c_1g10.limits.toml", "signoff/maltese_c2c.common.toml",
  "signoff/maltese_c2c.power.toml"]

# The base's design description with the 909 ps clk_core target and the bin's constraints, which
# make writes (scripts/bin_design.py, scripts/bin_constraints.py)
design = "build/bins/1g10/design.json"
patience = 3

# The layout under judgement; make eco-final writes it (-D eco_def=... times another, such as
# the unchanged base for round 0)
[vars]
eco_def = "build/eco/results/eco_final.def"
eco_gds = "build/eco/results/eco_final.gds"

# synth is the frozen netlist of the base, which equiv compares the ECO netlist with
[files]
synth = "build/flow/results/1_synth.v"
def = "$eco_def"
gds = "$eco_gds"

# The base's constraints with the core period of 909 ps
[[mode]]
name = "func"
sdc = ["build/bins/1g10/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/bins/1g10/constraints/shift.sdc"]

# The routed base is the start. logic: the RTL is frozen, so only sizes, Vt swaps and buffers
# may differ; ports and pins, pin_order and outline: the integration notes fix the block's edge
# and the top's floorplan; clock_tree: the base's tree and its port budgets stay as handed over.
[frozen]
start = "build/flow/results/6_final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "logic: RTL frozen at the base, timing ECO only; ports, pins, pin_order, outline: the edge and outline that the integration notes hand over; clock_tree: the base's tree and port budgets are kept"
