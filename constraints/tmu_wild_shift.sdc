# Sokoto-TMU wildcard and merge partition, scan shift mode (ps, fF)

# clock: shift at 100 MHz in every speed grade
source [file join [file dirname [info script]] grades.tcl]
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# shift
# Shift mode holds the scan enable and the test mode high: every flop loads from the
# chains and every clock gate is open.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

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
# The partition keeps its 20% share of the period at each pin in shift mode too, so
# 80% of the shift period lies outside.
source /opt/signoff/sdc.tcl
# The layout flow times each corner in a mode of its own and names it in
# port_corner, so that each mode counts from its own corner's mean.
if {[info exists ::port_corner]} {
  set core_clock [reference_at_corner clk $::port_corner]
} else {
  set core_clock [at_mean_arrival clk]
}
set outside [expr {0.80 * $shift_period}]
set_input_delay {*}$core_clock -max $outside [all_inputs -no_clocks]
set_output_delay {*}$core_clock -max $outside [all_outputs]

# outputs held as in functional mode, 2% of the core period, to 0.1 ps
set held [format %.1f [expr {0.02 * $clk_period}]]
set_input_delay {*}$core_clock -min $held [all_inputs -no_clocks]
set_output_delay {*}$core_clock -min [expr {-$held}] [all_outputs]
