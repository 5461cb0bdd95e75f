# usage: tclsh checks/outline.tcl TOP LEVEL=DEF... LEF...
# The LEF files give the partitions' sizes for the top's channels.

set top [lindex $argv 0]
set inputs {}
set lefs {}
foreach argument [lrange $argv 1 end] {
  if {[string match *=* $argument]} {
    lappend inputs {*}[split $argument =]
  } else {
    lappend lefs $argument
  }
}

# the specification's targets
set top_layers {tmu_bank M6 tmu_wild M6 tmu M7}
set outline_ratio 2.0
set channel_limit_um 12.0

set failures 0
proc verdict {ok item text} {
  global failures
  puts "[expr {$ok ? {PASS} : {FAIL}}] $item: $text"
  if {!$ok} {
    incr failures
  }
}

proc layer_level {name} {
  if {[regexp {^M([0-9]+)$} $name -> level]} {
    return $level
  }
  return 0
}

# Reads the die, the placed components, and every metal layer that a pin, a
# via or a wire of the DEF uses.
proc read_def {path} {
  set channel [open $path]
  set section ""
  set units 0
  set die {}
  set components {}
  set layers [dict create pins {} vias {} special {} signal {}]
  set wires 0
  set component ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+([0-9]+)} $line -> units]} {
      continue
    }
    if {[regexp {^\s*DIEAREA\s+(.*);} $line -> points]} {
      set die [lmap value [regexp -all -inline {\-?[0-9]+} $points] {expr {$value}}]
      continue
    }
    if {[regexp {^\s*(COMPONENTS|PINS|VIAS|SPECIALNETS|NETS)\s+[0-9]+\s*;} $line -> section]} {
      continue
    }
    if {[regexp {^\s*END\s+(\S+)} $line -> ended] && $ended eq $section} {
      set section ""
      continue
    }
    switch $section {
      COMPONENTS {
        if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
          set component [list $name $master]
        }
        if {$component ne "" && [regexp {(PLACED|FIXED|COVER)\s+\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)\s+(\S+)} $line -> kind x y orient]} {
          lappend components [list {*}$component $x $y $orient]
          set component ""
        }
      }
      PINS {
        foreach {match layer} [regexp -all -inline {LAYER\s+(\S+)} $line] {
          dict set layers pins $layer 1
        }
      }
      VIAS {
        foreach {match layer} [regexp -all -inline {(?:RECT|LAYERS)\s+(M[0-9]+)} $line] {
          dict set layers vias $layer 1
        }
        foreach {match below cut above} [regexp -all -inline {LAYERS\s+(\S+)\s+(\S+)\s+(\S+)} $line] {
          dict set layers vias $below 1
          dict set layers vias $above 1
        }
      }
      SPECIALNETS - NETS {
        set kind [expr {$section eq "NETS" ? "signal" : "special"}]
        foreach {match layer} [regexp -all -inline {(?:ROUTED|FIXED|COVER|SHIELD|NEW)\s+(M[0-9]+)} $line] {
          dict set layers $kind $layer 1
          if {$kind eq "signal"} {
            incr wires
          }
        }
      }
    }
  }
  close $channel
  if {$units == 0 || [llength $die] < 4} {
    error "$path has no units or die area"
  }
  return [list $units $die $components $layers $wires]
}

# block sizes from LEF, in microns
set sizes {}
foreach lef $lefs {
  if {![file readable $lef]} {
    verdict 0 lef "$lef is missing"
    continue
  }
  set channel [open $lef]
  set macro ""
  while {[gets $channel line] >= 0} {
    regexp {^\s*MACRO\s+(\S+)} $line -> macro
    if {$macro ne "" && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
      dict set sizes $macro [list $width $height]
    }
  }
  close $channel
}

