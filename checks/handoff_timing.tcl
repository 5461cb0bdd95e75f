# Setup and hold of a hand-off level at one corner, in a fresh timing session
# that reads only the hand-off files and the kit's cell libraries.

set platform $::env(PLATFORM_DIR)
set views $::env(VIEWS)
set level $::env(LEVEL)
set corner $::env(CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]

# The kit's clock gates state their rising clock arc only when ENA | SE, which
# this timer cannot prove with ENA unknown, so it drops the arc and leaves the
# gated registers unclocked. The run-time copy of the sequential library states
# the arc without its condition, as the sign-off timer's copy does.
proc ungated_copy {file} {
  set input [open $file]
  set text [read $input]
  close $input
  set count [regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
  if {$count == 0} {
    error "handoff_timing: no conditional clock-gate arc in $file"
  }
  set copy $::env(LIB_COPIES)/[pid]_[file tail $file]
  set output [open $copy w]
  puts -nonewline $output $text
  close $output
  return $copy
}

# cells, SRAMs and the partitions' timing views
file mkdir $::env(LIB_COPIES)
foreach vt {RVT LVT SLVT} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set file [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${process}_nldm_${date}.lib*]
    if {$family eq "SEQ"} {
      set file [ungated_copy $file]
    }
    read_liberty $file
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_64x28.lib
foreach {partition folder} $::env(PARTITIONS) {
  read_liberty $folder/${partition}_$corner.lib
}

read_verilog $views/$level.v
link_design $level
read_spef $views/$level.spef
read_sdc $views/$::env(SDC_NAME)
report_parasitic_annotation

set report [open $::env(REPORT) w]
foreach check {setup hold} delay {max min} {
  puts $report [format "%s_slack_ps %.2f" $check [sta::time_sta_ui [sta::worst_slack_cmd $delay]]]
}
close $report
foreach copy [glob -nocomplain $::env(LIB_COPIES)/[pid]_*] {
  file delete $copy
}
