# hand-made case for the hand-off timing check (ps, fF)
set_units -time ps -capacitance fF
create_clock -name clk -period 1066.7 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
set_input_delay 0 -clock clk [get_ports d]
set_output_delay 0 -clock clk [get_ports q]
