source /opt/signoff/sdc.tcl

# engine clock
create_clock -name clk -period 7.5 [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# data transition limit, a sixth of the period, well inside the kit's Liberty limit of 2.507 ns, so
# that slow edges keep a margin for crosstalk
set_max_transition 1.25 [current_design]

# functional mode
# scan shift is off, so every flop takes its functional input and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]
# test mode is off in functional operation
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# port budgets
# the four slices stand in two columns around the 370 um spine, with every slice pin on the edge
# that faces it, and the command and gather registers sit in the spine. the farthest pin is then
# about 1,080 um of wire away (900 um along the stack from the spine's middle and 180 um across),
# which takes about 1.6 ns at the slow corner with its repeaters and the fan-out to four slices.
# with 0.5 ns of clock-to-output, the 4.5 ns input budget leaves 2.4 ns to the top and 2.8 ns to
# the slice, whose input registers sit at the pins. the 4.0 ns output budget gives the slice 3.3 ns
# from its result register and the top 2.4 ns beyond the wire for its setup. res_valid is the
# exception: the top joins the four slices' valids from both columns into the enable of the gather
# clock gate, whose clock comes about 1.1 ns ahead of the leaves, and flat timing of the routed
# design showed that path taking up to 5.6 ns. res_valid leaves the staging buffer's valid register
# within 1 ns, so it gets 6.0 ns outside and 1.3 ns inside.
# every port is driven from a register on the other side, so the minimum delays are zero.
set outside [at_mean_arrival clk]

# command port
set_input_delay {*}$outside -max 4.5 [get_ports {cmd_* res_ready}]
set_input_delay {*}$outside -min 0.0 [get_ports {cmd_* res_ready}]

# result port
set_output_delay {*}$outside -max 4.0 [get_ports {res_data* res_err}]
set_output_delay {*}$outside -min 0.0 [get_ports {res_data* res_err}]
set_output_delay {*}$outside -max 6.0 [get_ports res_valid]
set_output_delay {*}$outside -min 0.0 [get_ports res_valid]

# reset
# rst_n comes from the top's reset synchronizer, so its release is timed like a command input
set_input_delay {*}$outside -max 4.5 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# scan ports
# the flow's copy of this file keeps scan_en and test_mode free, where they need a budget. the
# chains run to and from the top's test ports on the north edge over up to 1.5 mm of wire, and
# flat timing (runs R07) found the inputs 5.0 ns after the clock at the slice pins and the outputs
# needing 4.0 ns outside. the chain ends are scan pins of single flops, so the top keeps 5.5 ns
# of the inputs and 5.0 ns of the outputs
set_input_delay {*}$outside -max 4.5 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 5.5 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 5.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
