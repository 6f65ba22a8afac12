source /opt/signoff/sdc.tcl

# engine clock at the shift rate
create_clock -name clk -period 40 [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the functional mode's data transition limit holds for the same edges in shift
set_max_transition 1.25 [current_design]

# shift mode
# scan_en selects the chain input of every flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# test_mode is held high for as long as the tester runs
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# port budgets
# the top's scan ports have 10 ns each at its north edge, and a chain runs from there over at most
# 2,000 um of wire to a slice pin, about 3 ns at the slow corner. 15 ns on each side still leaves
# the slice 10 ns of the 40 ns shift cycle.
set outside [at_mean_arrival clk]

# scan chains
set_input_delay {*}$outside -max 15.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 15.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# functional ports keep their functional budgets
set_input_delay {*}$outside -max 4.5 [get_ports {cmd_* res_ready rst_n}]
set_input_delay {*}$outside -min 0.0 [get_ports {cmd_* res_ready rst_n}]
set_output_delay {*}$outside -max 4.0 [get_ports {res_data* res_err}]
set_output_delay {*}$outside -min 0.0 [get_ports {res_data* res_err}]
set_output_delay {*}$outside -max 6.0 [get_ports res_valid]
set_output_delay {*}$outside -min 0.0 [get_ports res_valid]
