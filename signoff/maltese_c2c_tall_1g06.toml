# The tall derivative at the 1.06 GHz bin: its routed database itself, signed off with a core
# period of 943 ps, the period that the flow targets. It includes what the derivative's 980 ps
# configuration does.
include = ["signoff/maltese_c2c.limits.toml", "signoff/maltese_c2c_tall.limits.toml",
  "signoff/maltese_c2c.common.toml", "signoff/maltese_c2c_tall.power.toml"]

# The base's design description with the 943 ps clk_core target and the bin's constraints, which
# make writes (scripts/bin_design.py, scripts/bin_constraints.py)
design = "build/bins/1g06/design.json"
patience = 3

[files]
synth = "build/tall/flow/results/1_synth.v"
def = "build/tall/flow/results/6_final.def"
gds = "build/tall/flow/results/6_final.gds"

# The base's constraints with the core period of 943 ps
[[mode]]
name = "func"
sdc = ["build/bins/1g06/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/bins/1g06/constraints/shift.sdc"]

# The 1.06 GHz targets
[[goal]]
figure = "period_ns"
max = 0.943

[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0
