# Holds a placed DEF and the flow's settings to the floorplan and scan targets.
# Every finding is a PASS or FAIL line in REPORT; any FAIL ends with exit 1.

set level $::env(LEVEL)
set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)
set flow_dir [file normalize [file dirname [info script]]]
source $flow_dir/$level.tcl

# the specification's targets
set targets {
  tmu_bank {utilization 52 top_layer M6 chains 1 power_pins M6}
  tmu_wild {utilization 55 top_layer M6 chains 2 power_pins M6}
  tmu      {utilization {} top_layer M7 chains 2 power_pins M7}
}
set target [dict get $targets $level]
set package [open [file join [file dirname $flow_dir] rtl tmu_pkg.sv]]
if {![regexp {localparam int WAYS = ([0-9]+);} [read $package] -> ways]} {
  error "check_floorplan: no WAYS in the package"
}
close $package
set utilization_growth 6.0
set channel_limit_um 12.0
set spare_share 3.0
set spare_reach_um 25.0

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(DESIGN_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set findings {}
set failures 0
proc verdict {ok item text} {
  global findings failures
  lappend findings "[expr {$ok ? {PASS} : {FAIL}}] $item: $text"
  if {!$ok} {
    incr failures
  }
}
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# settings against the targets
verdict [expr {$max_layer eq [dict get $target top_layer]}] layers \
  "the flow routes up to $max_layer, the target is [dict get $target top_layer]"
verdict [expr {[llength $scan_chains] == [dict get $target chains]}] chains \
  "the flow stitches [llength $scan_chains] chains, the target is [dict get $target chains]"
if {[dict get $target utilization] ne ""} {
  verdict [expr {abs(100.0 * $utilization - [dict get $target utilization]) < 0.01}] utilization \
    "the flow sizes the outline for [expr {100.0 * $utilization}]%, the target is [dict get $target utilization]%"
}

# instances by kind
set macros {}
set cells {}
set flops {}
set spares {}
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  lappend cells $inst
  if {[$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
  } else {
    set tap_area [expr {$tap_area + $area}]
  }
  if {[$master isSequential]} {
    lappend flops $inst
  }
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
    dict lappend spares $group $inst
  }
}

# utilization of cells and macros over the core
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
if {[dict get $target utilization] ne ""} {
  set goal [dict get $target utilization]
  verdict [expr {$used >= $goal - 0.5 && $used <= $goal + $utilization_growth}] utilization \
    [format "%.1f%% of the core after placement, %s%% planned and at most %.0f points of growth" \
      $used $goal $utilization_growth]
}

# placement
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
verdict [expr {$unplaced == 0}] placement "$unplaced instances are not placed"

# keep-outs: no standard cell inside a macro's halo
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set halo [expr {int($macro_halo * $dbu)}]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && $x0 < [$cell xMax] && [$cell yMin] < $y1 && $y0 < [$cell yMax]} {
      incr intruders
    }
  }
}
verdict [expr {$intruders == 0}] keep-outs "$intruders standard cells within $macro_halo um of a macro"

