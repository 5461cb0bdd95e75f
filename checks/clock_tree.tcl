# Clock insertion delay and skew at every flop and SRAM clock pin of the flat
# design, from the clock ports through the partitions' own trees.

set checks_dir [file dirname [info script]]
source $checks_dir/flat.tcl

# the specification's targets, ps
set latency_limit 600.0
set skew_limit 100.0

read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set report [open $::env(REPORT) w]
foreach source $sources {
  puts $report $source
}

set failures 0
proc verdict {ok text} {
  global failures report
  set line "[expr {$ok ? {PASS} : {FAIL}}] clock $text"
  puts $line
  puts $report $line
  if {!$ok} {
    incr failures
  }
}

set tree [expr {$clock_tree_built ? "built" : "not built"}]
puts $report "clock tree $tree: the widest clock net $widest_net drives $widest_fanout clock pins directly"

# Sinks are the registers' and SRAMs' clock pins. A clock gate's pin is a
# branch of the tree, not a sink. Arrivals are the late ones, with the OCV
# derates of the constraints, so both figures lean to the pessimistic side.
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set arrivals {}
  set srams 0
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    set drives_clock 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set drives_clock 1
      }
    }
    if {$drives_clock} {
      continue
    }
    if {![string match *_ASAP7_75t_* [get_property $cell ref_name]]} {
      incr srams
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      verdict 0 "$name: [get_full_name $pin] has no clock arrival"
      continue
    }
    lappend arrivals [list [get_full_name $pin] $arrival]
  }
  if {[llength $arrivals] == 0} {
    verdict 0 "$name: no register or SRAM clock pin found"
    continue
  }
  set sorted [lsort -real -index 1 $arrivals]
  lassign [lindex $sorted 0] earliest_pin earliest
  lassign [lindex $sorted end] latest_pin latest
  set skew [expr {$latest - $earliest}]
  set sinks "[llength $arrivals] sinks, $srams of them SRAMs"
  verdict [expr {$latest <= $latency_limit}] [format "%s %s insertion: %.1f ps at %s (%s, tree %s), limit %.0f ps" \
    $name $corner $latest $latest_pin $sinks $tree $latency_limit]
  verdict [expr {$skew <= $skew_limit}] [format "%s %s skew: %.1f ps, from %.1f ps at %s, limit %.0f ps" \
    $name $corner $skew $earliest $earliest_pin $skew_limit]

  # spread of the arrivals, for the neighbours that balance against the port clocks
  set total 0.0
  foreach entry $arrivals {
    set total [expr {$total + [lindex $entry 1]}]
  }
  puts $report [format "%s %s arrival: minimum %.1f ps, mean %.1f ps, maximum %.1f ps over %d sinks" \
    $name $corner $earliest [expr {$total / [llength $arrivals]}] $latest [llength $arrivals]]

  puts $report "\n$name $corner: latest sinks"
  foreach entry [lrange [lreverse $sorted] 0 19] {
    puts $report [format "  %8.1f ps  %s" [lindex $entry 1] [lindex $entry 0]]
  }
  puts $report "$name $corner: earliest sinks"
  foreach entry [lrange $sorted 0 19] {
    puts $report [format "  %8.1f ps  %s" [lindex $entry 1] [lindex $entry 0]]
  }
}
close $report

if {$failures > 0} {
  exit 1
}
