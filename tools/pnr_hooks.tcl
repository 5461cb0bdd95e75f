# Place-and-route commands that only laypnr has, behind names that the flow calls

# resistance and capacitance rules for extract_parasitics
proc use_extraction_rules {rules_file} {
  set_extraction_rules_file $rules_file
}

# setup and hold repair on extracted wires, rerouting the nets that it changes;
# missed_only as in repair_hold
proc repair_on_routes {setup_margin hold_margin {missed_only 0}} {
  if {$missed_only} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -hold_args {-hold_missed_only}
  } else {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin
  }
}

# Detailed routing that cures antennas with metal alone: the router's own cure
# would otherwise insert repeater cells, which a metal-only change must not.
proc route_with_metal_only {bottom_layer top_layer drc_file} {
  detailed_route -output_drc $drc_file -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -bridge_antennas
}

# Hold repair. By default the router's repair also pads ends that already meet
# the margin, out of their setup slack; with missed_only it mends only the ends
# below the margin.
proc repair_hold {margin missed_only} {
  if {$missed_only} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
  } else {
    repair_timing -hold -hold_margin $margin
  }
}
