# Netlist of one stage database, for the equivalence check against the RTL

read_db $::env(DATABASE)
set block [ord::get_db_block]

# Ports that the check leaves out, the scan outputs, go from the netlist. Their
# nets stay behind as wires.
set ports $::env(LEFT_OUT_PORTS)
set found {}
foreach bterm [$block getBTerms] {
  regsub {\[[0-9]+\]$} [$bterm getName] {} port
  if {$port in $ports} {
    lappend found $port
    odb::dbBTerm_destroy $bterm
  }
}
foreach port $ports {
  if {$port ni $found} {
    error "write_netlist: no port $port in $::env(DATABASE)"
  }
}

# taps, fill and decap have no logic pin
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set logic 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        incr logic
      }
    }
    if {$logic == 0} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(OUTPUT)
puts "write_netlist: $::env(OUTPUT) without $ports and [llength $physical] kinds of cell without logic"
