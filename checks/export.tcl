# Netlist and parasitics of one level's stage database, for the flat checks

set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set out $::env(OUT)
file mkdir $out

# Without a library the estimates come out in the wrong units, so one
# corner's cells are read first.
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_*.lib*] {
  read_liberty $lib
}
read_db $::env(DATABASE)
source $platform/setRC.tcl

write_verilog $out/$level.v

# extracted once routed, else estimated from the global routes or, before
# those, from the placement
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr routed
  }
}
set extracted [expr {[info exists ::env(EXTRACTED)] ? $::env(EXTRACTED) : ""}]
if {($routed > 0) != ($extracted ne "")} {
  error "export $level: $routed routed nets, and the open extractor's parasitics are '$extracted'"
}
if {$routed > 0} {
  file copy -force $extracted $out/$level.spef
  set source "extracted by the open extractor from $routed routed nets"
} elseif {![catch {estimate_parasitics -global_routing -spef_file $out/$level.spef}]} {
  set source "estimated from the global routes"
} else {
  estimate_parasitics -placement -spef_file $out/$level.spef
  set source "estimated from the placement"
}

set note [open $out/$level.source w]
puts $note "$::env(DATABASE), parasitics $source"
close $note
puts "export $level: netlist and parasitics $source"
