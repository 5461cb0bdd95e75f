set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]

# ports of a pattern in bit order: a name takes the whole bus, name[a:b] a slice
proc ports_of {pattern} {
  set block [ord::get_db_block]
  if {[regexp {^(.*)\[([0-9]+):([0-9]+)\]$} $pattern -> name first last]} {
    set found {}
    for {set bit $first} {$bit <= $last} {incr bit} {
      set bterm [$block findBTerm "$name\[$bit\]"]
      if {$bterm eq "NULL"} {
        error "pins: no port $name\[$bit\]"
      }
      lappend found $bterm
    }
    return $found
  }
  set bterm [$block findBTerm $pattern]
  if {$bterm ne "NULL"} {
    return [list $bterm]
  }
  set bits {}
  set prefix_length [string length $pattern]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string equal -length [expr {$prefix_length + 1}] $name "$pattern\["] &&
        [regexp {\[([0-9]+)\]$} $name -> bit]} {
      lappend bits [list $bit $bterm]
    }
  }
  if {[llength $bits] == 0} {
    error "pins: no port matches $pattern"
  }
  return [lmap entry [lsort -integer -index 0 $bits] {lindex $entry 1}]
}

# supply straps on a layer, to keep pins off them
proc strap_boxes {layer_name} {
  set boxes {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $boxes
}

proc clear_of {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 0
    }
  }
  return 1
}

set placed {}
foreach group $pin_groups {
  set edge [dict get $group edge]
  set layer_name [dict get $group layer]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set width [$layer getWidth]
  set depth [expr {4 * [$layer getPitch]}]
  set direction [expr {[dict get $group direction] in {up right} ? 1 : -1}]
  lassign [track_pattern $layer_name] offset pitch
  set step [expr {[dict get $group step] * $pitch}]
  set along [snap_to_track [um [expr [dict get $group from]]] $layer_name $direction]
  set straps [strap_boxes $layer_name]
  # Straps are wide metal, which the spacing table keeps further away.
  set spacing [$layer getSpacing [um 1.0]]
  foreach pattern [dict get $group ports] {
    foreach bterm [ports_of $pattern] {
      while 1 {
        switch $edge {
          left   { set box [list [$die xMin] [expr {$along - $width/2}] [expr {[$die xMin] + $depth}] [expr {$along + $width/2}]] }
          right  { set box [list [expr {[$die xMax] - $depth}] [expr {$along - $width/2}] [$die xMax] [expr {$along + $width/2}]] }
          bottom { set box [list [expr {$along - $width/2}] [$die yMin] [expr {$along + $width/2}] [expr {[$die yMin] + $depth}]] }
          top    { set box [list [expr {$along - $width/2}] [expr {[$die yMax] - $depth}] [expr {$along + $width/2}] [$die yMax]] }
        }
        lassign $box x0 y0 x1 y1
        if {[clear_of $straps [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] \
               [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]} {
          break
        }
        set along [expr {$along + $direction * $pitch}]
      }
      if {$along < 0 || ($edge in {left right} && $along > [$die yMax]) ||
          ($edge in {top bottom} && $along > [$die xMax])} {
        error "pins: [$bterm getName] runs off the $edge edge"
      }
      place_pin -pin_name [$bterm getName] -layer $layer_name \
        -location [list [microns [expr {($x0 + $x1) / 2}]] [microns [expr {($y0 + $y1) / 2}]]] \
        -pin_size [list [microns [expr {$x1 - $x0}]] [microns [expr {$y1 - $y0}]]]
      lappend placed [$bterm getName]
      set along [expr {$along + $direction * $step}]
    }
  }
}

# every signal port needs a place in the plan
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getName] ni $placed} {
    error "pins: [$bterm getName] has no place in the pin plan"
  }
}
puts "pins: [llength $placed] placed"
