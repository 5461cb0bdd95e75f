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

set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
  set process [dict get {slow SS typical TT fast FF} $corner]
  foreach lib [cell_libraries $process] {
    read_liberty -corner $corner $lib
  }
  foreach lib [dict get $macro_libs $corner] {
    read_liberty -corner $corner $lib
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
  tee -variable messages "read_sdc $::env(SDC)"
  set unmatched [regexp -all -inline -line {^.*not found.*$} $messages]
  if {[llength $unmatched] > 0} {
    error "constraints: [llength $unmatched] objects in $::env(SDC) match nothing: [join $unmatched { }]"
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
      puts $report [format "setup_slack_%s_ps %.1f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
      puts $report [format "setup_tns_%s_ps %.1f" $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
      puts $report [format "hold_slack_%s_ps %.1f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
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