# pins: edge of every signal port, and no pin above the top layer
proc pin_edge {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box yMax] >= [$die yMax]} { return top }
  return inside
}
proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc pin_layer {bterm} {
  return [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
}

switch $level {
  tmu_bank {
    set sides {* right}
  }
  tmu_wild {
    set sides {}
    foreach bank {0 1 2 3} side {left right left right} {
      foreach pattern [bank_slice $bank] {
        lappend sides $pattern $side
      }
    }
    lappend sides op_lkp_* left op_cfg_* left op_* right rec_* right scan_* left res_* right sts_* right clk left rst_n left
  }
  tmu {
    set sides {lkp_* left pst_* top res_* right sts_* right hst_* bottom clk bottom rst_n bottom scan_* bottom}
  }
}
proc expected_side {name} {
  global sides
  foreach {pattern side} $sides {
    if {[regexp {^(.*)\[([0-9]+):([0-9]+)\]$} $pattern -> bus first last]} {
      if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit] && $base eq $bus && $bit >= $first && $bit <= $last} {
        return $side
      }
    } elseif {[string match $pattern $name] || [string match "$pattern\\\[*" $name]} {
      return $side
    }
  }
  return ""
}
set misplaced {}
set too_high {}
set top_index [[[ord::get_db_tech] findLayer [dict get $target top_layer]] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend misplaced "[$bterm getName] (none)"
    continue
  }
  if {[[[ord::get_db_tech] findLayer [pin_layer $bterm]] getRoutingLevel] > $top_index} {
    lappend too_high [$bterm getName]
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set want [expected_side [$bterm getName]]
  set have [pin_edge $bterm]
  if {$want eq "" || $want ne $have} {
    lappend misplaced "[$bterm getName] ($have)"
  }
}
if {$level eq "tmu_bank"} {
  set highest 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] > 0} {
      set highest [expr {max($highest, [lindex [pin_centre $bterm] 1])}]
    }
  }
  verdict [expr {$highest < ([$die yMin] + [$die yMax]) / 2}] pin-corner \
    [format "signal pins reach %.1f um up the inner edge, whose middle is at %.1f um" [um $highest] [um [expr {([$die yMin] + [$die yMax]) / 2}]]]
}
verdict [expr {[llength $misplaced] == 0}] pin-sides \
  "[llength $misplaced] ports off their interface's edge [lrange $misplaced 0 4]"
verdict [expr {[llength $too_high] == 0}] pin-layers \
  "[llength $too_high] pins above [dict get $target top_layer] [lrange $too_high 0 4]"

# supply pins on their layer, and no supply wire above the top layer
set supply_layers {}
set high_wires 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_index} {
        incr high_wires
      }
    }
  }
}
verdict [expr {[dict keys $supply_layers] eq [dict get $target power_pins]}] power-pins \
  "supply pins on [dict keys $supply_layers], the target is [dict get $target power_pins]"
verdict [expr {$high_wires == 0}] grid-layers "$high_wires supply shapes above [dict get $target top_layer]"

