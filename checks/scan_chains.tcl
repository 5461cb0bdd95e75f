# Traces every scan chain of a netlist from its scan_in port to its scan_out
# port, and writes the design under test for the shift run: each chain's
# length, whether it inverts, and the instance wired for shifting.

set platform $::env(PLATFORM_DIR)
set top $::env(TOP)
set clocks $::env(CLOCKS)
set resets $::env(RESETS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram_256x128 fakeram7_64x28} {
  read_lef $platform/lef/$sram.lef
}
foreach vt {RVT LVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*] {
    read_liberty $lib
  }
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $top
set block [ord::get_db_block]

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Next stop from a net through buffers and inverters: a scan flop's SI pin or
# the chain's output port. Returns the flop or port and the inverters passed.
proc next_stop {net out_port} {
  set frontier [list [list $net 0]]
  set seen {}
  while {[llength $frontier] > 0} {
    lassign [lindex $frontier 0] net inversions
    set frontier [lrange $frontier 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {$out_port in [$net getBTerms]} {
      return [list port $inversions]
    }
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list $inst $inversions]
      }
      if {[string match BUF* $master] || [string match HB* $master]} {
        lappend frontier [list [output_net $inst] $inversions]
      } elseif {[string match INV* $master]} {
        lappend frontier [list [output_net $inst] [expr {$inversions + 1}]]
      }
    }
  }
  return [list "" 0]
}

# chains by their port pairs
set chains {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] eq "INPUT" && [regexp {^scan_in(\[[0-9]+\])?$} $name -> index]} {
    lappend chains [list $name "scan_out$index"]
  }
}
set chains [lsort -dictionary -index 0 $chains]
if {[llength $chains] == 0} {
  error "scan: $top has no scan_in port"
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    incr scan_flops
  }
}

set traced {}
foreach chain $chains {
  lassign $chain scan_in scan_out
  set out_port [$block findBTerm $scan_out]
  if {$out_port eq "NULL"} {
    error "scan: $top has $scan_in but no $scan_out"
  }
  set net [[$block findBTerm $scan_in] getNet]
  set length 0
  set inversions 0
  set broken ""
  while {1} {
    lassign [next_stop $net $out_port] stop passed
    incr inversions $passed
    if {$stop eq "port"} {
      break
    }
    if {$stop eq "" || $length > $scan_flops} {
      set broken [expr {$net eq "NULL" ? "an unconnected pin" : [$net getName]}]
      break
    }
    incr length
    set qn [$stop findITerm QN]
    if {$qn ne "NULL"} {
      incr inversions
      set net [$qn getNet]
    } else {
      set net [[$stop findITerm Q] getNet]
    }
  }
  if {$broken ne ""} {
    puts "scan: $scan_in breaks after $length flops at $broken"
    set length 0
  } else {
    puts "scan: $scan_in to $scan_out through $length flops, [expr {$inversions % 2 ? {inverted} : {not inverted}}]"
  }
  lappend traced [list $scan_in $scan_out $length [expr {$inversions % 2}]]
}

# ports of the instance
set widths {}
set directions {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set base $name
  set bit -1
  regexp {^(.*)\[([0-9]+)\]$} $name -> base bit
  dict set directions $base [$bterm getIoType]
  if {![dict exists $widths $base] || $bit + 1 > [dict get $widths $base]} {
    dict set widths $base [expr {max($bit + 1, 0)}]
  }
}

# chain index behind each bit of a scan port
proc chain_bits {base width column} {
  global traced
  set bits {}
  for {set bit 0} {$bit < max($width, 1)} {incr bit} {
    set port [expr {$width ? "$base\[$bit\]" : $base}]
    lappend bits $bit [lsearch -exact -index $column $traced $port]
  }
  return $bits
}

set out [open $::env(OUT) w]
puts $out "// design under test for the shift run of $top, written by checks/scan_chains.tcl"
puts $out "localparam string DESIGN = \"$top\";"
puts $out "localparam int CHAINS = [llength $traced];"
puts $out "localparam int SCAN_FLOPS = $scan_flops;"
set longest [tcl::mathfunc::max {*}[lmap chain $traced {lindex $chain 2}]]
puts $out "localparam int LONGEST = $longest;"
puts $out "int chain_length \[CHAINS\] = '{[join [lmap chain $traced {lindex $chain 2}] {, }]};"
puts $out "bit chain_inverts \[CHAINS\] = '{[join [lmap chain $traced {lindex $chain 3}] {, }]};"
puts $out "string chain_name \[CHAINS\] = '{[join [lmap chain $traced {format {"%s"} [lindex $chain 0]}] {, }]};"
puts $out "logic \[CHAINS-1:0\] scan_in_bits;"
puts $out "wire \[CHAINS-1:0\] scan_out_bits;"
set connections {}
dict for {base direction} $directions {
  set width [dict get $widths $base]
  if {$base in {scan_in scan_out}} {
    puts $out "wire \[[expr {max($width, 1) - 1}]:0\] dut_$base;"
    foreach {bit chain} [chain_bits $base $width [expr {$base eq "scan_in" ? 0 : 1}]] {
      if {$base eq "scan_in"} {
        puts $out "assign dut_scan_in\[$bit\] = scan_in_bits\[$chain\];"
      } else {
        puts $out "assign scan_out_bits\[$chain\] = dut_scan_out\[$bit\];"
      }
    }
    lappend connections ".$base\(dut_$base\)"
  } elseif {$base in $clocks} {
    lappend connections ".$base\(shift_clock\)"
  } elseif {$base in $resets || $base in {scan_en scan_mode}} {
    lappend connections ".$base\(1'b1\)"
  } elseif {$direction eq "INPUT"} {
    lappend connections ".$base\('0\)"
  } else {
    lappend connections ".$base\(\)"
  }
}
puts $out "$top dut ([join $connections {, }]);"
close $out
