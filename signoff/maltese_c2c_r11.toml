# Revision 1.1: the late RetryAck check as a functional ECO on the routed 1.06 GHz revision,
# signed off with a core period of 943 ps. It shares the locked limits and the settings of the
# other configurations.
include = ["signoff/maltese_c2c.limits.toml", "signoff/maltese_c2c.common.toml"]

# The 1.06 GHz description pointed at the patched copies of the RTL and the bench, which make
# writes (eco/r11/design.py, eco/r11/rtl.patch, eco/r11/bench.patch)
design = "build/r11/design.json"
patience = 3

# synth is the patched RTL through the frozen synthesis script, which equiv compares the ECO
# netlist with
[files]
synth = "build/r11/results/1_synth.v"
def = "build/r11/results/eco_final.def"
gds = "build/r11/results/eco_final.gds"

# The 1.06 GHz revision's constraints, unchanged
[[mode]]
name = "func"
sdc = ["build/r11/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/r11/constraints/shift.sdc"]

# The routed 1.06 GHz revision is the start. The logic changes by the patch, so only the block's
# edge and clock tree are kept.
[frozen]
start = "build/eco/results/eco_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "ports, pins, pin_order, outline: the edge and outline that the integration notes hand over; clock_tree: the check needs no register, so the tree and its port budgets stay as handed over"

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
