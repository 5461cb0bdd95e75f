source [file dirname [info script]]/common.tcl
read_design cts
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $routing_adjustment
if {[info exists upper_routing_adjustment]} {
  set_global_routing_layer_adjustment M4-$max_layer $upper_routing_adjustment
}
use_extraction_rules $platform/rcx_patterns.rules
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints

global_route -congestion_report_file $build/grt.congestion -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin $hold_missed_only
detailed_placement
tee -variable congestion "global_route -end_incremental -allow_congestion -verbose"
check_placement -verbose

# The incremental pass reroutes only the nets that the repair touched and can
# leave single tracks of overflow beside them. Then every net is routed again.
if {[regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*([1-9]\d*)} $congestion]} {
  tee -variable congestion "global_route -congestion_report_file $build/grt.congestion -allow_congestion -verbose"
}

global_connect
check_supply_pins
check_constraints

# overflow from the router's congestion table
if {[regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $congestion -> horizontal vertical overflow]} {
  puts "grt: overflow $overflow gcells"
} else {
  error "grt: no congestion table in the router's report"
}

estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 5 -format end > $build/grt.paths
report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $build/grt.paths
report_checks -path_delay max -scenes slow -digits 1 > $build/grt.worst
report_checks -path_delay min -scenes fast -digits 1 >> $build/grt.worst
report_stage grt
set figures [open $build/grt.figures a]
puts $figures "overflow_gcells $overflow"
close $figures

# Detailed routing waits for a clean global route and timing within reach.
if {![info exists overflow_limit]} {
  set overflow_limit 0
}
if {$overflow > $overflow_limit} {
  error "grt: $overflow gcells overflow, see $build/grt.congestion"
}
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$worst < -$route_slack_limit} {
  error "grt: worst setup slack [format %.1f $worst] ps is beyond the $route_slack_limit ps that routing is asked to recover"
}
write_db $build/grt.odb
write_def $build/grt.def
