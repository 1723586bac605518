# Floorplan settings that every floorplan shares. The outline, pin plan, macro arrangement, bump
# grid, spare grid and clock entry of each floorplan stand in a file of their own,
# floorplan_NAME.tcl, which FLOORPLAN names (base when unset): the base of the releases, or the
# tall derivative. Every stage and check reads the same scripts and finds objects by query.

# Space between the die edge and the core, in um
set core_margin 1.08

# Keep-out around each macro in x and y, in um, where no row stays
set macro_halo {1.08 1.08}

# Narrowest pin channel in um: rows under 14 um beside a macro get no taps.
set channel_width_min 14.0

# Tap spacing in um on each row, checkerboarded, against the kit's 30 um rule
set tap_distance 25

# Pin shapes: length into the die by layer, in um
set pin_length {M4 0.192 M5 0.192 M6 0.256 M7 0.256}

# Routing layers. M8 and M9 carry only the power grid.
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set power_layers {M8 M9}

# Kit rule: every cell lies within this many um of a tap along its row
set tap_reach 30.0

# Largest number of scan enable pins that one net of its buffer tree may drive
set scan_enable_fanout_max 64

# Bump grid of the specification's Power grid section: sites about this many um apart in each
# direction over the core, each net's bump on its nearest M9 strap
set bump_pitch_target 40.0

# The floorplan's own settings
set floorplan [expr {[info exists ::env(FLOORPLAN)] && $::env(FLOORPLAN) ne "" ? $::env(FLOORPLAN) : "base"}]
set floorplan_file [file join [file dirname [file normalize [info script]]] floorplan_$floorplan.tcl]
if {![file exists $floorplan_file]} {
  error "no settings for floorplan $floorplan ($floorplan_file)"
}
source $floorplan_file
