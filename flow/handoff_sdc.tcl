# Hand-off constraints of a level in one mode at one corner, with nothing
# sourced. The session loads that corner alone, so the port budgets keep the
# register clock pin that sign-off's rule picks there on the final layout,
# and every value is written out, so that another timer reads the file as it
# stands.
source [file dirname [info script]]/common.tcl
read_design final
read_spef $build/final.spef
set ::clock_tree_built 1
read_constraints

set written $::env(OUTPUT).tmp
write_sdc -digits 4 $written

# mean register arrival of each clock, for the header
set corner [lindex $corners 0]
set arrivals {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  lappend arrivals [format "%s %.1f ps" $name [mean_clock_arrival $name $corner]]
}

# The driving cell names the slow corner's library, which a session at
# another corner has not read, so the library is left to the reader.
set input [open $written]
set output [open $::env(OUTPUT) w]
puts $output "# $level, $::env(MODE) mode at the $corner corner: hand-off constraints of the final layout (ps, fF)"
puts $output "# Port delays count from the -reference_pin register, the one nearest the"
puts $output "# mean clock arrival of its clock's registers at this corner: [join $arrivals {, }]."
puts $output "set_units -time ps -capacitance fF"
while {[gets $input line] >= 0} {
  if {[regexp {^# (generated-by|libraries):} $line]} {
    continue
  }
  regsub { -library \S+} $line {} line
  puts $output $line
}
close $input
close $output
file delete $written
