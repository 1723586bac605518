# Platform files and cell choices

set platform_dir $::env(PLATFORM_DIR)

# Constraints of the bin that the layout targets: the folder that FLOW_CONSTRAINTS names, which make
# writes from constraints/ with that bin's core period. A stage that times the design and finds
# it unset stops on the missing variable.
if {[info exists ::env(FLOW_CONSTRAINTS)]} {
  set constraints_dir [file normalize $::env(FLOW_CONSTRAINTS)]
}

# Technology and cell views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeregfile_128x64 fakeram7_64x256}

# The register file's abstract is a run-time copy with its supply stripes clear of the pins, which
# scripts/macro_lef.tcl writes into the build folder before synthesis.
set macro_lef_dir [file normalize [file join [file dirname [info script]] .. .. build flow platform]]
set macro_lefs [list $macro_lef_dir/fakeregfile_128x64.lef $platform_dir/lef/fakeram7_64x256.lef]

# Liberty of one corner, threshold flavours in the order given, macros last
proc corner_liberty {corner flavours} {
  set files {}
  foreach flavour $flavours {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      lappend files {*}[lsort [glob $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]]
    }
  }
  foreach master $::macro_masters {
    lappend files $::platform_dir/lib/NLDM/$master.lib
  }
  return $files
}

# Cells kept out of every step. The fractional drives crowd pin access, and
# DFFHQx4 and the falling-edge flops have no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* DHL* DLL*}

# Inverting gates of fractional drive that synthesis alone may use, so that
# logic can read a flop's QN without an inverter between. The narrowest
# drives (xp33 and below) stay out, as do the repair steps of the layout.
set synthesis_inverting_cells {AOI*xp5_* AOI*xp67_* OAI*xp5_* OAI*xp67_* O2A1O1Ixp5_* NAND*xp5_* NAND*xp67_*
  NAND*xp75_* NOR*xp67_* NOR*xp75_*}

# Cells that only the netlist's own instances or the scan swap may bring in. Flops stay LVT,
# as the stage budget assumes LVT scan flops.
set synthesis_dont_use_cells {SDF* ICG* DFFASRHQN* DFFHQN*_ASAP7_75t_R}

# Scan swap pairs, plain flop to scan flop of the same drive
set scan_swap {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
}

# Sites, taps and fill
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
