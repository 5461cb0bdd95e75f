source [file dirname [info script]]/common.tcl
read_design place
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
estimate_parasitics -placement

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
    set frontier [list [$bterm getNet]]
    for {set depth 0} {$depth < 6 && [llength $frontier] > 0} {incr depth} {
      set next {}
      foreach net $frontier {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isSequential] && [[$iterm getMTerm] getName] eq "D"} {
            dict set found [$inst getName] 1
          } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend next [$output getNet]
              }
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
set_clock_latency -$port_clock_advance $port_clock_pins
clock_tree_synthesis -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size \
  -apply_ndr none -latency_as_skew
estimate_parasitics -placement
read_constraints
estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1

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
repair_timing -hold -hold_margin $hold_margin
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
