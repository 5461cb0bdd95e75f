set before_tree 1
source [file dirname [info script]]/common.tcl
read_design floorplan
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# first placement, then spares and chains at the cells' places
global_placement -timing_driven -density $place_density
source $flow_dir/spares.tcl
source $flow_dir/scan_stitch.tcl

# a buffer at every port, and electrical repair, also the buffer tree of scan_en
buffer_ports

# An input that nothing reads would leave its buffer driving nothing, an
# endpoint without a constraint, so such buffers go again.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  set output [$buffer findITerm Y]
  if {[regexp {^BUF} [[$buffer getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL" &&
      [llength [[$output getNet] getITerms]] == 1 && [llength [[$output getNet] getBTerms]] == 0} {
    set dead [$output getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $dead
  }
}

# Repair keeps off the nets from the reset ports to their buffers. At the top
# it rebuffered hst_rst_n and left two reset synchronizer clears on the port's
# own net, with no buffer between.
foreach name $kept_port_nets {
  [[[ord::get_db_block] findBTerm $name] getNet] setDoNotTouch 1
}

set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design

# setup repair on placement wires
estimate_parasitics -placement
repair_timing -setup

detailed_placement
optimize_mirroring
check_placement -verbose

# supplies of the spares and repair buffers, the macros, and the constraints
# on the stitched netlist
global_connect
check_supply_pins
check_macros
check_constraints

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end > $build/place.paths
report_checks -path_delay max -digits 1 > $build/place.worst
report_stage place
write_db $build/place.odb
write_def $build/place.def
