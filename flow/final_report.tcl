# Final timing reports on the parasitics that sign-off extracts
# The router's own extraction reads the top's long port nets about 2% fast,
# up to 14 ps on output setup (run 20), so the final figures come from the
# open extractor's SPEF of the final DEF, which is the hand-off's. The lines
# that the fill and ECO stages added to the figures are kept.
source [file dirname [info script]]/common.tcl
read_design final
read_spef $build/handoff.spef
set ::clock_tree_built 1
read_constraints

set figures [open $build/final.figures]
set kept [lsearch -all -inline -regexp [split [read $figures] "\n"] {^(drc_markers|vt_swaps|slew_violations|clock_mean_early_ps) }]
close $figures
if {[lsearch -regexp $kept {^drc_markers }] < 0} {
  error "final_report: no marker count from the fill stage in $build/final.figures"
}

report_checks -path_delay max -scenes slow -group_path_count 5 -format end > $build/final.paths
report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $build/final.paths
report_checks -path_delay max -scenes slow -digits 1 > $build/final.worst
report_checks -path_delay min -scenes fast -digits 1 >> $build/final.worst
report_clock_latency -digits 1 > $build/final.clock
report_clock_skew -digits 1 >> $build/final.clock
report_stage final
set figures [open $build/final.figures a]
puts $figures [join $kept "\n"]
puts $figures "parasitics handoff.spef"
close $figures
