# Views of a partition for the top: the abstract from the slow session, and
# one timing model for each corner, each in a session of its own so that a
# corner's model never takes another corner's delays.
source [file dirname [info script]]/common.tcl
read_design $::env(STAGE)
set corner [lindex $corners 0]

# A driving cell on the ports would be counted into every arc of the model.
set_drive 0 [all_inputs]
estimate_parasitics -placement

write_timing_model -corner $corner -library_name ${level}_$corner -cell_name $level $build/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
