# Bump sites of the base's outline, which the base's three configurations include (the tall
# derivative's stand in maltese_c2c_tall.power.toml). Written by scripts/bump_sources.tcl from the
# routed base's DEF (make power-sources), which prints the same sites.

# Bump sites of the power grid, from the specification's Power grid section: a grid of about
# 40 um over the core, each net's bump on its nearest M9 strap
[power]
sources.VDD = [
  ["M9", 21.780, 20.520], ["M9", 21.780, 59.400], ["M9", 21.780, 98.280],
  ["M9", 64.980, 20.520], ["M9", 64.980, 59.400], ["M9", 64.980, 98.280],
  ["M9", 108.180, 20.520], ["M9", 108.180, 59.400], ["M9", 108.180, 98.280],
  ["M9", 144.180, 20.520], ["M9", 144.180, 59.400], ["M9", 144.180, 98.280],
  ["M9", 187.380, 20.520], ["M9", 187.380, 59.400], ["M9", 187.380, 98.280],
  ["M9", 230.580, 20.520], ["M9", 230.580, 59.400], ["M9", 230.580, 98.280],
  ["M9", 273.780, 20.520], ["M9", 273.780, 59.400], ["M9", 273.780, 98.280],
]
sources.VSS = [
  ["M9", 25.380, 20.520], ["M9", 25.380, 59.400], ["M9", 25.380, 98.280],
  ["M9", 61.380, 20.520], ["M9", 61.380, 59.400], ["M9", 61.380, 98.280],
  ["M9", 104.580, 20.520], ["M9", 104.580, 59.400], ["M9", 104.580, 98.280],
  ["M9", 147.780, 20.520], ["M9", 147.780, 59.400], ["M9", 147.780, 98.280],
  ["M9", 190.980, 20.520], ["M9", 190.980, 59.400], ["M9", 190.980, 98.280],
  ["M9", 226.980, 20.520], ["M9", 226.980, 59.400], ["M9", 226.980, 98.280],
  ["M9", 270.180, 20.520], ["M9", 270.180, 59.400], ["M9", 270.180, 98.280],
]
