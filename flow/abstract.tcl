# Views of a partition for the top: the abstract from the slow session, and
# one timing model for each corner, each in a session of its own so that a
# corner's model never takes another corner's delays. The constraints come
# without their driving cells, which the model would count into every arc.
source [file dirname [info script]]/common.tcl
read_design $::env(STAGE)
set corner [lindex $corners 0]

if {$::env(STAGE) eq "final"} {
  read_spef $build/final.spef
  set ::clock_tree_built 1
  read_constraints
} else {
  estimate_parasitics -placement
}

write_timing_model -corner $corner -library_name ${level}_$corner -cell_name $level $build/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
