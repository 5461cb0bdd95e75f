source [file dirname [info script]]/common.tcl
read_design route
use_extraction_rules $platform/rcx_patterns.rules

# fill every row
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supply_pins
set wiring_faults [check_wiring]
tee -variable check "detailed_route -check_only -output_drc $build/final.drc"
if {![regexp {Number of violations = ([0-9]+)} $check -> markers]} {
  error "finish: no violation count in the router's check"
}
if {$markers > 0 || $wiring_faults > 0} {
  error "finish: $markers router markers and $wiring_faults wiring faults after fill"
}

# Databases and netlist before extraction, which would drop the router's
# patches from them.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $filler_cells $build/final.v

# timing on the extracted wires, each corner
extract_parasitics
write_spef $build/final.spef
read_spef $build/final.spef
set ::clock_tree_built 1
read_constraints
report_checks -path_delay max -scenes slow -group_path_count 5 -format end > $build/final.paths
report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $build/final.paths
report_checks -path_delay max -scenes slow -digits 1 > $build/final.worst
report_checks -path_delay min -scenes fast -digits 1 >> $build/final.worst
report_clock_latency -digits 1 > $build/final.clock
report_clock_skew -digits 1 >> $build/final.clock
report_stage final
set figures [open $build/final.figures a]
puts $figures "drc_markers $markers"
close $figures
