set block [ord::get_db_block]
set die [$block getDieArea]
set end_cap_width [expr {2 * [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_R] getWidth]}]

proc place_fixed {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

switch $level {
  tmu_bank {
    # SRAM columns, pins facing the inner end, flush with the outer (north) edge
    set srams [block_instances]
    set master [[lindex $srams 0] getMaster]
    set sram_width [$master getWidth]
    set sram_height [$master getHeight]
    set free [expr {[$die dx] - [llength $srams] * $sram_width}]
    set column [expr {int($free * (1.0 - $shared_fraction) / [llength $srams])}]
    set y [expr {[$die yMax] - $sram_height}]
    set way 0
    foreach sram $srams {
      set x [expr {$way * ($sram_width + $column)}]
      lassign [origin_on_tracks $master MY $x $y -1] x y
      place_fixed $sram $x $y MY

      # Keep general logic thin beside the pins, so that hold buffers for the
      # SRAM inputs find room there after the clock tree. The strip starts past
      # the end cap of each row, which a blockage must not cover.
      set strip_x [expr {$x + $sram_width + [um $macro_halo] + $end_cap_width}]
      create_blockage -region [list [microns $strip_x] [microns $y] \
        [microns [expr {$strip_x + [um $hold_strip]}]] [microns [expr {$y + $sram_height}]]] \
        -max_density $hold_strip_density
      incr way
    }
    puts [format "bank: %d SRAMs, way columns %.2f um, shared logic %.2f um" \
      [llength $srams] [microns $column] [microns [expr {$free - [llength $srams] * $column}]]]
  }

  tmu_wild {
    # Handle SRAM against the east edge below the spine. Its pins lie on the
    # west edge of its view, so it stays unturned to face the logic; mirrored,
    # they would touch the die edge and the router finds no way in.
    set sram [lindex [block_instances] 0]
    set master [$sram getMaster]
    set x [expr {[$die xMax] - [$master getWidth]}]
    lassign [origin_on_tracks $master R0 $x [um $sram_bottom] -1] x y
    place_fixed $sram $x $y R0
    set strip_x [expr {$x - [um $macro_halo] - $end_cap_width - [um $hold_strip]}]
    create_blockage -region [list [microns $strip_x] [microns $y] \
      [microns [expr {$strip_x + [um $hold_strip]}]] [microns [expr {$y + [$master getHeight]}]]] \
      -max_density $hold_strip_density
  }

  tmu {
    # partitions at the positions worked out with the outline
    foreach {name place} $block_places {
      lassign $place x y orient
      place_fixed [$block findInst $name] $x $y $orient
    }
  }
}

check_macros
