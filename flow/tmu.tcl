# Top level: four banks around the centre column, the top's own cells in the channels

# libraries
set partition_dir [file dirname $build]
set macro_lefs [list $partition_dir/tmu_bank/tmu_bank.lef $partition_dir/tmu_wild/tmu_wild.lef]
set macro_libs [dict create \
  slow [list $partition_dir/tmu_bank/tmu_bank_slow.lib $partition_dir/tmu_wild/tmu_wild_slow.lib] \
  typical [list $partition_dir/tmu_bank/tmu_bank_typical.lib $partition_dir/tmu_wild/tmu_wild_typical.lib] \
  fast [list $partition_dir/tmu_bank/tmu_bank_fast.lib $partition_dir/tmu_wild/tmu_wild_fast.lib]]

# floorplan
# Banks in the corners with their ports at the spine, the wildcard partition
# in the centre column, at most 12 um of channel between any two. The die is
# worked out from the partitions' sizes and kept at 2:1.
set bank_places {
  u_bank0 {north west R0}
  u_bank1 {north east MY}
  u_bank2 {south west MX}
  u_bank3 {south east R180}
}
set wild_instance u_wild
set channel_limit 12.0
# Over a partition the top has only M7, which runs north and south, so a net
# can only leave it where there is a channel at both ends. The channel along
# the north edge lets lookups climb from the spine over u_bank0 and u_bank1
# instead of through the channels beside the column.
set north_channel 2.16
set min_layer M2
set max_layer M7
set clock_min_layer M4
# One row clear of each partition, so that no rail runs along its edge.
set macro_halo 0.27
set tap_distance 25

# pins by interface; the spine and column edges come from the outline
set pin_groups {
  {edge left layer M4 from {$spine_low + 0.3} direction up step 1 ports {
    lkp_valid lkp_ready lkp_data}}
  {edge top layer M5 from {$die_width / 2} direction right step 4 ports {
    pst_valid pst_ready pst_data}}
  {edge right layer M4 from {$spine_low + 0.3} direction up step 1 ports {
    res_valid res_ready res_data sts_ecc_corr sts_ecc_fatal}}
  {edge bottom layer M5 from {$die_width / 2} direction right step 2 ports {
    clk rst_n hst_clk hst_rst_n hst_rec_valid hst_rec_ready hst_rec_data}}
  {edge bottom layer M5 from {$die_width / 2 - 1.0} direction left step 2 ports {
    scan_en scan_mode scan_in scan_out}}
}

# power grid
set m5_strap_pitch 2.7
set m6_strap_pitch 5.4
set top_strap_pitch 10.8
set power_pin_layer M7

# scan: the partitions carry chains 0 to 5
set scan_chains {{scan_in[6] scan_out[6] clk} {scan_in[7] scan_out[7] hst_clk}}
set sync_first_stages {*sync*}

# spares
set spare_fraction 0.04
set spare_reach 25.0
set respin_anchors {u_arbiter.*credit* u_arbiter.unacknowledged* u_arbiter.op_pst_valid* u_arbiter.op_lkp_valid* u_arbiter.bank_op_valid*}
set respin_groups 4

# placement
set place_density 0.55
set max_fanout 24
set kept_port_nets {rst_n hst_rst_n}

# clock tree and repair after it (ps)
set clock_max_skew 30
set clock_cluster_size 24
set port_clock_advance 30
# The ingress registers take the port data through two load-enable muxes.
set port_register_gates 2
set trunk_buffer BUFx12f_ASAP7_75t_R
set trunk_delay_buffer BUFx4_ASAP7_75t_R
set trunk_delay_step 40.0
set trunk_delay_limit 8
set setup_margin 10
# The port budgets count from the register nearest the mean clock arrival of
# the top's own registers, and flat timing from the one nearest the mean of
# the flat design's. The trunk delays leave the top's registers up to half a
# step after the partitions', which moves the flat mean earlier: with them
# 9.3 ps after, the post port's registers read 11.7 ps less hold flat than
# alone, and 8.4 ps less in the 1 GHz grade. The top keeps 20 ps of hold in
# hand on the global routes and 17 ps on the routed wires.
set hold_margin 20

# routing
set routing_adjustment 0.25
# The top's own cells are reached on M1 to M3, so M4 and above keep less in
# hand for pin access. The north end of the column overflowed by one track in
# eight gcells on M2, M4 and M6 with 0.25 everywhere, and in 19 with 0.15 once
# the operation bus entered u_wild from the sides.
set upper_routing_adjustment 0.10
# A few gcells over by one track, at the corners of the north end and beside
# the west trunk, are left to the detailed router, which still has the
# capacity held back above.
set overflow_limit 3
set route_slack_limit 20
set routed_setup_margin 5
set routed_hold_margin 17

# fill
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
