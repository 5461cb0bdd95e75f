# Scan chains again once the clock tree is final, in the order of its leaves
set block [ord::get_db_block]

# tree below each scan clock port
proc scan_tree {net} {
  global tree_children tree_flops
  set children {}
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "CLK"} {
      lappend flops $inst
    } elseif {[regexp {^(BUF|INV|CKINV|HB|ICG)} $master] && $pin in {A CLK}} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend children [$output getNet]
        }
      }
    }
  }
  set tree_children($net) $children
  set tree_flops($net) $flops
  foreach child $children {
    scan_tree $child
  }
}

set clock_of {}
foreach chain $scan_chains {
  set clock [lindex $chain 2]
  if {[dict exists $clock_of $clock]} {
    continue
  }
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan: no clock net on port $clock"
  }
  dict set clock_of $clock [$port getNet]
  scan_tree [$port getNet]
}

# every scan flop under exactly one clock
set place_of {}
foreach net [array names tree_flops] {
  foreach inst $tree_flops($net) {
    if {[dict exists $place_of $inst]} {
      error "scan: [$inst getName] is reached twice in the clock trees"
    }
    dict set place_of $inst [$inst getLocation]
  }
}
set loose {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $place_of $inst]} {
    lappend loose [$inst getName]
  }
}
if {[llength $loose] > 0} {
  # the first one's clock path back towards the port
  set net [[[$block findInst [lindex $loose 0]] findITerm CLK] getNet]
  set path {}
  for {set step 0} {$step < 40 && $net ne "NULL"} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      lappend path "[$net getName] (ports: [lmap bterm [$net getBTerms] {$bterm getName}])"
      break
    }
    set inst [$driver getInst]
    lappend path "[$net getName] from [$inst getName] ([[$inst getMaster] getName])"
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        lappend path "pin [[$iterm getMTerm] getName]"
        set net [$iterm getNet]
      }
    }
  }
  error "scan: [llength $loose] scan flops lie under no chain's clock, such as [lrange $loose 0 4]; the first is clocked through [join $path {, }]"
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc port_place {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# flops of a subtree that the current walk takes
proc taken_flops {flops} {
  set found {}
  foreach inst $flops {
    if {[dict exists $::taken $inst]} {
      lappend found $inst
    }
  }
  return $found
}

proc subtree_flops {net} {
  global tree_children tree_flops members
  if {[info exists members($net)]} {
    return $members($net)
  }
  set found [taken_flops $tree_flops($net)]
  foreach child $tree_children($net) {
    lappend found {*}[subtree_flops $child]
  }
  set members($net) $found
  return $found
}

proc centre {flops} {
  set x 0.0
  set y 0.0
  foreach inst $flops {
    lassign [dict get $::place_of $inst] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  return [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
}

# distance from a point to the nearest of some flops
proc reach {flops point} {
  set nearest inf
  foreach inst $flops {
    set nearest [expr {min($nearest, [manhattan [dict get $::place_of $inst] $point])}]
  }
  return $nearest
}

# Items in a short path: the pair with flops nearest the entry and the exit
# go first and last, and between them each time the nearest by centre. An
# item is a centre, a payload and its flops. The exit counts double, because
# a chain's last flop drives the scan_out port's wire besides its own loads.
proc path_order {items entry exit} {
  if {[llength $items] < 2} {
    return $items
  }
  set to_entry [lmap item $items {reach [lindex $item 2] $entry}]
  set to_exit [lmap item $items {reach [lindex $item 2] $exit}]
  set best ""
  set count [llength $items]
  for {set i 0} {$i < $count} {incr i} {
    for {set j 0} {$j < $count} {incr j} {
      set cost [expr {[lindex $to_entry $i] + 2 * [lindex $to_exit $j]}]
      if {$i != $j && ($best eq "" || $cost < $best)} {
        set best $cost
        set first_index $i
        set last_index $j
      }
    }
  }
  set first [lindex $items $first_index]
  set last [lindex $items $last_index]
  set rest [lreplace $items [expr {max($first_index, $last_index)}] [expr {max($first_index, $last_index)}]]
  set rest [lreplace $rest [expr {min($first_index, $last_index)}] [expr {min($first_index, $last_index)}]]
  set order [list $first]
  set point [lindex $first 0]
  while {[llength $rest] > 0} {
    set best 0
    set index 0
    foreach item $rest {
      if {[manhattan [lindex $item 0] $point] < [manhattan [lindex $rest $best 0] $point]} {
        set best $index
      }
      incr index
    }
    lappend order [lindex $rest $best]
    set point [lindex $rest $best 0]
    set rest [lreplace $rest $best $best]
  }
  lappend order $last
  return $order
}

# depth-first walk of the taken flops below a net, from entry toward exit
proc leaf_walk {net entry exit} {
  global tree_children tree_flops
  set items {}
  set here [taken_flops $tree_flops($net)]
  if {[llength $here] > 0} {
    lappend items [list [centre $here] [list flops $here] $here]
  }
  foreach child $tree_children($net) {
    set below [subtree_flops $child]
    if {[llength $below] > 0} {
      lappend items [list [centre $below] [list net $child] $below]
    }
  }
  set items [path_order $items $entry $exit]
  set order {}
  set point $entry
  set count [llength $items]
  for {set i 0} {$i < $count} {incr i} {
    set target [expr {$i == $count - 1 ? $exit : [lindex $items [expr {$i + 1}] 0]}]
    lassign [lindex $items $i 1] kind payload
    if {$kind eq "net"} {
      set part [leaf_walk $payload $point $target]
    } else {
      set part [lmap item [path_order [lmap inst $payload {list [dict get $::place_of $inst] $inst $inst}] $point $target] {
        lindex $item 1
      }]
    }
    lappend order {*}$part
    set point [dict get $::place_of [lindex $part end]]
  }
  return $order
}

proc is_sync_first_stage {inst} {
  foreach pattern $::sync_first_stages {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# Nets that lose an SI pin or the scan_out port go once nothing reads them,
# with the buffers that drove only them.
proc remove_unread {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return
    }
    set next [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# Consecutive flops on one leaf need no hold buffer. Across leaves the
# derates apply to both clock paths below the point where they part, and
# about one hop in three then needed a buffer, so each clock's flops are taken
# in a depth-first walk of its tree, and the hops that change leaf part low.
set chains_of {}
foreach chain $scan_chains {
  dict lappend chains_of [lindex $chain 2] $chain
}
set unread {}
set report {}
dict for {clock chains} $chains_of {
  set root [dict get $clock_of $clock]

  # whole clock in one walk, cut into equal runs, one a chain
  set taken $place_of
  array unset members
  set whole [leaf_walk $root [port_place [lindex $chains 0 0]] [port_place [lindex $chains end 1]]]
  set count [llength $chains]
  set first 0
  foreach chain $chains {
    lassign $chain scan_in scan_out
    set last [expr {$first + ([llength $whole] - $first) / $count - 1}]
    incr count -1
    set taken {}
    foreach inst [lrange $whole $first $last] {
      dict set taken $inst 1
    }
    set first [expr {$last + 1}]
    array unset members
    set order [leaf_walk $root [port_place $scan_in] [port_place $scan_out]]

    # a synchronizer's first stage never ends a chain
    if {[is_sync_first_stage [lindex $order end]]} {
      if {![is_sync_first_stage [lindex $order 0]]} {
        set order [lreverse $order]
      } else {
        for {set i [expr {[llength $order] - 1}]} {$i >= 0 && [is_sync_first_stage [lindex $order $i]]} {incr i -1} {}
        if {$i < 0} {
          error "scan: every flop of the chain from $scan_in is a synchronizer's first stage"
        }
        set order [concat [lreplace $order $i $i] [list [lindex $order $i]]]
      }
    }

    # The chain starts after the scan_in port's buffer and ends at the
    # scan_out port's buffer, so both stay at their ports.
    set head [[$block findBTerm $scan_in] getNet]
    set readers {}
    foreach iterm [$head getITerms] {
      if {[$iterm isInputSignal]} {
        lappend readers [$iterm getInst]
      }
    }
    if {[llength $readers] == 1 && [regexp {^BUF} [[[lindex $readers 0] getMaster] getName]]} {
      set head [[[lindex $readers 0] findITerm Y] getNet]
    }
    set previous $head
    set crossings 0
    set leaf ""
    foreach inst $order {
      set input [$inst findITerm SI]
      if {[$input getNet] ne "NULL"} {
        lappend unread [[$input getNet] getName]
        $input disconnect
      }
      $input connect $previous
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      }
      set previous [$output getNet]
      if {$leaf ne "" && [[$inst findITerm CLK] getNet] ne $leaf} {
        incr crossings
      }
      set leaf [[$inst findITerm CLK] getNet]
    }
    set out_port [$block findBTerm $scan_out]
    set tail_driver ""
    if {[$out_port getNet] ne "NULL"} {
      foreach iterm [[$out_port getNet] getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
          set tail_driver [$iterm getInst]
        }
      }
    }
    if {$tail_driver eq ""} {
      error "scan: $scan_out has no port buffer to move"
    }
    set tail [$tail_driver findITerm A]
    lappend unread [[$tail getNet] getName]
    $tail disconnect
    $tail connect $previous
    lappend report [format "%s -> %s on %s: %d flops, %d hops, %d across leaves" \
      $scan_in $scan_out $clock [llength $order] [expr {[llength $order] - 1}] $crossings]
  }
}
foreach name [lsort -unique $unread] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    remove_unread $net
  }
}
foreach line $report {
  puts "scan: $line"
}
estimate_parasitics -placement
