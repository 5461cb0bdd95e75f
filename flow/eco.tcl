# Faster flavours for the setup misses that routing leaves
# The routing stage's repair judges its own parasitics, which time a few
# picoseconds better than the SPEF that the final reports and sign-off read, so
# it can stop short of its margin here. A gate's LVT or SLVT flavour has its
# footprint and pins, so a swap moves no wire and the SPEF stays true. A swap
# stands only if it gains setup at its endpoint, the endpoint keeps its hold
# margin and the design's worst hold does not fall below it. Registers and
# clock gates keep their flavour, so the clock tree is not touched.
source [file dirname [info script]]/common.tcl
read_design final
read_spef $build/final.spef
set ::clock_tree_built 1
read_constraints

if {![info exists eco_setup_margin]} {
  set eco_setup_margin $routed_setup_margin
}
set block [ord::get_db_block]
set swap_tried {}
set swaps 0
set hold_floor [expr {min([worst_slack -min], $routed_hold_margin)}]
for {set round 0} {$round < 12} {incr round} {
  set path_ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $eco_setup_margin]
  set round_swaps 0
  foreach path_end $path_ends {
    set endpoint [get_property $path_end endpoint]
    foreach point [get_property $path_end points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {[llength $cell] == 0} {
        continue
      }
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
      if {[dict exists $swap_tried $name] || ![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base vt]
          || [[[$block findInst $name] getMaster] isSequential] || [string match ICG* $master]} {
        continue
      }
      dict set swap_tried $name 1
      set before [get_property $endpoint slack_max]
      replace_cell $cell ${base}_ASAP7_75t_[dict get {R L L SL} $vt]
      if {[get_property $endpoint slack_max] <= $before || [get_property $endpoint slack_min] < $routed_hold_margin
          || [worst_slack -min] < $hold_floor} {
        replace_cell $cell $master
      } else {
        incr round_swaps
      }
      break
    }
  }
  incr swaps $round_swaps
  if {$round_swaps == 0} {
    break
  }
}
puts "eco: $swaps cells swapped to a faster flavour"

# Slew on the scan enable tree
# The functional constraints hold scan_en and scan_mode by case analysis,
# which hides the slew of their trees from every repair, while sign-off limits
# slew in every mode. A driver of a net over the limit takes a faster flavour,
# which moves no wire, until the net is within it.
in_every_mode {unset_case_analysis [get_ports {scan_en scan_mode}]}
set slew_swaps 0
for {set round 0} {$round < 2} {incr round} {
  tee -variable slews -quiet {report_check_types -max_slew -violators}
  set drivers {}
  foreach line [split $slews "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
      foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet $name]] -filter "direction==output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
  }
  set round_swaps 0
  foreach name [dict keys $drivers] {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    if {[regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base vt]} {
      replace_cell $cell ${base}_ASAP7_75t_[dict get {R L L SL} $vt]
      incr round_swaps
    }
  }
  incr slew_swaps $round_swaps
  if {$round_swaps == 0} {
    break
  }
}
tee -variable slews -quiet {report_check_types -max_slew -violators}
set slew_left [regexp -all -line {\(VIOLATED\)$} $slews]
puts "eco: $slew_swaps drivers swapped for slew, $slew_left pins still over the limit"
read_constraints
incr swaps $slew_swaps

if {$swaps > 0} {
  write_db $build/final.odb
  write_def $build/final.def
  write_verilog -remove_cells $filler_cells $build/final.v
}

# How far the registers' mean clock arrival lies before the latest one, for a
# top that balances its trunk against this level's registers. The top takes
# the latest from the timing view, which has no driving cell at the clock pin.
set arrivals {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if {![get_property [get_property $pin instance] is_macro]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set clock_mean_early [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]

# the final reports again, keeping the fill stage's marker count
set figures [open $build/final.figures]
regexp -line {^drc_markers ([0-9]+)$} [read $figures] -> markers
close $figures
report_checks -path_delay max -scenes slow -group_path_count 5 -format end > $build/final.paths
report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $build/final.paths
report_checks -path_delay max -scenes slow -digits 1 > $build/final.worst
report_checks -path_delay min -scenes fast -digits 1 >> $build/final.worst
report_clock_latency -digits 1 > $build/final.clock
report_clock_skew -digits 1 >> $build/final.clock
report_stage final
set figures [open $build/final.figures a]
puts $figures "drc_markers $markers"
puts $figures "vt_swaps $swaps"
puts $figures "slew_violations $slew_left"
puts $figures [format "clock_mean_early_ps %.1f" $clock_mean_early]
close $figures
