# Sokoto-TMU wildcard and merge partition, functional mode (ps, fF)

# clock, by speed grade
source [file join [file dirname [info script]] grades.tcl]
create_clock -name clk -period $clk_period [get_ports clk]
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

# SRAMs, typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x28]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x28]

# partition ports
# Every port is registered inside the partition and every top net runs flop to flop.
# Each partition may spend 20% of the period between its register and its pin, so
# 80% lies outside: the other end's 20% and 60% for the top's wire and buffers.
source /opt/signoff/sdc.tcl
# The layout flow times each corner in a mode of its own and names it in
# port_corner, so that each mode counts from its own corner's mean.
if {[info exists ::port_corner]} {
  set core_clock [reference_at_corner clk $::port_corner]
} else {
  set core_clock [at_mean_arrival clk]
}
set outside [expr {0.80 * $clk_period}]
set_input_delay {*}$core_clock -max $outside [all_inputs -no_clocks]
set_output_delay {*}$core_clock -max $outside [all_outputs]

# A top net's data changes no earlier than a register's clock to output after
# the edge. Each partition holds its outputs for 2% of the period past its mean
# clock arrival, and its inputs count on that much.
set held [expr {0.02 * $clk_period}]
set_input_delay {*}$core_clock -min $held [all_inputs -no_clocks]
set_output_delay {*}$core_clock -min [expr {-$held}] [all_outputs]