# macros: orientation and place
switch $level {
  tmu_bank {
    set wrong {}
    foreach sram $macros {
      set box [$sram getBBox]
      if {[$sram getOrient] ne "MY" || [$box yMax] != [$die yMax]} {
        lappend wrong "[$sram getName] [$sram getOrient]"
      }
    }
    verdict [expr {[llength $macros] == $ways && [llength $wrong] == 0}] macros \
      "[llength $macros] SRAMs for $ways ways, pins toward the inner end and flush with the outer edge; off: $wrong"
  }
  tmu_wild {
    set wrong {}
    foreach sram $macros {
      if {[$sram getOrient] ne "R0"} {
        lappend wrong "[$sram getName] [$sram getOrient]"
      }
    }
    verdict [expr {[llength $macros] == 1 && [llength $wrong] == 0}] macros \
      "[llength $macros] SRAM, pins toward the logic; off: $wrong"
  }
  tmu {
    set wrong {}
    set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
    set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
    foreach {name place} $bank_places {
      lassign $place north_south east_west orient
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        lappend wrong "$name missing"
        continue
      }
      set box [$inst getBBox]
      set north [expr {[$box yMin] > $centre_y}]
      set east [expr {[$box xMin] > $centre_x}]
      if {[$inst getOrient] ne $orient || $north != ($north_south eq "north") || $east != ($east_west eq "east")} {
        lappend wrong "$name [$inst getOrient]"
      }
    }
    set wild [$block findInst $wild_instance]
    set wild_box [$wild getBBox]
    if {[$wild getOrient] ne "R0" || [$wild_box xMin] > $centre_x || [$wild_box xMax] < $centre_x} {
      lappend wrong "$wild_instance [$wild getOrient]"
    }
    verdict [expr {[llength $wrong] == 0}] macros "banks in their corners and orientations, $wild_instance in the column; off: $wrong"

    # outline and channels
    set ratio [expr {double([$die dx]) / [$die dy]}]
    verdict [expr {abs($ratio - 2.0) < 0.001}] outline \
      [format "%.3f x %.3f um, %.4f:1, long edge east-west" [um [$die dx]] [um [$die dy]] $ratio]
    # a channel is the gap between two blocks that face each other with
    # nothing between them, or between a block and the die edge beyond the
    # column's ends
    set widest 0.0
    set boxes [lmap inst $macros {$inst getBBox}]
    foreach a $boxes {
      foreach b $boxes {
        if {$a eq $b} {
          continue
        }
        set gap_x [expr {[$b xMin] - [$a xMax]}]
        set gap_y [expr {[$b yMin] - [$a yMax]}]
        set span_y [list [expr {max([$a yMin], [$b yMin])}] [expr {min([$a yMax], [$b yMax])}]]
        set span_x [list [expr {max([$a xMin], [$b xMin])}] [expr {min([$a xMax], [$b xMax])}]]
        if {$gap_x >= 0 && [lindex $span_y 1] > [lindex $span_y 0]} {
          set gap [list [$a xMax] [lindex $span_y 0] [$b xMin] [lindex $span_y 1]]
          set width $gap_x
        } elseif {$gap_y >= 0 && [lindex $span_x 1] > [lindex $span_x 0]} {
          set gap [list [lindex $span_x 0] [$a yMax] [lindex $span_x 1] [$b yMin]]
          set width $gap_y
        } else {
          continue
        }
        lassign $gap x0 y0 x1 y1
        set between 0
        foreach c $boxes {
          if {$c ne $a && $c ne $b && [$c xMin] < $x1 && $x0 < [$c xMax] && [$c yMin] < $y1 && $y0 < [$c yMax]} {
            set between 1
          }
        }
        if {!$between} {
          set widest [expr {max($widest, [um $width])}]
        }
      }
      set below [expr {[$a yMin] - [$die yMin]}]
      set above [expr {[$die yMax] - [$a yMax]}]
      set widest [expr {max($widest, [um [expr {min($below, $above)}]])}]
    }
    verdict [expr {$widest <= $channel_limit_um}] channels [format "widest channel %.3f um" $widest]

    # bank pins on the top's tracks
    set off 0
    set checked 0
    foreach inst $macros {
      if {[[$inst getMaster] getName] ne "tmu_bank"} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
          continue
        }
        set shape [$iterm getBBox]
        set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
        set grid [$block findTrackGrid $layer]
        if {[$layer getDirection] eq "HORIZONTAL"} {
          set coords [$grid getGridY]
          set centre [expr {([$shape yMin] + [$shape yMax]) / 2}]
        } else {
          set coords [$grid getGridX]
          set centre [expr {([$shape xMin] + [$shape xMax]) / 2}]
        }
        set pitch [expr {[lindex $coords 1] - [lindex $coords 0]}]
        if {($centre - [lindex $coords 0]) % $pitch != 0} {
          incr off
        }
        incr checked
      }
    }
    verdict [expr {$checked > 0 && $off == 0}] tracks "$off of $checked bank pins off the top's tracks"

    # clock pin at the middle of the south edge
    lassign [pin_centre [$block findBTerm clk]] clock_x clock_y
    verdict [expr {abs([um [expr {$clock_x - $centre_x}]]) < 5.0}] clock-pin \
      [format "clk %.2f um from the middle of the south edge" [um [expr {$clock_x - $centre_x}]]]
  }
}

# scan chains: trace each from scan_in to scan_out
proc driven_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
# next scan flop on a net, through any buffers and inverters that repair added
proc next_on_chain {net} {
  set frontier [list $net]
  set seen {}
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [driven_loads $net] {
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[string match BUF* $name] || [string match INV* $name]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend frontier [$out getNet]
          }
        }
      }
    }
  }
  return ""
}

