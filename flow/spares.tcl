# Spare groups after global placement: gates and scan flops with their inputs
# tied low, near every flop and more of them beside the logic that the respin
# touches. The flops join the clock net and scan_en now, so that the clock
# tree and the scan chains take them in.
set block [ord::get_db_block]

# The library has no two-input mux, so an AO22 and an inverter of the group
# stand in for one.
set group_cells {
  NAND2x1 2 NOR2x1 2 INVx1 2 AOI21x1 1 OAI21x1 1 AOI22x1 1 AO22x1 1 BUFx2 1 SDFHx1 2
}
proc cell_master {name} {
  return [[ord::get_db] findMaster ${name}_ASAP7_75t_R]
}

set group_area 0.0
foreach {name count} $group_cells {
  set master [cell_master $name]
  set group_area [expr {$group_area + $count * [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set cell_area 0.0
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isSequential]} {
    lassign [$inst getLocation] x y
    lappend flops [list [$inst getName] [microns $x] [microns $y]]
  }
}
set wanted [expr {int(ceil($spare_fraction * $cell_area / $group_area))}]

# clock and scan enable of the spare flops
set clock_net [[$block findBTerm [lindex $scan_chains 0 2]] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]

proc nearest {x y points} {
  set best 1e9
  foreach point $points {
    lassign $point px py
    set best [expr {min($best, hypot($x - $px, $y - $py))}]
  }
  return $best
}

# respin logic first
set sites {}
if {$respin_groups > 0} {
  set anchors {}
  foreach flop $flops {
    foreach pattern $respin_anchors {
      if {[string match $pattern [lindex $flop 0]]} {
        lappend anchors $flop
        break
      }
    }
  }
  if {[llength $anchors] == 0} {
    error "spares: no flop matches the respin anchors $respin_anchors"
  }
  set anchor_x [expr {[tcl::mathop::+ {*}[lmap flop $anchors {lindex $flop 1}]] / [llength $anchors]}]
  set anchor_y [expr {[tcl::mathop::+ {*}[lmap flop $anchors {lindex $flop 2}]] / [llength $anchors]}]
  for {set i 0} {$i < $respin_groups} {incr i} {
    lappend sites [list $anchor_x $anchor_y]
  }
}

# Every flop gets a group within reach. The margin leaves room for the few
# microns that legalizing moves a group.
set margin 5.0
foreach flop [lsort -real -index 1 [lsort -real -index 2 $flops]] {
  lassign $flop name x y
  if {[nearest $x $y $sites] > $spare_reach - $margin} {
    lappend sites [list $x $y]
  }
}

# the rest of the area target at the flops farthest from a group
while {[llength $sites] < $wanted} {
  set far {}
  set far_distance -1
  foreach flop $flops {
    lassign $flop name x y
    set distance [nearest $x $y $sites]
    if {$distance > $far_distance} {
      set far_distance $distance
      set far [list $x $y]
    }
  }
  lappend sites $far
}

# build the groups
set group 0
set tie_master [cell_master TIELOx1]
foreach site $sites {
  lassign $site x y
  set location [list [um $x] [um $y]]
  set tie [odb::dbInst_create $block $tie_master spare_${group}_tie]
  set tie_net [odb::dbNet_create $block spare_${group}_low]
  [$tie findITerm L] connect $tie_net
  $tie setLocation {*}$location
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1
  set index 0
  foreach {name count} $group_cells {
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $block [cell_master $name] spare_${group}_[string tolower $name]_$index]
      incr index
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        switch [$mterm getName] {
          CLK { $iterm connect $clock_net }
          SE { $iterm connect $scan_enable }
          SI { }
          default { $iterm connect $tie_net }
        }
      }
      if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
      }
    }
  }
  incr group
}
global_connect
puts [format "spares: %d groups of %.2f um2, %.1f%% of %.1f um2 of cells, %d beside the respin logic" \
  $group $group_area [expr {100.0 * $group * $group_area / $cell_area}] $cell_area $respin_groups]
