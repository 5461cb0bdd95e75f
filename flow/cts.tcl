source [file dirname [info script]]/common.tcl
read_design place
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
estimate_parasitics -placement

# Hardened partitions come off the clock net while the tree is built. The
# builder takes their clock pins for clock gates and clocks them with the
# registers here, so their own trees would come on top of that.
set partition_clock_pins {}
foreach inst [block_instances] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm clk]
    lappend partition_clock_pins $pin
    $pin disconnect
  }
}

# register tree
# Clock wires are routed on M5 and above, whose resistance is well below the
# platform's estimate for clocks.
set_wire_rc -clock -layer M5
clock_tree_synthesis -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size \
  -apply_ndr none

# Port budgets follow the tree: the constraints are read again now that
# at_mean_arrival finds the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1

# Registers behind the input ports need their inputs held past the mean
# clock arrival, and any of them clocked late then takes hold buffers that
# eat its small setup budget. The tree is built again with these registers
# clocked a little early, which moves the padding onto internal paths that
# have the time for it.
proc port_registers {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL" || [$bterm getName] in $clock_ports} {
      continue
    }
    # Buffers and inverters pass, and so do up to port_register_gates other
    # gates on the way, such as the load-enable muxes of a register that takes
    # the port's data.
    set frontier [list [list [$bterm getNet] 0]]
    for {set depth 0} {$depth < 6 && [llength $frontier] > 0} {incr depth} {
      set next {}
      foreach entry $frontier {
        lassign $entry net gates
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isSequential] && [[$iterm getMTerm] getName] eq "D"} {
            dict set found [$inst getName] 1
            continue
          }
          if {[$master isSequential] || [$master isBlock]} {
            continue
          }
          if {[regexp {^(BUF|INV)} [$master getName]]} {
            set passed $gates
          } elseif {$gates < $::port_register_gates} {
            set passed [expr {$gates + 1}]
          } else {
            continue
          }
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [list [$output getNet] $passed]
            }
          }
        }
      }
      set frontier $next
    }
  }
  return [dict keys $found]
}
set port_clock_pins [lmap name [port_registers] {get_pins $name/CLK}]
puts "cts: [llength $port_clock_pins] registers behind input ports, clocked $port_clock_advance ps early"

in_every_mode {set_clock_latency -$port_clock_advance $port_clock_pins}
clock_tree_synthesis -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size \
  -apply_ndr none -latency_as_skew
estimate_parasitics -placement
read_constraints
estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1

