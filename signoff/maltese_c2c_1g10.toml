# The 1.06 GHz revision: timing ECO rounds on the routed base database, signed off with a core
# period of 943 ps. It shares the locked limits and the settings of the base's configuration.
include = ["signoff/maltese_c2c.limits.toml", "signoff/maltese_c2c.common.toml"]

# The base's design description with a 943 ps clk_core target and the patched constraints, which
# make eco-constraints writes (eco/design.py)
design = "build/eco/design.json"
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

# The base's constraints with the core period patched to 943 ps (eco/constraints.patch)
[[mode]]
name = "func"
sdc = ["build/eco/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/constraints/shift.sdc"]

# The routed base is the start. logic: the RTL is frozen, so only sizes, Vt swaps and buffers
# may differ; ports and pins, pin_order and outline: the integration notes fix the block's edge
# and the top's floorplan; clock_tree: the base's tree and its port budgets stay as handed over.
[frozen]
start = "build/flow/results/6_final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "logic: RTL frozen at the base, timing ECO only; ports, pins, pin_order, outline: the edge and outline that the integration notes hand over; clock_tree: the base's tree and port budgets are kept"

# The 1.06 GHz targets of the specification's late change
[[goal]]
figure = "period_ns"
max = 0.943

[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0
