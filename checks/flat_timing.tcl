# Setup and hold of the flat design at one corner, in one mode, with every
# level's netlist and parasitics.

set checks_dir [file dirname [info script]]
source $checks_dir/flat.tcl
set mode $::env(MODE)

# The port budgets count from the mean clock arrival once a tree is built.
if {$clock_tree_built} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The partitions' constraints are not read in a flat run, so their derate of
# the SRAMs, which have a typical view only, is repeated here.
set srams [get_lib_cells -quiet {*/fakeram_256x128 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

set report [open $::env(REPORT) w]
foreach source $sources {
  puts $report $source
}
set failures 0
proc verdict {ok text} {
  global failures report
  set line "[expr {$ok ? {PASS} : {FAIL}}] timing $text"
  puts $line
  puts $report $line
  if {!$ok} {
    incr failures
  }
}

set clocks [expr {$clock_tree_built ? "propagated" : "ideal"}]
puts $report "$mode $corner: clocks $clocks, the widest clock net drives $widest_fanout pins ($widest_net)"
foreach check {setup hold} delay {max min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
  verdict [expr {$worst >= 0.0}] [format "%s %s %s: WNS %.1f ps, TNS %.1f ps, worst slack %.1f ps, clocks %s" \
    $mode $corner $check [expr {min(0.0, $worst)}] $total $worst $clocks]
}

close $report

# worst endpoints, then the worst path of each kind in full
foreach delay {max min} {
  report_checks -path_delay $delay -group_path_count 20 -format end -digits 1 >> $::env(REPORT)
}
foreach delay {max min} {
  report_checks -path_delay $delay -fields {slew capacitance fanout} -digits 1 >> $::env(REPORT)
}

if {$failures > 0} {
  exit 1
}