# nets that reach a port through buffers and inverters
proc reaches_port {net bterm} {
  set frontier [list $net]
  set seen {}
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {$bterm in [$net getBTerms]} {
      return 1
    }
    foreach iterm [driven_loads $net] {
      set name [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $name] || [string match INV* $name]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal]} {
            lappend frontier [$out getNet]
          }
        }
      }
    }
  }
  return 0
}

set chained 0
foreach chain $scan_chains {
  lassign $chain scan_in scan_out
  set out_port [$block findBTerm $scan_out]
  set net [[$block findBTerm $scan_in] getNet]
  set length 0
  set last ""
  set broken ""
  while {$length <= [llength $flops]} {
    if {$length > 0 && [reaches_port $net $out_port]} {
      break
    }
    set next [next_on_chain $net]
    if {$next eq ""} {
      set broken "[$net getName] leads nowhere"
      break
    }
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  set ends_on_sync 0
  if {$last ne ""} {
    foreach pattern $sync_first_stages {
      if {[string match $pattern [$last getName]]} {
        set ends_on_sync 1
      }
    }
  }
  verdict [expr {$broken eq "" && $length > 0 && !$ends_on_sync}] chain \
    "$scan_in to $scan_out through $length flops[expr {$broken ne {} ? ", broken: $broken" : {}}][expr {$ends_on_sync ? ", ends on a synchronizer" : {}}]"
  incr chained $length
}
set scan_flops 0
foreach inst $flops {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    incr scan_flops
  }
}
verdict [expr {$scan_flops > 0 && $chained == $scan_flops}] chain-cover "$chained of $scan_flops scan flops on a chain"

# scan enable: every SE pin behind a tree of buffers and inverter pairs
set enable [[$block findBTerm scan_en] getNet]
set reached 0
set inverted 0
set widest_fanout 0
set frontier [list [list $enable 0]]
while {[llength $frontier] > 0} {
  lassign [lindex $frontier 0] net inversions
  set frontier [lrange $frontier 1 end]
  set loads [driven_loads $net]
  set widest_fanout [expr {max($widest_fanout, [llength $loads])}]
  foreach iterm $loads {
    set name [[[$iterm getInst] getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SE"} {
      incr reached
      incr inverted [expr {$inversions % 2}]
    } elseif {[string match BUF* $name] || [string match INV* $name]} {
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal]} {
          lappend frontier [list [$out getNet] [expr {$inversions + [string match INV* $name]}]]
        }
      }
    }
  }
}
verdict [expr {$reached == $scan_flops && $inverted == 0 && $widest_fanout <= $max_fanout}] scan-enable \
  "$reached of $scan_flops SE pins reached, $inverted of them inverted, widest fanout $widest_fanout (limit $max_fanout)"

# spares: share of the cell area and reach of every flop
set group_area 0.0
set centres {}
dict for {group members} $spares {
  set x 0.0
  set y 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set group_area [expr {$group_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    set box [$inst getBBox]
    set x [expr {$x + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    set y [expr {$y + [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
  }
  lappend centres [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
}
set share [expr {$cell_area > 0 ? 100.0 * $group_area / $cell_area : 0.0}]
verdict [expr {$share >= $spare_share}] spares [format "%d groups, %.2f%% of the standard-cell area" [dict size $spares] $share]
set farthest 0.0
foreach inst $flops {
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set nearest 1e9
  foreach centre $centres {
    lassign $centre cx cy
    set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
  }
  set farthest [expr {max($farthest, $nearest)}]
}
verdict [expr {[llength $centres] > 0 && $farthest <= $spare_reach_um}] spare-reach \
  [expr {[llength $centres] ? [format "every flop within %.1f um of a spare group" $farthest] : "no spare group"}]

# report
set report [open $::env(REPORT) w]
foreach line $findings {
  puts $report $line
  puts $line
}
close $report
if {$failures > 0} {
  puts "check_floorplan: $failures of [llength $findings] checks failed"
  exit 1
}
puts "check_floorplan: all [llength $findings] checks passed"
