# Sokoto-TMU top level, functional mode (ps, fF)

# clocks, the core clock's period by speed grade
source [file join [file dirname [info script]] grades.tcl]
set hst_period 1428.6
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hst_clk -period $hst_period [get_ports hst_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# test mode off
# Functional mode holds the scan enable and the test mode low, so the scan muxes
# and the clock gates' test pins pass functional data only.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
# The layout flow times each corner in a mode of its own and names it in
# port_corner, so that each mode counts from its own corner's mean.
if {[info exists ::port_corner]} {
  set core_clock [reference_at_corner clk $::port_corner]
  set host_clock [reference_at_corner hst_clk $::port_corner]
} else {
  set core_clock [at_mean_arrival clk]
  set host_clock [at_mean_arrival hst_clk]
}

# lookup, west edge
set lookup_in [get_ports {lkp_valid lkp_data[*]}]
set_input_delay {*}$core_clock -max 480 $lookup_in
set_input_delay {*}$core_clock -min 0 $lookup_in
set_output_delay {*}$core_clock -max 480 [get_ports lkp_ready]
set_output_delay {*}$core_clock -min 0 [get_ports lkp_ready]

# post, north edge
set post_in [get_ports {pst_valid pst_data[*]}]
set_input_delay {*}$core_clock -max 427 $post_in
set_input_delay {*}$core_clock -min 0 $post_in
set_output_delay {*}$core_clock -max 427 [get_ports pst_ready]
set_output_delay {*}$core_clock -min 0 [get_ports pst_ready]

# result and status, east edge
set result_out [get_ports {res_valid res_data[*] sts_ecc_corr[*] sts_ecc_fatal}]
set_input_delay {*}$core_clock -max 533 [get_ports res_ready]
set_input_delay {*}$core_clock -min 0 [get_ports res_ready]
set_output_delay {*}$core_clock -max 533 $result_out
set_output_delay {*}$core_clock -min 0 $result_out

# host, south edge
set host_out [get_ports {hst_rec_valid hst_rec_data[*]}]
set_input_delay {*}$host_clock -max 571 [get_ports hst_rec_ready]
set_input_delay {*}$host_clock -min 0 [get_ports hst_rec_ready]
set_output_delay {*}$host_clock -max 571 $host_out
set_output_delay {*}$host_clock -min 0 $host_out

# scan ports: on the core clock the grade's budget for any other port, on the
# host clock 40% of its period
set core_scan_in [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max $other_port_budget $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max $other_port_budget $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$host_clock -max [expr {0.40 * $hst_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$host_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$host_clock -max [expr {0.40 * $hst_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$host_clock -min 0 [get_ports {scan_out[7]}]

# resets
set_input_delay {*}$core_clock -max $other_port_budget [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
set_input_delay {*}$host_clock -max 571 [get_ports hst_rst_n]
set_input_delay {*}$host_clock -min 0 [get_ports hst_rst_n]

# rst_n reaches only the core's and the input ports' reset synchronizers.
# hst_rst_n reaches only the host port's reset synchronizer and the first flop of
# the core's two-flop synchronizer, which samples it as data on both edges. Bound
# the raw resets to one core period instead of timing recovery against an edge
# that the pins do not follow.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n hst_rst_n}] $clk_period
# no hold check on an asynchronous assertion
set_false_path -hold -from [get_ports {rst_n hst_rst_n}]

# record FIFO crossings
# The FIFO's Gray pointers cross through two-flop synchronizers, and its words are read
# only after the write pointer has crossed. Bound each direction to one core period so
# that at most one pointer bit is in flight.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hst_clk] $clk_period
# read pointer back to the core
set_max_delay -ignore_clock_latency -from [get_clocks hst_clk] -to [get_clocks clk] $clk_period
# no hold check between edges of unrelated clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks hst_clk]
# no hold check between edges of unrelated clocks
set_false_path -hold -from [get_clocks hst_clk] -to [get_clocks clk]
