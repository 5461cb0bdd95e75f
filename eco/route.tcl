# Route the touched nets again, check that only metal changed, and write the
# database for the finishing stage

set touched [lsort -unique $touched]
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "respin: [llength $touched] nets to route: [join $touched { }]"
global_route -end_incremental

route_with_metal_only $min_layer $max_layer $build/change.drc
set antennas [check_antennas -report_file $build/change.antenna]
tee -variable check "detailed_route -check_only -output_drc $build/change.drc"
if {![regexp {Number of violations = ([0-9]+)} $check -> markers]} {
  error "respin: no violation count in the router's check"
}
set wiring_faults [check_wiring]

# no cell added, removed, resized, moved or turned
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    lappend changed "$name added"
  } elseif {[dict get $base_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend changed "$name changed"
  }
}
foreach name [dict keys $base_cells] {
  if {[$block findInst $name] eq "NULL"} {
    lappend changed "$name removed"
  }
}

puts "respin: $markers markers, $wiring_faults wiring faults, $antennas antenna violations, [llength $changed] cells changed"
if {$markers > 0 || $wiring_faults > 0 || $antennas > 0 || [llength $changed] > 0} {
  error "respin: $markers markers, $wiring_faults wiring faults, $antennas antenna violations, cells changed: [lrange $changed 0 4]"
}

set figures [open $build/change.figures w]
puts $figures "spare_cells_used [llength $taken]"
puts $figures "nets_routed [llength $touched]"
close $figures
write_db $build/route.odb
write_def $build/route.def
