# Power grid settings, in um

# Vertical M9 straps, VSS and VDD alternating. Only one strap in three of each net carries a bump,
# so the strap width sets how well a bump's current spreads, and the pitch how far a rail in a
# pin channel runs from its nearest via stack.
set m9_strap {width 2.4 pitch 7.2 offset 2.7 spacing 1.2}

# Horizontal M8 straps that tie the M9 straps together, one between every two rails with the nets
# alternating. M8 runs along the rails, so each strap lies midway between two rails and is kept
# narrow, which leaves every rail's via stack beside it free. The offset is to the centre line,
# 20.5 rows up, so that the strap's V8 cuts keep their 57 nm from those of the rail stacks on
# either side. These straps carry the current of the straps without a bump, so they go in every
# free gap: at a 21.6 um pitch the drop was 48% of the supply.
set m8_strap {width 0.08 pitch 0.54 offset 5.535 spacing 0.19}

# Via stacks from M9 to the M2 rails: at most this many cuts along a rail, so that the stack leaves
# most M3, M5 and M7 tracks under the strap free. The cut pitch keeps the V6 and V8 cuts apart.
set rail_stack_columns 3
set grid_cut_pitch 0.114

# Straps on M5 over each macro, joining its M4 supply pins to the M8 straps above it
set macro_strap {width 0.216 pitch 4.32 offset 1.08}

# M8 straps over each RAM, which replace the core's there. The offset is from the RAM's lower edge.
set ram_m8_strap {width 0.08 pitch 10.8 offset 5.535 spacing 5.32}

# Sheet resistance of the power layers, which the platform leaves at 0, in ohm per square
set power_layer_resistance {M8 8.4e-3 M9 8.9e-3}