# Trunk to the partitions: a buffer at the clock pin feeds one branch buffer
# for the banks on each side of the column and one for u_wild, each beside its
# partitions' clock pins near the spine. A partition's own tree stands for the
# lower levels of the register tree here, so each branch gets delay buffers
# until its partitions' registers are clocked with the registers here. u_wild
# has a branch of its own because its tree is about 35 ps longer than a
# bank's, and the candidates from the banks would otherwise need hold buffers.
# A partition's registers are taken at their mean clock arrival from its clock
# pin: the latest that its timing view gives, less the distance to the mean
# that its final stage writes beside the views. The port budgets on both sides
# count from the mean arrival, and the latest alone put the registers here
# 20 ps late against the flat mean (run 16).
proc view_insertion {master} {
  foreach file [dict get $::macro_libs slow] {
    if {[string match ${master}_* [file tail $file]]} {
      set channel [open $file]
      set text [read $channel]
      close $channel
      if {![regexp {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([^"]+)"\)} $text -> values]} {
        error "cts: no clock tree delay in $file"
      }
      set figures [file join [file dirname $file] final.figures]
      set channel [open $figures]
      set text [read $channel]
      close $channel
      if {![regexp -line {^clock_mean_early_ps ([0-9.]+)$} $text -> early]} {
        error "cts: no mean clock arrival in $figures"
      }
      return [expr {[lindex [split $values ,] 2] - $early}]
    }
  }
  error "cts: no slow view of $master"
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
# A buffer and its net never share a name, or the written netlist declares
# the name twice.
proc trunk_buffer {name net x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::trunk_buffer] ${name}_buffer]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}
if {[llength $partition_clock_pins] > 0} {
  set block [ord::get_db_block]
  set port [$block findBTerm clk]
  set box [[lindex [$port getBPins] 0] getBBox]
  set root [trunk_buffer clk_trunk [$port getNet] [$box xMin] [expr {[$box yMax] + [um 2.0]}]]
  set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
  set sides {}
  foreach pin $partition_clock_pins {
    lassign [$pin getAvgXY] found x y
    set master [[[$pin getInst] getMaster] getName]
    set side [expr {$master eq "tmu_wild" ? "wild" : $x < $middle ? "west" : "east"}]
    dict lappend sides $side [list $pin $x $y]
  }
  set trunk {}
  dict for {side pins} $sides {
    set x [mean [lmap entry $pins {lindex $entry 1}]]
    set y [mean [lmap entry $pins {lindex $entry 2}]]
    set buffer [trunk_buffer clk_trunk_$side [[$root findITerm Y] getNet] $x $y]
    foreach entry $pins {
      [lindex $entry 0] connect [[$buffer findITerm Y] getNet]
    }
    lappend trunk [list $side $buffer [lmap entry $pins {lindex $entry 0}] $x $y]
  }
  detailed_placement
  estimate_parasitics -placement

  set registers {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {![get_property [get_property $pin instance] is_macro]} {
      lappend registers $pin
    }
  }
  # When even a bare branch clocks a partition's registers after the ones
  # here, the register tree here is delayed at its root instead. A delay
  # buffer there drives the whole tree and adds 35 to 45 ps. Buffers go in
  # until the latest partition is within half a step, because a partition
  # left later than the rest takes hold buffers on every net from the others
  # (35 ps left on u_wild cost 215 of them), and the branches then bring the
  # earlier partitions up to the registers here.
  set root_loads {}
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm getInst] ne $root && [$iterm isInputSignal]} {
      lappend root_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set box [[lindex [$port getBPins] 0] getBBox]
  for {set added 0} {$added <= $trunk_delay_limit} {incr added} {
    set here [mean [lmap pin $registers {get_property $pin arrival_max_rise}]]
    set latest [tcl::mathfunc::max {*}[lmap entry $trunk {
      lassign $entry side buffer pins x y
      expr {[mean [lmap pin $pins {view_insertion [[[$pin getInst] getMaster] getName]}]] +
            [mean [lmap pin $pins {get_property [get_pins [[$pin getInst] getName]/clk] arrival_max_rise}]]}
    }]]
    puts [format "cts: register tree with %d delay buffers, partitions' registers %.1f ps after the ones here" \
      $added [expr {$latest - $here}]]
    if {$latest - $here < $trunk_delay_step / 2.0} {
      break
    }
    if {$added == $trunk_delay_limit} {
      error "cts: the register tree is still [expr {$latest - $here}] ps early after $added delay buffers"
    }
    insert_buffer -buffer_cell $trunk_delay_buffer -load_pins $root_loads \
      -location [list [microns [$box xMin]] [microns [expr {[$box yMax] + [um 4.0]}]]] \
      -buffer_name clk_tree_delay_buffer -net_name clk_tree_delay
    detailed_placement
    estimate_parasitics -placement
  }

  foreach entry $trunk {
    lassign $entry side buffer pins x y
    set inside [mean [lmap pin $pins {view_insertion [[[$pin getInst] getMaster] getName]}]]
    for {set added 0} {$added <= $trunk_delay_limit} {incr added} {
      set here [mean [lmap pin $registers {get_property $pin arrival_max_rise}]]
      set there [mean [lmap pin $pins {get_property [get_pins [[$pin getInst] getName]/clk] arrival_max_rise}]]
      set short [expr {$here - $inside - $there}]
      puts [format "cts: %s trunk with %d delay buffers, partitions' registers %.1f ps before the ones here" $side $added $short]
      if {$short < $trunk_delay_step / 2.0} {
        break
      }
      if {$added == $trunk_delay_limit} {
        error "cts: the $side trunk is still $short ps early after $added delay buffers"
      }
      insert_buffer -buffer_cell $trunk_delay_buffer -load_pins [get_pins [$buffer getName]/A] \
        -location [list [microns $x] [microns $y]] -buffer_name clk_trunk_${side}_delay_buffer -net_name clk_trunk_${side}_delay
      detailed_placement
      estimate_parasitics -placement
    }
  }
  global_connect

  # partitions' registers against the ones here
  foreach pin $partition_clock_pins {
    set inst [$pin getInst]
    set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    set inside [view_insertion [[$inst getMaster] getName]]
    puts [format "cts: %s clock pin at %.1f ps, its registers near %.1f ps" [$inst getName] $arrival [expr {$arrival + $inside}]]
  }
}

# chains by leaf now that the tree is final
source $flow_dir/scan_leaves.tcl

# The SRAMs stay on the clock net while the tree is built, and the builder
# gives each one a leaf buffer of its own among the registers' leaves. Taking
# their pins off and hanging them on the nearest register leaf afterwards left
# them 100 um of wire from it and 400 ps of skew. We stop on a SRAM clocked
# outside the registers' spread by more than the skew limit.
set arrivals {}
foreach inst [[ord::get_db_block] getInsts] {
  set pin [$inst findITerm CLK]
  if {[[$inst getMaster] isSequential] && $pin ne "NULL" && [$pin getNet] ne "NULL"} {
    lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  }
}
set earliest [tcl::mathfunc::min {*}$arrivals]
set latest [tcl::mathfunc::max {*}$arrivals]
foreach inst [block_instances] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
  puts [format "cts: %s clocked at %.1f ps, registers from %.1f to %.1f ps" [$inst getName] $arrival $earliest $latest]
  if {$arrival < $earliest - $clock_max_skew || $arrival > $latest + $clock_max_skew} {
    error "cts: [$inst getName] is clocked outside the registers' spread"
  }
}

# setup at the slow corner, hold at both
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin $hold_missed_only
detailed_placement
check_placement -verbose

global_connect
check_supply_pins
check_macros
check_constraints

estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 5 -format end > $build/cts.paths
report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $build/cts.paths
report_checks -path_delay max -scenes slow -digits 1 > $build/cts.worst
report_checks -path_delay min -scenes fast -digits 1 >> $build/cts.worst
report_stage cts
write_db $build/cts.odb
write_def $build/cts.def
