# laypnr steps after the detailed route

# Mend the markers that the route left
set markers [finish_route]
puts "Route: $markers markers left after finish_route"

# Repair setup and hold on extracted parasitics, routing each round again
repair_routed_timing -rounds $routed_repair_rounds -extract_args [list -ext_model_file $rc_rules] \
  -setup_margin $route_setup_margin -hold_margin $route_hold_margin
