# Reads and helpers shared by the layout stages

set level $::env(LEVEL)
set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)
set flow_dir [file normalize [file dirname [info script]]]
set_thread_count $::env(THREADS)

# commands that only some place-and-route programs have, wrapped by name
if {![info exists ::env(PNR_HOOKS)] || ![file exists $::env(PNR_HOOKS)]} {
  error "common: PNR_HOOKS does not name the place-and-route hook file"
}
source $::env(PNR_HOOKS)

source $flow_dir/$level.tcl
if {[info exists ::env(EXTRA_SETTINGS)] && $::env(EXTRA_SETTINGS) ne ""} {
  source $::env(EXTRA_SETTINGS)
}
if {![info exists hold_missed_only]} {
  set hold_missed_only 0
}
if {![info exists kept_port_nets]} {
  set kept_port_nets {}
}

# libraries by corner
proc cell_libraries {process} {
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      lappend files {*}[glob $::platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${process}_nldm_${date}.lib*]
    }
  }
  return $files
}

# After the tree, each corner is timed in a mode of its own, with the
# constraints read into every mode. The port budgets then count from each
# corner's own mean clock arrival, as sign-off counts them in its one-corner
# sessions, where a single mode over both corners would take one register for
# both. Before the tree every budget counts from the clock's edge, so the
# floorplan and placement keep one mode, in which both corners are timed.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
set corner_modes [expr {![info exists before_tree] || !$before_tree}]
if {!$corner_modes} {
  define_corners {*}$corners
}
set read_libraries {}
foreach corner $corners {
  set process [dict get {slow SS typical TT fast FF} $corner]
  set files [concat [cell_libraries $process] [dict get $macro_libs $corner]]
  foreach lib $files {
    if {!$corner_modes} {
      read_liberty -corner $corner $lib
    } elseif {$lib ni $read_libraries} {
      read_liberty $lib
      lappend read_libraries $lib
    }
  }
  if {$corner_modes} {
    set_mode $corner
    define_scene $corner -mode $corner -liberty $files
  }
}
set modes [expr {$corner_modes ? $corners : [list default]}]

# a constraint command in every mode
proc in_every_mode {script} {
  foreach mode $::modes {
    if {$::corner_modes} {
      set_mode $mode
    }
    uplevel 1 $script
  }
  if {$::corner_modes} {
    set_mode [lindex $::modes 0]
  }
}

# design
proc read_design {stage} {
  global platform build level macro_lefs
  if {$stage eq "netlist"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
      read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach lef $macro_lefs {
      read_lef $lef
    }
    read_verilog $::env(NETLIST)
    link_design $level
  } else {
    read_db $build/$stage.odb
  }
  read_constraints
  source $platform/setRC.tcl
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG*}
}

# A constraint whose object is not found is dropped with a warning only,
# so we stop on it. Read again once the tree is built, the port budgets
# move to the registers' mean clock arrival.
proc read_constraints {} {
  if {!$::corner_modes} {
    tee -variable messages "read_sdc $::env(SDC)"
    check_unmatched $messages
    return
  }
  foreach corner $::corners {
    if {[llength $::corners] > 1} {
      set ::port_corner $corner
      rename ::set_output_delay ::output_delay_as_read
      rename ::output_delay_at_corner ::set_output_delay
    }
    set failed [catch {tee -variable messages "read_sdc -mode $corner $::env(SDC)"} fault]
    if {[info exists ::port_corner]} {
      rename ::set_output_delay ::output_delay_at_corner
      rename ::output_delay_as_read ::set_output_delay
      unset ::port_corner
    }
    if {$failed} {
      error $fault
    }
    check_unmatched $messages
  }
  set_mode [lindex $::corners 0]
}

proc check_unmatched {messages} {
  set unmatched [regexp -all -inline -line {^.*not found.*$} $messages]
  if {[llength $unmatched] > 0} {
    error "constraints: [llength $unmatched] objects in $::env(SDC) match nothing: [join $unmatched { }]"
  }
}

# early and late clock arrival at a register's clock pin in one corner
proc clock_arrival_at {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  return [list [expr {$early - $rise}] [expr {$late - $rise}]]
}

