source /opt/signoff/sdc.tcl

# both clocks at the shift rate
create_clock -name clk -period 40 [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
create_clock -name hclk -period 40 [get_ports hclk]
set_clock_uncertainty -setup 0.3 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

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
# test_mode is held high for as long as the tester runs, so rst_n reaches the engine registers directly
set_case_analysis 1 [get_ports test_mode]
# the tester holds rst_n high while it shifts, since a reset would clear the chains. with test_mode
# high it reaches every engine register of the top and the slices directly, so it is a constant here
set_case_analysis 1 [get_ports rst_n]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [get_ports {s_axis_tready desc_ready m_axis_tvalid m_axis_tdata* m_axis_tlast m_axis_tid* m_axis_tdest sts_valid sts_data* scan_out*}]
set_load 0.040 [get_ports {hrdata* hreadyout hresp irq}]

set engine [at_mean_arrival clk]
set bus [at_mean_arrival hclk]

# scan chains
# the top's hclk chain follows its eleven engine chains (TOP_CLK_CHAINS), and every other chain
# of the top and the slices shifts on clk
set hclk_chain 11
set engine_scan_in {}
set engine_scan_out {}
for {set chain 0} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
  if {$chain != $hclk_chain} {
    lappend engine_scan_in "scan_in\[$chain\]"
    lappend engine_scan_out "scan_out\[$chain\]"
  }
}
set_input_delay {*}$engine -max 10.0 [get_ports $engine_scan_in]
set_input_delay {*}$engine -min 0.0 [get_ports $engine_scan_in]
set_output_delay {*}$engine -max 10.0 [get_ports $engine_scan_out]
set_output_delay {*}$engine -min 0.0 [get_ports $engine_scan_out]
set_input_delay {*}$bus -max 10.0 [get_ports scan_in\[$hclk_chain\]]
set_input_delay {*}$bus -min 0.0 [get_ports scan_in\[$hclk_chain\]]
set_output_delay {*}$bus -max 10.0 [get_ports scan_out\[$hclk_chain\]]
set_output_delay {*}$bus -min 0.0 [get_ports scan_out\[$hclk_chain\]]

# functional ports keep their functional budgets
set_input_delay {*}$engine -max 3.4 [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tlast s_axis_tid* desc_valid desc_data* desc_id* m_axis_tready sts_ready}]
set_input_delay {*}$engine -min 0.0 [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tlast s_axis_tid* desc_valid desc_data* desc_id* m_axis_tready sts_ready}]
set_output_delay {*}$engine -max 3.0 [get_ports {s_axis_tready desc_ready m_axis_tvalid m_axis_tdata* m_axis_tlast m_axis_tid* m_axis_tdest sts_valid sts_data*}]
set_output_delay {*}$engine -min 0.0 [get_ports {s_axis_tready desc_ready m_axis_tvalid m_axis_tdata* m_axis_tlast m_axis_tid* m_axis_tdest sts_valid sts_data*}]
set_input_delay {*}$bus -max 5.5 [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set_input_delay {*}$bus -min 0.0 [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set_output_delay {*}$bus -max 5.5 [get_ports {hrdata* hreadyout hresp irq}]
set_output_delay {*}$bus -min 0.0 [get_ports {hrdata* hreadyout hresp irq}]

# engine reset
# the delay only gives rst_n a clock to count from
set_input_delay {*}$engine 0.0 [get_ports rst_n]

# clock domain crossings
# clk and hclk are asynchronous and no chain mixes them. every functional crossing passes a
# synchronizer or a held handshake.
# engine to bus paths are bounded to one engine cycle
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# bus to engine paths are bounded to one engine cycle
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# no hold applies between the asynchronous clocks, engine to bus
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# no hold applies between the asynchronous clocks, bus to engine
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
