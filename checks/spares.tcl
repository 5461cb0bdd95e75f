# usage: tclsh checks/spares.tcl LIMIT_PCT REACH_UM LEF... -- LEVEL=DEF...
# Share of each level's standard-cell area that its spare groups hold, and the
# distance from every flop to the nearest group.

set split [lsearch -exact $argv --]
lassign $argv limit reach_limit
set lefs [lrange $argv 2 [expr {$split - 1}]]
set inputs [lrange $argv [expr {$split + 1}] end]
set failures 0

proc verdict {ok text} {
  global failures
  puts "[expr {$ok ? {PASS} : {FAIL}}] spares $text"
  if {!$ok} {
    incr failures
  }
}

# Cell sizes from the LEFs. A cell with a clock pin is sequential: flops,
# latches and clock gates (ICG), the cells that the floorplan check counts.
set sizes [dict create]
set clocked [dict create]
foreach lef $lefs {
  set channel [open $lef]
  set macro ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
      continue
    }
    if {$macro eq ""} {
      continue
    }
    if {[regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
      dict set sizes $macro [list $width $height]
    } elseif {[regexp {^\s*USE\s+CLOCK\s*;} $line]} {
      dict set clocked $macro 1
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $macro} {
      set macro ""
    }
  }
  close $channel
}

# centre of a placed cell in um, from its DEF origin and orientation
proc centre {master x y orient dbu} {
  lassign [dict get $::sizes $master] width height
  if {$orient in {E W FE FW}} {
    lassign [list $height $width] width height
  }
  return [list [expr {double($x) / $dbu + $width / 2.0}] [expr {double($y) / $dbu + $height / 2.0}]]
}

# the cell farthest from its nearest group's centre: distance and description
proc farthest {cells centres} {
  set farthest -1.0
  set worst ""
  foreach cell $cells {
    lassign $cell name x y
    set nearest 1e9
    foreach centre $centres {
      lassign $centre group cx cy
      set distance [expr {hypot($x - $cx, $y - $cy)}]
      if {$distance < $nearest} {
        set nearest $distance
        set nearest_group $group
      }
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set worst [format "%s at (%.2f, %.2f) um, by spare_%s" $name $x $y $nearest_group]
    }
  }
  return [list $farthest $worst]
}

# Taps, fill and decap carry no logic, and partitions and SRAMs are not
# standard cells, so none of them counts.
foreach {level path} [split [join $inputs =] =] {
  set channel [open $path]
  set dbu ""
  set inside 0
  set ended 0
  set total 0.0
  set spare 0.0
  set members [dict create]
  set flops {}
  set gates {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $line -> dbu]} {
      continue
    } elseif {[regexp {^\s*COMPONENTS\s+\d+\s*;} $line]} {
      set inside 1
    } elseif {[regexp {^\s*END\s+COMPONENTS} $line]} {
      set ended 1
      break
    } elseif {$inside && [regexp {^\s*-\s+(\S+)\s+(\S+)(.*)$} $line -> name master rest]} {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || ![regexp {_ASAP7_75t_(R|L|SL)$} $master]} {
        continue
      }
      if {![dict exists $sizes $master]} {
        close $channel
        error "spares: no size for $master in the LEFs"
      }
      lassign [dict get $sizes $master] width height
      set area [expr {$width * $height}]
      set total [expr {$total + $area}]
      set group ""
      regexp {^spare_(\d+)_} $name -> group
      if {$group ne ""} {
        set spare [expr {$spare + $area}]
      }
      if {$group eq "" && ![dict exists $clocked $master]} {
        continue
      }

      # spare cells and flops need their place
      if {$dbu eq "" || ![regexp {\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)} $rest -> x y orient]} {
        close $channel
        error "spares: $path gives no place for $name"
      }
      set point [centre $master $x $y $orient $dbu]
      if {$group ne ""} {
        dict lappend members $group $point
      } elseif {[string match ICG* $master]} {
        lappend gates [list [string map {\\ {}} $name] {*}$point]
      } else {
        lappend flops [list [string map {\\ {}} $name] {*}$point]
      }
    }
  }
  close $channel
  if {!$ended} {
    error "$path has no complete COMPONENTS section"
  }
  set share [expr {$total > 0 ? 100.0 * $spare / $total : 0.0}]
  verdict [expr {$share >= $limit}] [format "%s: %d groups, %.1f of %.1f um2 of standard cells (%.2f%%), limit %s%%" \
    $level [dict size $members] $spare $total $share $limit]

  # Each group counts from the mean of its cells' centres, and each flop from
  # its own centre. The group's spread shows how far its cells lie from that.
  set centres {}
  set spread 0.0
  dict for {group points} $members {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    lappend centres [list $group $x $y]
    foreach point $points {
      set spread [expr {max($spread, hypot([lindex $point 0] - $x, [lindex $point 1] - $y))}]
    }
  }
  if {[llength $centres] == 0 || [llength $flops] == 0} {
    verdict 0 "$level reach: [expr {[llength $centres] ? {no flop found} : {no spare group to measure from}}]"
    continue
  }
  lassign [farthest $flops $centres] distance worst
  verdict [expr {$distance <= $reach_limit}] [format \
    "%s reach: %d flops, the farthest %.1f um from a group's centre (limit %s um), %s; a group's cells lie within %.1f um of its centre" \
    $level [llength $flops] $distance $reach_limit $worst $spread]

  # Clock gates are not flops. They are listed because the clock tree moves
  # some of them after the groups are placed.
  if {[llength $gates] > 0} {
    lassign [farthest $gates $centres] distance worst
    puts [format "note spares %s reach: %d clock gates, not judged, the farthest %.1f um from a group's centre, %s" \
      $level [llength $gates] $distance $worst]
  }
}
exit [expr {$failures > 0}]
