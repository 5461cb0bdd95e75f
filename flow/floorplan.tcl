set before_tree 1
source [file dirname [info script]]/common.tcl
read_design netlist
check_constraints

# cell area, counting each flop as its scan twin
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [[ord::get_db] findMaster $twin]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "netlist: %.1f um2 of cells with scan, %.1f um2 of macros" $cell_area $macro_area]

# outline
set site asap7sc7p5t
if {$level eq "tmu"} {
  # Stack the south bank on its tracks, add the spine, and put the north bank
  # on its tracks no higher than the spine limit allows and with its top on a
  # row boundary, so that the rows fill the die. A thin channel above the north
  # banks lets the top reach M7 over them.
  set bank [[ord::get_db] findMaster tmu_bank]
  set wild [[ord::get_db] findMaster tmu_wild]

  # The abstract states no symmetry. The bank's sides are whole track pitches,
  # so a mirrored copy stays on the tracks, and we allow both flips.
  $bank setSymmetryX
  $bank setSymmetryY

  set provisional [list 0 0 [microns [expr {3 * [$bank getWidth]}]] [microns [expr {3 * [$bank getHeight]}]]]
  initialize_floorplan -die_area $provisional -core_area $provisional -site $site
  source $platform/openRoad/make_tracks.tcl
  set south_y [lindex [origin_on_tracks $bank MX 0 0 1] 1]
  set north_y [expr {$south_y + [$bank getHeight] + [um $channel_limit]}]
  set north_y [lindex [origin_on_tracks $bank R0 0 $north_y -1] 1]
  lassign [track_pattern M4] offset pitch
  set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  while {($north_y + [$bank getHeight]) % $row_height != 0} {
    set north_y [expr {$north_y - $pitch}]
  }
  set die_height [expr {$north_y + [$bank getHeight] + [um $north_channel]}]
  set die_width [expr {2 * $die_height}]
  set spine_low [microns [expr {$south_y + [$bank getHeight]}]]
  set spine_high [microns $north_y]

  # column in the middle, channels beside it
  set channel [expr {($die_width - 2 * [$bank getWidth] - [$wild getWidth]) / 2}]
  if {$channel > [um $channel_limit] || $channel < 0} {
    error [format "outline: channels of %.3f um beside the column, the limit is %.1f um" \
      [microns $channel] $channel_limit]
  }
  lassign [origin_on_tracks $wild R0 [expr {($die_width - [$wild getWidth]) / 2}] \
    [expr {($die_height - [$wild getHeight]) / 2}] 1] wild_x wild_y
  set column_west [microns [expr {[$bank getWidth]}]]
  set column_east [microns [expr {$die_width - [$bank getWidth]}]]

  set block_places [list $wild_instance [list $wild_x $wild_y R0]]
  foreach {name place} $bank_places {
    lassign $place north_south east_west orient
    set x [expr {$east_west eq "west" ? 0 : $die_width - [$bank getWidth]}]
    set y [expr {$north_south eq "north" ? $north_y : $south_y}]
    lappend block_places $name [list {*}[origin_on_tracks $bank $orient $x $y 1] $orient]
  }
  set die [list 0 0 [microns $die_width] [microns $die_height]]
  puts [format "outline: spine %.3f um, channels %.3f um, column at %.3f %.3f" \
    [expr {$spine_high - $spine_low}] [microns $channel] [microns $wild_x] [microns $wild_y]]
} elseif {[info exists ::env(OUTLINE_FROM)] && $::env(OUTLINE_FROM) ne ""} {
  # a speed grade's partition keeps the base's die, not one sized again
  set base_def [open $::env(OUTLINE_FROM)]
  set text [read $base_def]
  close $base_def
  if {![regexp -line {^UNITS DISTANCE MICRONS ([0-9]+) ;$} $text -> units] ||
      ![regexp -line {^DIEAREA \( 0 0 \) \( ([0-9]+) ([0-9]+) \) ;$} $text -> width height]} {
    error "outline: no units or no DIEAREA from the origin in $::env(OUTLINE_FROM)"
  }
  set die [list 0 0 [expr {double($width) / $units}] [expr {double($height) / $units}]]
  puts [format "outline: the base's, %.3f x %.3f um, where this netlist would size %.3f um" [lindex $die 2] \
    [lindex $die 3] [expr {ceil(($cell_area + $macro_area) / $utilization / $core_height / $width_step) * $width_step}]]
} else {
  set width [expr {($cell_area + $macro_area) / $utilization / $core_height}]
  set width [expr {ceil($width / $width_step) * $width_step}]
  set die [list 0 0 $width $core_height]
}
initialize_floorplan -die_area $die -core_area $die -site $site
source $platform/openRoad/make_tracks.tcl
puts [format "outline %.3f x %.3f um" [lindex $die 2] [lindex $die 3]]

source $flow_dir/macros.tcl

# taps
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source $flow_dir/pdn.tcl
source $flow_dir/pins.tcl
source $flow_dir/scan_swap.tcl

report_design_area
report_stage floorplan
write_db $build/floorplan.odb
write_def $build/floorplan.def
