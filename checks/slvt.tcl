# usage: tclsh checks/slvt.tcl LIMIT_PCT TOP LEVEL=FILE...
# Each FILE is a level's DEF or Verilog netlist. The whole design counts every
# copy of a partition that the top instantiates.

lassign $argv limit top
set inputs [lrange $argv 2 end]
set failures 0

proc verdict {ok text} {
  global failures
  puts "[expr {$ok ? {PASS} : {FAIL}}] slvt $text"
  if {!$ok} {
    incr failures
  }
}

# Cells of one level by threshold, and the instances of other levels in it.
# Taps, fill and decap carry no logic and are left out.
proc count_cells {path levels} {
  set channel [open $path]
  set masters {}
  if {[string match *.def $path]} {
    set inside 0
    set ended 0
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*COMPONENTS\s+\d+\s*;} $line]} {
        set inside 1
      } elseif {[regexp {^\s*END\s+COMPONENTS} $line]} {
        set ended 1
        break
      } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
        lappend masters $master
      }
    }
    if {!$ended} {
      close $channel
      error "$path has no complete COMPONENTS section"
    }
  } else {
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> master]} {
        lappend masters $master
      }
    }
  }
  close $channel

  set counts [dict create R 0 L 0 SL 0]
  set blocks {}
  foreach master $masters {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
      dict incr counts $vt
    } elseif {$master in $levels} {
      dict incr blocks $master
    }
  }
  return [list $counts $blocks]
}

set levels {}
foreach input $inputs {
  lappend levels [lindex [split $input =] 0]
}

# each level on its own
set results {}
foreach input $inputs {
  lassign [split $input =] level path
  if {![file readable $path]} {
    verdict 0 "$level: $path is missing"
    continue
  }
  if {[catch {count_cells $path $levels} found]} {
    verdict 0 "$level: $found"
    continue
  }
  lassign $found counts blocks
  set cells [tcl::mathop::+ {*}[dict values $counts]]
  if {$cells == 0} {
    verdict 0 "$level: no standard cell found in $path"
    continue
  }
  set slvt [dict get $counts SL]
  set share [expr {100.0 * $slvt / $cells}]
  verdict [expr {$share <= $limit}] [format "%s: %d of %d cells (%.2f%%), limit %s%%" $level $slvt $cells $share $limit]
  dict set results $level [list $slvt $cells $blocks]
}

# whole design, each partition as often as the top places it
if {![dict exists $results $top]} {
  verdict 0 "design: the top level $top could not be counted"
} else {
  lassign [dict get $results $top] slvt cells blocks
  set copies {}
  set missing {}
  dict for {level count} $blocks {
    if {![dict exists $results $level]} {
      lappend missing $level
      continue
    }
    lassign [dict get $results $level] level_slvt level_cells
    incr slvt [expr {$count * $level_slvt}]
    incr cells [expr {$count * $level_cells}]
    lappend copies "$count $level"
  }
  foreach level $levels {
    if {$level ne $top && ![dict exists $blocks $level]} {
      lappend missing "$level (not placed in $top)"
    }
  }
  if {[llength $missing] > 0} {
    verdict 0 "design: no count for [join $missing {, }]"
  } else {
    set share [expr {100.0 * $slvt / $cells}]
    set scope [expr {[llength $copies] ? "with [join $copies { and }]" : "of $top alone"}]
    verdict [expr {$share <= $limit}] [format "design: %d of %d cells (%.2f%%) %s, limit %s%%" \
      $slvt $cells $share $scope $limit]
  }
}

exit [expr {$failures > 0}]
