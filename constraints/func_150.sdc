# Generated from constraints/func.sdc.in by scripts/func_sdc.py with clk_core at 6.6667 ns.
# Edit the body and run make func-sdc.
# CLOCKS
create_clock -name clk_core -period 6.6667 [get_ports clk_core]
create_clock -name clk_reg -period 25.0 [get_ports clk_reg]
set_clock_uncertainty -setup 0.22 [get_clocks clk_core]
set_clock_uncertainty -setup 0.75 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_reg}]

# TEST CONTROLS
# Functional mode: reset bypass and scan shift are off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# HIT PORTS
set hit_inputs [get_ports {hita_* hitb_*}]
set_input_delay {*}$core_edge -max 3.3 $hit_inputs
set_input_delay {*}$core_edge -min 0.0 $hit_inputs

# VERTEX PORT
set vertex_inputs [get_ports {vtx_valid vtx_last vtx_xid* vtx_lane* vtx_z* vtx_t*}]
set_input_delay {*}$core_edge -max 4.7 $vertex_inputs
set_input_delay {*}$core_edge -min 0.0 $vertex_inputs
set_output_delay {*}$core_edge -max 4.7 [get_ports vtx_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports vtx_ready]

# RESULT PORT
set_output_delay {*}$core_edge -max 2.9 [get_ports {res_valid res_data*}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {res_valid res_data*}]

# REGISTER PORT
set register_inputs [get_ports {reg_req reg_wr reg_addr* reg_wdata*}]
set_input_delay {*}$reg_edge -max 12.5 $register_inputs
set_input_delay {*}$reg_edge -min 0.0 $register_inputs
set_output_delay {*}$reg_edge -max 12.5 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg_edge -min 0.0 [get_ports {reg_ack reg_rdata*}]

# SCAN PORTS
# The chains shift only in shift mode; here the scan ports keep the result port's budget.
set_input_delay {*}$core_edge -max 2.9 [get_ports scan_in*]
set_input_delay {*}$core_edge -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_edge -max 2.9 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0.0 [get_ports scan_out*]

# CLOCK DOMAIN CROSSINGS
# The register port hands its request, address and data to the core through a synchronizer, and the
# core holds read data until its acknowledge has crossed back. Each crossing is bounded to one core
# period so that the held words settle well before the far side samples them.
set_max_delay -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core] 6.6667
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg] 6.6667
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# ASYNCHRONOUS RESETS
# Both resets are asynchronous inputs that reach only the reset synchronizers here. Their deassertion is
# bounded to one period of the faster clock, and removal is left to the synchronizers.
set_max_delay -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}] 6.6667
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