foreach {level path} $inputs {
  if {![file readable $path]} {
    verdict 0 "layers $level" "$path is missing"
    continue
  }
  if {[catch {read_def $path} found]} {
    verdict 0 "layers $level" $found
    continue
  }
  lassign $found units die components layers wires

  # layers of pins, grid and signal wires
  set limit [dict get $top_layers $level]
  set limit_level [layer_level $limit]
  foreach kind {pins vias special signal} label {pins vias grid wiring} {
    set used [lsort -dictionary [dict keys [dict get $layers $kind]]]
    set above [lmap layer $used {expr {[layer_level $layer] > $limit_level ? $layer : [continue]}}]
    set ok [expr {[llength $above] == 0}]
    if {$kind eq "signal" && $wires == 0} {
      set text "no signal wiring yet"
    } elseif {$kind eq "special" && [llength $used] == 0} {
      set text "no supply wiring found"
      set ok 0
    } else {
      set text "[expr {[llength $used] ? [join $used { }] : {none}}]"
    }
    verdict $ok "layers $level $label" "$text, the limit is $limit"
  }

  # outline
  set xs [lmap {x y} $die {set x}]
  set ys [lmap {x y} $die {set y}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set width [expr {double($x1 - $x0) / $units}]
  set height [expr {double($y1 - $y0) / $units}]
  set rectangle [expr {[llength $die] == 4 || [llength $die] == 8}]
  if {$level eq $top} {
    set ratio [expr {$width / $height}]
    verdict [expr {$rectangle && abs($ratio - $outline_ratio) < 0.001}] "outline $level" \
      [format "%.3f x %.3f um, %.4f:1 with the long edge east-west, the target is %.0f:1" $width $height $ratio $outline_ratio]
  } else {
    verdict $rectangle "outline $level" [format "%.3f x %.3f um, a rectangle" $width $height]
    continue
  }

  # Channels: every free rectangle of the die that no partition covers. Its
  # edges lie on partition or die edges, so we try every such rectangle and
  # keep the widest, measured across its narrower side.
  set boxes {}
  foreach component $components {
    lassign $component name master x y orient
    if {![dict exists $sizes $master]} {
      continue
    }
    lassign [dict get $sizes $master] block_width block_height
    if {$orient in {E W FE FW}} {
      lassign [list $block_height $block_width] block_width block_height
    }
    lappend boxes [list $name [expr {double($x) / $units}] [expr {double($y) / $units}] \
      [expr {double($x) / $units + $block_width}] [expr {double($y) / $units + $block_height}]]
  }
  if {[llength $boxes] == 0} {
    verdict 0 "channels $level" "no partition found, so no channel can be measured"
    continue
  }
  set edges_x [list [expr {double($x0) / $units}] [expr {double($x1) / $units}]]
  set edges_y [list [expr {double($y0) / $units}] [expr {double($y1) / $units}]]
  foreach box $boxes {
    lassign $box name left bottom right top_edge
    lappend edges_x $left $right
    lappend edges_y $bottom $top_edge
  }
  set edges_x [lsort -real -unique $edges_x]
  set edges_y [lsort -real -unique $edges_y]
  set columns [expr {[llength $edges_x] - 1}]
  set rows [expr {[llength $edges_y] - 1}]

  # covered cells of the grid that the edges make, summed for quick lookups
  for {set i 0} {$i <= $columns} {incr i} {
    for {set j 0} {$j <= $rows} {incr j} {
      set covered($i,$j) 0
    }
  }
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      set cx [expr {([lindex $edges_x $i] + [lindex $edges_x $i+1]) / 2}]
      set cy [expr {([lindex $edges_y $j] + [lindex $edges_y $j+1]) / 2}]
      set inside 0
      foreach box $boxes {
        lassign $box name left bottom right top_edge
        if {$cx > $left && $cx < $right && $cy > $bottom && $cy < $top_edge} {
          set inside 1
        }
      }
      set covered([expr {$i + 1}],[expr {$j + 1}]) [expr {$inside + $covered($i,[expr {$j + 1}]) \
        + $covered([expr {$i + 1}],$j) - $covered($i,$j)}]
    }
  }
  set widest 0.0
  set where ""
  for {set i0 0} {$i0 < $columns} {incr i0} {
    for {set i1 [expr {$i0 + 1}]} {$i1 <= $columns} {incr i1} {
      for {set j0 0} {$j0 < $rows} {incr j0} {
        for {set j1 [expr {$j0 + 1}]} {$j1 <= $rows} {incr j1} {
          if {$covered($i1,$j1) - $covered($i0,$j1) - $covered($i1,$j0) + $covered($i0,$j0) > 0} {
            break
          }
          set across [expr {min([lindex $edges_x $i1] - [lindex $edges_x $i0], [lindex $edges_y $j1] - [lindex $edges_y $j0])}]
          if {$across > $widest} {
            set widest $across
            set where [format "(%.3f %.3f) to (%.3f %.3f)" [lindex $edges_x $i0] [lindex $edges_y $j0] \
              [lindex $edges_x $i1] [lindex $edges_y $j1]]
          }
        }
      }
    }
  }
  verdict [expr {$widest <= $channel_limit_um}] "channels $level" \
    [format "widest %.3f um, free from %s, between %d partitions; the limit is %.1f um" \
      $widest $where [llength $boxes] $channel_limit_um]
}

exit [expr {$failures > 0}]
