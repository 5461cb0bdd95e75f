# Flat design across the levels, at one corner: each level's netlist and
# parasitics from VIEWS, the partitions' under their instances. With no
# partitions the top is timed alone.

set platform $::env(PLATFORM_DIR)
set views $::env(VIEWS)
set top $::env(TOP)
set partitions $::env(PARTITIONS)
set corner $::env(CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]

set sources {}
foreach level [list {*}$partitions $top] {
  foreach kind {v spef} {
    if {![file readable $views/$level.$kind]} {
      error "flat: $views/$level.$kind is missing"
    }
  }
  set source "$views/$level.v"
  if {[file readable $views/$level.source]} {
    set source [string trim [read [set channel [open $views/$level.source]]]]
    close $channel
  }
  lappend sources "$level: $source"
}

# libraries of the corner, SRAMs by their one typical view
foreach vt {RVT LVT SLVT} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${process}_nldm_${date}.lib*] {
      read_liberty $lib
    }
  }
}
foreach sram {fakeram_256x128 fakeram7_64x28} {
  read_liberty $platform/lib/NLDM/$sram.lib
}

# netlists, linked from the top down
foreach level [list {*}$partitions $top] {
  read_verilog $views/$level.v
}
link_design $top

# partition instances, as the top's netlist names them
set channel [open $views/$top.v]
set instances {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(\S+)\s+(\S+)\s*\(} $line -> master name] && $master in $partitions} {
    lappend instances $name $master
  }
}
close $channel
if {[llength $partitions] > 0 && [llength $instances] == 0} {
  error "flat: the top's netlist places none of $partitions"
}
foreach {name master} $instances {
  read_spef -path $name $views/$master.spef
}
read_spef $views/$top.spef
puts "flat: $top with [expr {[llength $instances] / 2}] partition instances at the $corner corner"

# A tree is taken as built when no clock net drives more than a leaf's worth
# of clock pins directly. Without one, clocks stay ideal as the flow has them
# before the tree.
set leaf_limit 64
set fanout {}
foreach pin [all_registers -clock_pins] {
  dict incr fanout [get_full_name [get_nets -of_objects $pin]]
}
set widest_net ""
set widest_fanout 0
dict for {net count} $fanout {
  if {$count > $widest_fanout} {
    set widest_fanout $count
    set widest_net $net
  }
}
set clock_tree_built [expr {$widest_fanout <= $leaf_limit}]
