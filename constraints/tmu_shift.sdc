# Sokoto-TMU top level, scan shift mode (ps, fF)

# clocks: shift at 100 MHz in every speed grade
source [file join [file dirname [info script]] grades.tcl]
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name hst_clk -period $shift_period [get_ports hst_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# shift
# Shift mode holds the scan enable and the test mode high: every flop loads from its
# chain, every clock gate is open and the reset synchronizers are held released.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port budgets, 40% of the shift period outside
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
set outside [expr {0.40 * $shift_period}]

# core clock ports, chains 0 to 6
set core_in [get_ports {rst_n lkp_valid lkp_data[*] pst_valid pst_data[*] res_ready scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_out [get_ports {lkp_ready pst_ready res_valid res_data[*] sts_ecc_corr[*] sts_ecc_fatal scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max $outside $core_in
set_input_delay {*}$core_clock -min 0 $core_in
set_output_delay {*}$core_clock -max $outside $core_out
set_output_delay {*}$core_clock -min 0 $core_out

# host clock ports, chain 7
set host_in [get_ports {hst_rst_n hst_rec_ready scan_in[7]}]
set host_out [get_ports {hst_rec_valid hst_rec_data[*] scan_out[7]}]
set_input_delay {*}$host_clock -max $outside $host_in
set_input_delay {*}$host_clock -min 0 $host_in
set_output_delay {*}$host_clock -max $outside $host_out
set_output_delay {*}$host_clock -min 0 $host_out

# resets
# The resets still assert asynchronously in shift mode, although the synchronizers
# hold their outputs released. Bound the raw resets to one shift period.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n hst_rst_n}] $shift_period
# no hold check on an asynchronous assertion
set_false_path -hold -from [get_ports {rst_n hst_rst_n}]

# record FIFO crossings
# Each clock domain has chains of its own, so no shift path crosses. The record FIFO's
# functional crossings keep the bound of functional mode, one core period.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hst_clk] $clk_period
# read pointer back to the core
set_max_delay -ignore_clock_latency -from [get_clocks hst_clk] -to [get_clocks clk] $clk_period
# no hold check between edges of unrelated clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks hst_clk]
# no hold check between edges of unrelated clocks
set_false_path -hold -from [get_clocks hst_clk] -to [get_clocks clk]