# Port budgets of one corner's mode, in a session that holds several: the
# register clock pin nearest that corner's mean arrival of the clock, which is
# the one that sign-off's helper picks in a session of that corner alone.
# Before the tree the budgets count from the clock's edge.
proc reference_at_corner {clock corner} {
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return [list -clock $clock]
  }
  set mean [mean_clock_arrival $clock $corner]
  set ranked {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_macro]} {
      continue
    }
    set gates [lmap output [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $output}]
    if {1 in $gates} {
      continue
    }
    set arrival [clock_arrival_at $pin $clock $corner]
    if {[llength $arrival] == 2} {
      lappend ranked [list [expr {abs([tcl::mathop::+ {*}$arrival] / 2.0 - $mean)}] [get_full_name $pin]]
    }
  }
  if {[llength $ranked] == 0} {
    error "reference_at_corner: no register of $clock has an arrival at $corner"
  }
  set chosen [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
  return [list -clock $clock -reference_pin [get_pins $chosen]]
}

# An output's budget against a reference register, as sign-off's timer takes
# it: the register's late arrival for setup and its early one for hold. The
# router's timer takes them the other way round and adds the common clock
# path's credit, which read the bank's outputs 22 to 29 ps short of sign-off
# (run 20), so each mode of the flow gets the delay as a number against the
# ideal edge of its own corner.
proc output_delay_at_corner {args} {
  set index [lsearch -exact $args -reference_pin]
  if {$index < 0} {
    return [output_delay_as_read {*}$args]
  }
  set pin [lindex $args $index+1]
  set args [lreplace $args $index $index+1]
  set clock [lindex $args [lsearch -exact $args -clock]+1]
  set arrival [clock_arrival_at $pin $clock $::port_corner]
  if {[llength $arrival] != 2} {
    error "constraints: no arrival of $clock at [get_full_name $pin] in $::port_corner"
  }
  lassign $arrival early late
  set delay [lindex $args end-1]
  set ports [lindex $args end]
  set flags [lrange $args 0 end-2]
  set sides [lmap side {-max -min} {expr {$side in $flags ? $side : [continue]}}]
  if {[llength $sides] == 0} {
    set sides {-max -min}
  }
  set flags [lsearch -all -inline -not -regexp $flags {^-(max|min)$}]
  foreach side $sides {
    set shift [expr {$side eq "-max" ? $late : $early}]
    output_delay_as_read {*}$flags $side [expr {$delay - $shift}] $ports
  }
}

# Unconstrained endpoints, unclocked registers and loops stop the flow. Scan
# inputs count as endpoints, so placement checks again once the chains are stitched.
proc check_constraints {} {
  if {[tee -variable report "check_setup -verbose"]} {
    return
  }

  # Once the port delays refer to a register's clock pin, an input that
  # nothing reads is listed as an unconstrained endpoint. It reaches no
  # register, so it is left out.
  set block [ord::get_db_block]
  set listed {}
  set heading ""
  foreach line [split $report "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> heading]} {
      dict set listed $heading {}
    } elseif {$heading ne "" && [string trim $line] ne ""} {
      dict lappend listed $heading [string trim $line]
    }
  }
  if {[dict size $listed] == 0} {
    error "constraints: check_setup failed without a finding: $report"
  }
  set faults {}
  dict for {heading names} $listed {
    if {[llength $names] == 0} {
      lappend faults $heading
    }
    foreach name $names {
      set bterm [$block findBTerm $name]
      if {[string match "*unconstrained endpoints*" $heading] && $bterm ne "NULL" && [$bterm getIoType] eq "INPUT" &&
          ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
        continue
      }
      lappend faults "$heading $name"
    }
  }
  if {[llength $faults] > 0} {
    error "constraints: [llength $faults] findings, such as [lrange $faults 0 2] (listed above)"
  }
}

# every supply pin on its net
proc check_supply_pins {} {
  set floating {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $floating] > 0} {
    error "supply: [llength $floating] supply pins are unconnected, such as [lrange $floating 0 4]"
  }
}

# Hard macros and partitions: placed and fixed, inside the core, on the
# manufacturing grid, clear of each other, turned only as their LEF allows,
# and with their signal pins on this level's tracks.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set faults {}
  set macros [block_instances]
  set index 0
  foreach inst $macros {
    incr index
    set name [$inst getName]
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
      lappend faults "$name is off the manufacturing grid"
    }
    set orient [$inst getOrient]
    if {($orient in {MX R180} && ![$master getSymmetryX]) || ($orient in {MY R180} && ![$master getSymmetryY]) ||
        $orient ni {R0 MX MY R180}} {
      lappend faults "$name is turned $orient, which its LEF does not allow"
    }
    foreach other [lrange $macros $index end] {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
    set off_track 0
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
      lassign [track_pattern [$layer getName]] offset pitch
      set pin [$iterm getBBox]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
      } else {
        set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
      }
      if {($centre - $offset) % $pitch != 0} {
        incr off_track
      }
    }
    if {$off_track > 0} {
      lappend faults "$name has $off_track signal pins off the tracks"
    }
  }
  if {[llength $faults] > 0} {
    error "macros: [join $faults {; }]"
  }
  puts "macros: [llength $macros] placed legally"
}

