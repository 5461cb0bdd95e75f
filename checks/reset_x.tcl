# Writes the design under test for the four-state reset run of one level's
# synthesized netlist: clocks, resets, inputs drawn at random once the resets
# are released, and the control outputs with the registers behind each, so
# that an unknown output can be traced to its source.

set platform $::env(PLATFORM_DIR)
set top $::env(TOP)
set clocks $::env(CLOCKS)
set resets $::env(RESETS)
set rtl_files $::env(RTL_FILES)

# Control outputs: every one-bit output, and each bit of the valid, ready,
# credit and status buses. Scan outputs carry data in shift mode only.
set control_buses {*_valid *_ready *_free *_none *_ack *_full sts_*}
set skipped {scan_*}
# registers listed behind each output, to keep the testbench small
set register_cap 200

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

foreach vt {RVT LVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*] {
    read_liberty $lib
  }
}
foreach sram {fakeram_256x128 fakeram7_64x28} {
  read_liberty $platform/lib/NLDM/$sram.lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $top

# ports by name, with their widths
set widths {}
set directions {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set base $name
  set bit -1
  regexp {^(.*)\[([0-9]+)\]$} $name -> base bit
  dict set directions $base [get_property $port direction]
  if {![dict exists $widths $base] || $bit + 1 > [dict get $widths $base]} {
    dict set widths $base [expr {max($bit + 1, 0)}]
  }
}

# RTL module of each file, and the instances that each module makes
set module_file {}
set instances {}
foreach path $rtl_files {
  set text [read [set channel [open $path]]]
  close $channel
  foreach {match module} [regexp -all -inline {(?n)^\s*module\s+(\w+)} $text] {
    dict set module_file $module $path
    foreach {match type name} [regexp -all -inline {(?n)^\s*(\w+)\s*(?:#\s*\([^;]*?\))?\s*(u_\w+)\s*\(} $text] {
      dict set instances $module $name $type
    }
  }
}

# RTL register and file behind a flop of the flat netlist
proc rtl_source {cell_name} {
  global top module_file instances
  set register [lindex [split $cell_name $] 0]
  set module $top
  foreach part [lrange [split [string map {/ .} $register] .] 0 end-1] {
    if {[dict exists $instances $module $part]} {
      set module [dict get $instances $module $part]
    }
  }
  set file [expr {[dict exists $module_file $module] ? [dict get $module_file $module] : "module $module"}]
  return [list [string map {/ .} $register] $file]
}

# hierarchical reference to a cell's output in the simulator
proc output_reference {cell} {
  set parts {}
  foreach part [split [get_full_name $cell] /] {
    if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $part]} {
      lappend parts $part
    } else {
      lappend parts "\\$part "
    }
  }
  set pin [get_pins -of_objects $cell -filter "direction == output"]
  return "dut.[join $parts .].[get_property [lindex $pin 0] lib_pin_name]"
}

proc fanin_registers {pins} {
  global register_cap
  set found {}
  foreach cell [get_fanin -to $pins -startpoints_only -only_cells] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {$name ne "" && [string match *_ASAP7_75t_* $master]} {
      lappend found $cell
    }
  }
  return [lrange $found 0 $register_cap-1]
}

# control outputs
set controls {}
dict for {base direction} $directions {
  if {$direction ne "output"} {
    continue
  }
  set width [dict get $widths $base]
  if {[matches $base $skipped] || ($width > 0 && ![matches $base $control_buses])} {
    continue
  }
  if {$width == 0} {
    lappend controls $base
  } else {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend controls "$base\[$bit\]"
    }
  }
}
if {[llength $controls] == 0} {
  error "reset_x: $top has no control output"
}

set out [open $::env(OUT) w]
puts $out "// design under test for the reset run of $top, written by checks/reset_x.tcl"
puts $out "localparam string DESIGN = \"$top\";"

# clocks and resets
set main_clock [lindex $clocks 0]
foreach {clock period_ns} $clocks {
  puts $out "logic $clock = 1'b0;"
  puts $out [format "always #%.2f %s = ~%s;" [expr {$period_ns * 500.0}] $clock $clock]
}
puts $out "wire main_clock = $main_clock;"
foreach reset $resets {
  puts $out "logic $reset = 1'b0;"
}
puts $out "task automatic release_resets();"
foreach reset $resets {
  puts $out "  $reset = 1'b1;"
}
puts $out "endtask"

# ports and the instance; data inputs are drawn at random once the resets
# are released, scan inputs stay low
set connections {}
set drawn {}
dict for {base direction} $directions {
  set width [dict get $widths $base]
  set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
  if {$direction eq "output"} {
    puts $out "wire $range$base;"
  } elseif {$base ni $clocks && $base ni $resets} {
    puts $out "logic $range$base = '0;"
    if {![matches $base $skipped]} {
      lappend drawn $base [expr {max($width, 1)}]
    }
  }
  lappend connections ".$base\($base\)"
}
puts $out "$top dut ([join $connections {, }]);"
puts $out "task automatic draw_inputs();"
foreach {base width} $drawn {
  for {set bit 0} {$bit < $width} {incr bit 32} {
    set high [expr {min($bit + 31, $width - 1)}]
    puts $out [expr {$width == 1 ? "  $base = \$urandom;" : "  $base\[$high:$bit\] = \$urandom;"}]
  }
}
puts $out "endtask"

# control outputs, and the registers behind each, two levels deep
puts $out "localparam int CONTROLS = [llength $controls];"
puts $out "wire \[CONTROLS-1:0\] control;"
puts $out "string control_name \[CONTROLS\];"
set index 0
foreach name $controls {
  puts $out "assign control\[$index\] = $name;"
  puts $out "initial control_name\[$index\] = \"$name\";"
  incr index
}
puts $out "function automatic void explain(int index);"
puts $out "  case (index)"
set index 0
foreach name $controls {
  puts $out "    $index: begin"
  foreach cell [fanin_registers [get_ports $name]] {
    lassign [rtl_source [get_full_name $cell]] register file
    puts $out "      if (\$isunknown([output_reference $cell])) begin"
    puts $out "        \$display(\"  from register %s (%s)\", \"$register\", \"$file\");"
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set data {}
    foreach pin $inputs {
      if {![sta::is_clock $pin] && [get_property $pin lib_pin_name] ni {CLK}} {
        lappend data $pin
      }
    }
    if {[llength $data] > 0} {
      foreach source [fanin_registers $data] {
        if {[get_full_name $source] eq [get_full_name $cell]} {
          continue
        }
        lassign [rtl_source [get_full_name $source]] source_register source_file
        puts $out "        if (\$isunknown([output_reference $source])) \$display(\"    through register %s (%s)\", \"$source_register\", \"$source_file\");"
      }
    }
    puts $out "      end"
  }
  puts $out "    end"
  incr index
}
puts $out "    default: ;"
puts $out "  endcase"
puts $out "endfunction"
close $out
puts "reset_x: $top, [llength $controls] control outputs: [join $controls { }]"
