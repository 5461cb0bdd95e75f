source [file dirname [info script]]/common.tcl
read_design grt
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $routing_adjustment
if {[info exists upper_routing_adjustment]} {
  set_global_routing_layer_adjustment M4-$max_layer $upper_routing_adjustment
}
use_extraction_rules $platform/rcx_patterns.rules
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints

global_route -allow_congestion
detailed_route -output_drc $build/route.drc -bottom_routing_layer $min_layer -top_routing_layer $max_layer
extract_parasitics
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair on extracted wires, rerouting what it changes
repair_on_routes $routed_setup_margin $routed_hold_margin $hold_missed_only

extract_parasitics

# The platform's LEF states no antenna rules, so this count holds only what the
# router itself knows of.
set antennas [check_antennas -report_file $build/route.antenna]

# router markers and open wires left
tee -variable check "detailed_route -check_only -output_drc $build/route.drc"
if {![regexp {Number of violations = ([0-9]+)} $check -> markers]} {
  error "route: no violation count in the router's check"
}
set wiring_faults [check_wiring]
puts "route: $markers markers, $wiring_faults wiring faults, $antennas antenna violations"

report_checks -path_delay max -scenes slow -group_path_count 5 -format end > $build/route.paths
report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $build/route.paths
report_stage route
set figures [open $build/route.figures a]
puts $figures "drc_markers $markers"
puts $figures "wiring_faults $wiring_faults"
puts $figures "antenna_violations $antennas"
close $figures
if {$markers > 0 || $wiring_faults > 0 || $antennas > 0} {
  error "route: $markers markers, $wiring_faults wiring faults and $antennas antenna violations"
}
write_db $build/route.odb
write_def $build/route.def
