add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
if {![info exists m5_strap_offset]} {
  set m5_strap_offset 0.3
}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_strap_pitch -offset 0.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
if {$max_layer eq "M7"} {
  # Vias between M6 and M7 are spread out to keep the cut spacing that the
  # rule deck asks for; the tool's default array puts them too close.
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $top_strap_pitch -offset 1.0
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
}

# SRAMs: their M4 supply rails meet the M5 straps
set sram_masters {}
foreach inst [block_instances] {
  set name [[$inst getMaster] getName]
  if {[string match fakeram* $name] && $name ni $sram_masters} {
    lappend sram_masters $name
  }
}
if {[llength $sram_masters] > 0} {
  define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -halo $macro_halo
  add_pdn_connect -grid sram -layers {M4 M5}
}

# partitions: their M6 supply pins meet the top's M7 straps, and the top's own
# straps stop a row short of them, clear of their obstruction
if {$level eq "tmu"} {
  define_pdn_grid -name partitions -macro -cells {tmu_bank tmu_wild} -voltage_domains CORE -halo $macro_halo
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
}

pdngen -dont_add_pins

# Supply pins only on the straps of the top layer; left to itself the grid
# also makes pins of every rail end at the die edge.
foreach {net_name use} {VDD POWER VSS GROUND} {
  set net [[ord::get_db_block] findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType $use
  $bterm setSpecial
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {[$box isVia] || [$layer getName] ne $power_pin_layer} {
        continue
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $bpin setPlacementStatus FIRM
    }
  }
}

# every supply pin on its net, and each net in one piece
check_supply_pins
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}
