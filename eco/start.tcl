# Base routed database of a level, and the helpers that rewire its spare cells

source [file dirname [info script]]/../flow/common.tcl
source $::env(PNR_HOOKS)
read_db $::env(BASE_DB)
read_constraints
source $platform/setRC.tcl
use_extraction_rules $platform/rcx_patterns.rules
set ::clock_tree_built 1
set block [ord::get_db_block]

# cells as the base placed them
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $routing_adjustment
if {[info exists upper_routing_adjustment]} {
  set_global_routing_layer_adjustment M4-$max_layer $upper_routing_adjustment
}
global_route -start_incremental -allow_congestion

# nets whose pins change, for the router
set touched {}
set taken {}

# The one flop of a register, whose tie cell may carry its name too
proc the_register {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "respin: [llength $found] flops match $pattern, one was expected"
  }
  return [lindex $found 0]
}

# Registers of a vector by bit, from names such as name\[3\]$_SDFF_PP0_
proc register_bits {name} {
  set bits {}
  foreach inst [$::block getInsts] {
    if {[regexp {^([^\[\\]+)\\?\[([0-9]+)\\?\]} [$inst getName] -> register bit] && $register eq $name &&
        [[$inst getMaster] isSequential]} {
      lappend bits [list $bit $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $bits] {lindex $entry 1}]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "respin: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc centre {insts} {
  set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
  set ys [lmap inst $insts {lindex [$inst getLocation] 1}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Nearest spare cell of a kind that is still free: every input but the clock
# and scan pins is on its group's tie net, and a gate's output drives nothing.
# A spare flop's QN already drives the next flop of its scan chain.
proc spare_cell {cell point} {
  lassign $point x y
  set best ""
  set best_distance 0
  foreach inst [$::block getInsts] {
    if {![string match spare_* [$inst getName]] || ![string match ${cell}_ASAP7_* [[$inst getMaster] getName]] ||
        [$inst getName] in $::taken} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getName] in {CLK SE SI}} {
        continue
      }
      set net [$iterm getNet]
      if {[$mterm getIoType] eq "OUTPUT"} {
        set free [expr {$free && ($net eq "NULL" || [[$inst getMaster] isSequential])}]
      } elseif {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
        set free 0
      }
    }
    if {!$free} {
      continue
    }
    lassign [$inst getLocation] cell_x cell_y
    set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "respin: no free spare $cell is left"
  }
  lappend ::taken [$best getName]
  puts [format "respin: %s at %.1f um from the logic" [$best getName] [microns $best_distance]]
  return $best
}

# Spare gates are dont_touch so that repair leaves them alone, and the
# database refuses to rewire them while they are.
proc rewire {inst pin net} {
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::touched [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched [$net getName]
  $inst setDoNotTouch $keep
}

# A gate from the spares: its inputs as pin and net pairs, its output on a new net
proc spare_gate {cell point inputs output} {
  set inst [spare_cell $cell $point]
  set net [odb::dbNet_create $::block $output]
  foreach {pin input} $inputs {
    rewire $inst $pin $input
  }
  rewire $inst Y $net
  return $net
}
