# Match bank partition, placed four times at the top

# libraries
set macro_lefs [list $platform/lef/fakeram_256x128.lef]
set macro_libs [dict create \
  slow [list $platform/lib/NLDM/fakeram_256x128.lib] \
  typical [list $platform/lib/NLDM/fakeram_256x128.lib] \
  fast [list $platform/lib/NLDM/fakeram_256x128.lib]]

# floorplan
# The height is a whole number of rows and of M4 pitches, so that the SRAMs
# stand flush with the north edge on M4 tracks. With five ways it is the only
# such height at which the top's 2:1 outline both holds the column and keeps
# its channels within 12 um.
set core_height 99.36
set utilization 0.52
set width_step 1.728
set min_layer M2
set max_layer M6
set macro_halo 1.0
set shared_fraction 0.36
set hold_strip 3.0
set hold_strip_density 40
set tap_distance 25

# pins, from the south-east corner up the inner (east) edge
set pin_groups {
  {edge right layer M4 from 0.6 direction up step 2 ports {
    clk rst_n
    cand_valid cand_hit cand_way cand_seq cand_handle cand_corr cand_fatal
    pcm_valid pcm_full pcm_way
    clr_valid clr_set clr_ways
    sts_ecc_corr scan_in scan_out scan_en scan_mode
    op_valid op_kind op_set op_key op_seq op_handle op_flush op_inject
    op_inject_en0 op_inject_bit0 op_inject_en1 op_inject_bit1}}
}

# power grid
set m5_strap_pitch 2.7
# The SRAMs' pin edges fall at 0.52 and 1.88 um past a multiple of the pitch.
# With the straps at 0.3 um a pair sat on the pin edge of three SRAMs, and its
# vias down to the SRAMs' M4 rails came 29 nm from the signal wires leaving
# the pins, under the deck's 40 nm. At 1.12 um each pair lies 0.5 um inside.
set m5_strap_offset 1.12
set m6_strap_pitch 5.4
set power_pin_layer M6

# scan
set scan_chains {{scan_in scan_out clk}}
set sync_first_stages {}

# spares
set spare_fraction 0.034
set spare_reach 25.0
set respin_anchors {way_corrected_q* sts_ecc_corr_q*}
set respin_groups 4

# placement
set place_density 0.62
set clock_min_layer M4
set max_fanout 24

# clock tree and repair after it (ps)
set clock_max_skew 50
set clock_cluster_size 24
set port_clock_advance 20
set port_register_gates 1
set setup_margin 10
set hold_margin 6

# routing
set routing_adjustment 0.25
set route_slack_limit 20
set routed_setup_margin 5
set routed_hold_margin 3

# fill
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
