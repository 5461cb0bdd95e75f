# Wildcard and merge partition, in the centre column of the top

# libraries
set macro_lefs [list $platform/lef/fakeram7_64x28.lef]
set macro_libs [dict create \
  slow [list $platform/lib/NLDM/fakeram7_64x28.lib] \
  typical [list $platform/lib/NLDM/fakeram7_64x28.lib] \
  fast [list $platform/lib/NLDM/fakeram7_64x28.lib]]

# floorplan
# The column is the die height less two end channels of just under 12 um,
# rounded to rows. Placed at the top, its origin lands at 11.904 um, so the
# spine between the banks crosses it from 87.48 to 98.256 um.
set core_height 187.92
set spine_low 87.48
set spine_high 98.256
set utilization 0.55
set width_step 0.432
set min_layer M2
set max_layer M6
set clock_min_layer M4
set macro_halo 1.0
set sram_bottom 40.0
set hold_strip 2.0
set hold_strip_density 40
set tap_distance 25

# ways a bank, as the package sets them
set package [open [file join [file dirname $flow_dir] rtl tmu_pkg.sv]]
if {![regexp {localparam int WAYS = ([0-9]+);} [read $package] -> ways]} {
  error "tmu_wild: no WAYS in the package"
}
close $package

# pins
# Every pin is on M4 on the long edges. The top reaches M5 pins on the short
# edges only through the end channels, right against the partition's
# obstruction, and its router left shorts there that it could not mend.
# Each bank's slice faces that bank's ports across the channel, in the bank's
# own order, and runs away from the spine as the bank's pins do.
proc bank_slice {bank} {
  global ways
  set slice {}
  foreach {name width} [list cand_valid 1 cand_hit $ways cand_way [expr {3 * $ways}] \
      cand_seq [expr {24 * $ways}] cand_handle [expr {22 * $ways}] cand_corr $ways \
      cand_fatal $ways pcm_valid 1 pcm_full 1 pcm_way 3 clr_valid 1 clr_set 8 clr_ways $ways] {
    lappend slice "$name\[[expr {$bank * $width}]:[expr {$bank * $width + $width - 1}]\]"
  }
  return $slice
}
set pin_groups [list \
  [list edge left layer M4 from [expr {$spine_high + 0.6}] direction up step 2 ports [bank_slice 0]] \
  [list edge left layer M4 from [expr {$spine_low - 0.6}] direction down step 2 ports [bank_slice 2]] \
  [list edge left layer M4 from [expr {$spine_low + 1.0}] direction up step 4 ports {clk rst_n}] \
  [list edge right layer M4 from [expr {$spine_high + 0.6}] direction up step 2 ports [bank_slice 1]] \
  [list edge right layer M4 from [expr {$spine_low - 0.6}] direction down step 2 ports [bank_slice 3]] \
  [list edge right layer M4 from [expr {$spine_low + 0.6}] direction up step 2 ports \
    {res_valid res_data res_credit sts_ecc_fatal}] \
  [list edge left layer M4 from [expr {$core_height - 0.6}] direction down step 2 ports {
    op_lkp_valid op_lkp_key op_lkp_msg op_lkp_bank op_lkp_set
    op_cfg_ack op_cfg_resume op_cfg_flush op_cfg_resync op_cfg_cause op_cfg_inject
    op_cfg_inject_en0 op_cfg_inject_bit0 op_cfg_inject_en1 op_cfg_inject_bit1}] \
  [list edge right layer M4 from [expr {$core_height - 0.6}] direction down step 2 ports {
    op_pst_valid op_pst_kind op_pst_opcode op_pst_key op_pst_mask op_pst_anysrc op_pst_handle
    op_pst_gen op_pst_seq op_pst_bank op_pst_set
    op_rec_none op_rec_ack op_wbuf_free op_list_free op_pst_no_list}] \
  [list edge right layer M4 from 0.6 direction up step 2 ports {rec_valid rec_data rec_ready}] \
  [list edge left layer M4 from 0.6 direction up step 2 ports {scan_en scan_mode scan_in scan_out}] \
]

# power grid
set m5_strap_pitch 2.7
set m6_strap_pitch 5.4
set power_pin_layer M6

# scan
set scan_chains {{scan_in[0] scan_out[0] clk} {scan_in[1] scan_out[1] clk}}
set sync_first_stages {}

# spares
set spare_fraction 0.036
set spare_reach 25.0
set respin_anchors {}
set respin_groups 0

# placement
set place_density 0.65
set max_fanout 24

# clock tree and repair after it (ps)
set clock_max_skew 50
set clock_cluster_size 24
set port_clock_advance 20
set port_register_gates 1
set setup_margin 10
set hold_margin 6

# routing
# The candidate inputs and their first registers crowd M3 beside the west
# edge, where one gcell read over capacity at the usual 0.25, and two at 0.2
# once the scan chains ran by clock leaf.
set routing_adjustment 0.15
# The merge beside the spine is the densest part. Its cells are reached on
# M2 and M3, so M4 to M6 keep less in hand; with 0.2 everywhere two or three
# gcells there were over by one track.
set upper_routing_adjustment 0.15
set route_slack_limit 20
set routed_setup_margin 5
set routed_hold_margin 3

# closing swaps
# A path inside the partition times about 8 ps worse in the flat design, where
# its clock comes through the top's trunk, than alone (run 16), so the swaps
# aim past the routed margin by that much.
set eco_setup_margin 13

# fill
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