# scan flop for each plain flop
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

# figures shared by every stage report
proc report_stage {stage} {
  global build level
  set slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set area [expr {$area / $dbu / $dbu}]
  set report [open $build/$stage.figures w]
  puts $report "stage $stage"
  puts $report [format "wns_ps %.1f" [expr {min(0.0, $slack)}]]
  puts $report [format "worst_slack_ps %.1f" $slack]
  puts $report [format "tns_ps %.1f" $tns]
  puts $report "cells $cells"
  puts $report [format "cell_area_um2 %.1f" $area]
  puts $report [format "slvt_pct %.1f" [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]]

  # each corner once the clocks are propagated
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach scene [sta::scenes] {
      set corner [$scene name]
      if {$::corner_modes} {
        set_mode $corner
      }
      puts $report [format "setup_slack_%s_ps %.1f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
      puts $report [format "setup_tns_%s_ps %.1f" $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
      puts $report [format "hold_slack_%s_ps %.1f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
      foreach {way objects} [list in [list -from [all_inputs -no_clocks]] out [list -to [all_outputs]]] {
        foreach {check side} {setup max hold min} {
          set ends [find_timing_paths -path_delay $side -scenes $corner {*}$objects -group_path_count 1]
          if {[llength $ends] > 0} {
            set worst [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
            puts $report [format "port_%s_%s_%s_ps %.1f" $check $way $corner $worst]
          }
        }
      }
      foreach clock [all_clocks] {
        set name [get_name $clock]
        tee -variable latency -quiet "report_clock_latency -clock $name -scenes $corner -digits 1"
        tee -variable skew -quiet "report_clock_skew -clock $name -scenes $corner -digits 1"
        if {[regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $latency -> early late]} {
          puts $report "latency_${name}_${corner}_ps $early $late"
        }
        if {[regexp {(-?[0-9.]+) setup skew} $skew -> value]} {
          puts $report "skew_${name}_${corner}_ps $value"
        }
      }
    }
    if {$::corner_modes} {
      set_mode [lindex $::modes 0]
    }
    puts "$level $stage: worst hold slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
  }
  close $report
  puts "$level $stage: worst slack [format %.1f $slack] ps, TNS [format %.1f $tns] ps, $cells cells, [format %.1f $area] um2, SLVT $slvt"
}

# first track and pitch of a layer, in database units, across its direction
proc track_pattern {layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set coords [$grid getGridY]
  } else {
    set coords [$grid getGridX]
  }
  return [list [lindex $coords 0] [expr {[lindex $coords 1] - [lindex $coords 0]}]]
}

# nearest track at or beyond a coordinate (direction +1 or -1)
proc snap_to_track {value layer_name direction} {
  lassign [track_pattern $layer_name] offset pitch
  if {$direction > 0} {
    set steps [expr {int(ceil(double($value - $offset) / $pitch))}]
  } else {
    set steps [expr {int(floor(double($value - $offset) / $pitch))}]
  }
  return [expr {$offset + $steps * $pitch}]
}

proc um {value} {
  return [expr {int(round($value * [[ord::get_db_block] getDbUnitsPerMicron]))}]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# instances of hard macros and hardened blocks
proc block_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  set named [lmap inst $found {list [$inst getName] $inst}]
  return [lmap entry [lsort -dictionary -index 0 $named] {lindex $entry 1}]
}

# Origin that puts a block's pins on the tracks of this level once it is
# turned to the given orientation. Pins on a horizontal layer fix y, pins on a
# vertical layer fix x, and the direction (+1 or -1) says which way to move.
proc origin_on_tracks {master orient x y direction} {
  set width [$master getWidth]
  set height [$master getHeight]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        set direction_of([$layer getDirection]) [list [$layer getName] \
          [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  set flip_x [expr {$orient in {MY R180}}]
  set flip_y [expr {$orient in {MX R180}}]
  if {[info exists direction_of(HORIZONTAL)]} {
    lassign $direction_of(HORIZONTAL) layer pin_x pin_y
    set local [expr {$flip_y ? $height - $pin_y : $pin_y}]
    set y [expr {[snap_to_track [expr {$y + $local}] $layer $direction] - $local}]
  }
  if {[info exists direction_of(VERTICAL)]} {
    lassign $direction_of(VERTICAL) layer pin_x pin_y
    set local [expr {$flip_x ? $width - $pin_x : $pin_x}]
    set x [expr {[snap_to_track [expr {$x + $local}] $layer $direction] - $local}]
  }
  return [list $x $y]
}
