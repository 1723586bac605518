include = ["signoff/maltese_c2c.limits.toml", "signoff/maltese_c2c.common.toml",
  "signoff/maltese_c2c.power.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/1_synth.v"
def = "build/flow/results/6_final.def"
gds = "build/flow/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
