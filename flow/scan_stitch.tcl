# Scan chains by location after the first global placement. Each chain takes
# scan flops of one clock in bands swept back and forth, and starts and ends at
# its ports. A synchronizer's first stage never ends a chain.
set block [ord::get_db_block]
set band 8.0

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next "NULL"
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set next [$input getNet]
      }
    }
    set net $next
  }
  return ""
}

proc output_net {inst} {
  set qn [$inst findITerm QN]
  if {[$qn getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $qn connect $net
  }
  return [$qn getNet]
}

# The tie cell that held a scan output low, and any buffers behind it, drive
# nothing once the port moves to the chain. Left in, the old net keeps the
# port's name and reads as a second driver of the port in a netlist.
proc remove_dead_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set iterms [$net getITerms]
    if {[llength $iterms] > 1 || ([llength $iterms] == 1 && ![[lindex $iterms 0] isOutputSignal])} {
      return
    }
    set next "NULL"
    if {[llength $iterms] == 1} {
      set driver [[lindex $iterms 0] getInst]
      if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
        return
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          set next [$input getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create [ord::get_db_block] $name]
  }
  return [$bterm getNet]
}

# scan flops by clock
set by_clock {}
set loose 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {$clock eq ""} {
    incr loose
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend by_clock $clock [list $inst [microns $x] [microns $y]]
}
if {$loose > 0} {
  error "scan: $loose scan flops have no clock port behind them"
}

# Chains that share a clock split its flops into strips of equal count, side by
# side along the edge that holds their ports, so that each strip starts and
# ends at that edge.
set chains_of {}
foreach chain $scan_chains {
  dict lappend chains_of [lindex $chain 2] $chain
}
foreach clock [dict keys $by_clock] {
  if {![dict exists $chains_of $clock]} {
    error "scan: [llength [dict get $by_clock $clock]] scan flops on clock $clock have no chain"
  }
}

proc port_place {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]]]
}

set die [$block getDieArea]
set report {}
dict for {clock chains} $chains_of {
  if {![dict exists $by_clock $clock]} {
    error "scan: no scan flop on clock $clock"
  }
  lassign [port_place [lindex $chains 0 0]] port_x port_y
  set on_side_edge [expr {$port_x <= 0.5 || $port_x >= [microns [$die xMax]] - 0.5}]
  set flops [lsort -real -index [expr {$on_side_edge ? 2 : 1}] [dict get $by_clock $clock]]
  set share [expr {int(ceil(double([llength $flops]) / [llength $chains]))}]
  set first 0
  foreach chain $chains {
    lassign $chain scan_in scan_out
    set members [lrange $flops $first [expr {$first + $share - 1}]]
    incr first $share

    # Bands run parallel to the port's edge. The chain visits every other band
    # on its way out and the rest on its way back, so that it ends one band
    # from the scan_out port.
    lassign [port_place $scan_out] port_x port_y
    set bands {}
    foreach flop $members {
      lassign $flop inst x y
      set distance [expr {$on_side_edge ? abs($x - $port_x) : abs($y - $port_y)}]
      dict lappend bands [expr {int($distance / $band)}] $flop
    }
    set keys [lsort -integer [dict keys $bands]]
    set out {}
    set back {}
    foreach key $keys {
      if {[lsearch $keys $key] % 2 == 0} {
        lappend out $key
      } else {
        set back [linsert $back 0 $key]
      }
    }
    set sequence [concat $out $back]

    # sweep each band, alternating, the last one toward the scan_out port
    set axis [expr {$on_side_edge ? 2 : 1}]
    set port_along [expr {$on_side_edge ? $port_y : $port_x}]
    set order {}
    set count [llength $sequence]
    for {set i 0} {$i < $count} {incr i} {
      set sorted [lsort -real -index $axis [dict get $bands [lindex $sequence $i]]]
      set rising [expr {$port_along > [microns [expr {$on_side_edge ? [$die yMax] : [$die xMax]}]] / 2}]
      if {($count - 1 - $i) % 2 == 1} {
        set rising [expr {!$rising}]
      }
      if {!$rising} {
        set sorted [lreverse $sorted]
      }
      lappend order {*}$sorted
    }

    # keep synchronizer first stages off the end
    set tail {}
    set body {}
    foreach flop $order {
      set is_sync 0
      foreach pattern $sync_first_stages {
        if {[string match $pattern [[lindex $flop 0] getName]]} {
          set is_sync 1
        }
      }
      if {$is_sync} {
        lappend tail $flop
      } else {
        lappend body $flop
      }
    }
    set order [concat $tail $body]

    # stitch
    set previous [port_net $scan_in]
    foreach flop $order {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst]
    }
    set out_port [$block findBTerm $scan_out]
    set old_net [$out_port getNet]
    if {$old_net ne "NULL"} {
      $out_port disconnect
      remove_dead_driver $old_net
    }
    $out_port connect $previous
    lappend report "$scan_in -> $scan_out on $clock: [llength $order] flops"
  }
}
puts "scan: [join $report {; }]"
