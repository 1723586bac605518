# laypnr steps of a functional ECO round

# Open the edit session before the netlist changes, so that the router follows every edit
proc eco_open_edits {} {
  follow_edits
}

# Place the changed cells legally, route the changed nets globally and in detail, mend the
# router's markers and close the session
proc eco_place_and_route {report} {
  set result [follow_edits -detailed -extract_args [list -ext_model_file $::rc_rules]]
  set markers [finish_route]
  global_route -end_incremental
  set channel [open $report w]
  dict for {key value} $result {
    puts $channel "$key $value"
  }
  puts $channel "markers_after_finish_route $markers"
  close $channel
  puts "ECO route: $result, $markers markers after finish_route"
}

# Repair setup on extracted parasitics, routing each round again, and mend the markers. Hold is
# left as the rounds before left it: the router's hold pass pads far more ends than sign-off needs.
proc eco_repair_setup {report setup_margin} {
  repair_routed_timing -rounds $::routed_repair_rounds -extract_args [list -ext_model_file $::rc_rules] \
    -setup_margin $setup_margin -skip_hold
  set markers [finish_route]
  set channel [open $report w]
  puts $channel "markers_after_finish_route $markers"
  close $channel
  puts "ECO repair: $markers markers after finish_route"
}
