# CLOCKS
# In scan shift both clock ports carry the tester's 25 MHz clock, in phase, so paths between them are
# timed as synchronous.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]
set_clock_uncertainty -setup 0.22 [get_clocks clk_core]
set_clock_uncertainty -setup 0.75 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_reg}]

# TEST CONTROLS
# Shift mode: every flip-flop takes its scan input, clock gates are open and the reset pins follow the
# reset ports past their synchronizers.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set reg_edge [at_mean_arrival clk_reg]

# TESTER BUDGETS
# The tester drives and strobes every port a quarter period from the clock edge.
set core_inputs [get_ports {hita_* hitb_* vtx_valid vtx_last vtx_xid* vtx_lane* vtx_z* vtx_t* scan_in*}]
set_input_delay {*}$core_edge -max 10.0 $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set core_outputs [get_ports {vtx_ready res_valid res_data* scan_out*}]
set_output_delay {*}$core_edge -max 10.0 $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

set register_inputs [get_ports {reg_req reg_wr reg_addr* reg_wdata*}]
set_input_delay {*}$reg_edge -max 10.0 $register_inputs
set_input_delay {*}$reg_edge -min 0.0 $register_inputs
set_output_delay {*}$reg_edge -max 10.0 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg_edge -min 0.0 [get_ports {reg_ack reg_rdata*}]

# ASYNCHRONOUS RESETS
# The tester holds both resets inactive while it shifts. Here they reach every flip-flop's reset pin, so
# their deassertion is bounded to one shift period, and removal is not checked.
set_max_delay -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}] 40.0
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
