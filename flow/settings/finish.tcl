# Finishing settings

# Fill cells for every gap in the rows, of each threshold flavour, since a gap takes the implant
# of the cells beside it. Decap cells are left out, as the static IR budget holds without them.
set fill_cells {}
foreach flavour {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# Cell layouts for the stream-out, one per threshold flavour, and the layer map
set cell_gds [list \
  $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
set layer_map $platform_dir/KLayout/asap7.lyt

# The SRAM macros have no layout in the platform, so the stream-out leaves them as empty cells.
set empty_cells {fake.*}
