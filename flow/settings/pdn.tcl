# Power grid settings, in um

# Vertical M9 straps, VSS and VDD alternating
set m9_strap {width 1.6 pitch 10.8 offset 2.7 spacing 3.8}

# Horizontal M8 straps that tie the M9 straps together. M8 runs along the rails, so each strap lies
# midway between two rails and is kept narrow, which leaves every rail's via stack beside it free.
# The offset is to the centre line, 20.5 rows up, so that the strap's V8 cuts keep their 57 nm
# from those of the rail stacks on either side.
set m8_strap {width 0.08 pitch 21.6 offset 5.535 spacing 10.72}

# Via stacks from M9 to the M2 rails: at most this many cuts along a rail, so that the stack leaves
# most M3, M5 and M7 tracks under the strap free. The cut pitch keeps the V6 and V8 cuts apart.
set rail_stack_columns 4
set grid_cut_pitch 0.114

# Straps on M5 over each macro, joining its M4 supply pins to the M8 straps
set macro_strap {width 0.12 pitch 2.16 offset 0.54}

# Sheet resistance of the power layers, which the platform leaves at 0, in ohm per square
set power_layer_resistance {M8 8.4e-3 M9 8.9e-3}
