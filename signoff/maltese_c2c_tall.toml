# The tall derivative at the base bin (1.02 GHz, 980 ps): the base's RTL, constraints and limits in
# the outline turned on end, implemented for 943 ps like the base (make FLOORPLAN=tall). It
# includes the base's locked limits, the derivative's locked outline limits, the settings that
# every configuration shares, and the bump sites of its own outline.
include = ["signoff/maltese_c2c.limits.toml", "signoff/maltese_c2c_tall.limits.toml",
  "signoff/maltese_c2c.common.toml", "signoff/maltese_c2c_tall.power.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/tall/flow/results/1_synth.v"
def = "build/tall/flow/results/6_final.def"
gds = "build/tall/flow/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
