# TEST CONTROLS
# Read after the shift mode's constraints. scan_en is freed so that its switch between shift and capture
# is timed, and test_mode keeps its case analysis because the tester holds it high through a whole test.
unset_case_analysis [get_ports scan_en]

# SCAN ENABLE
# The tester drives scan_en against clk_core alone, as it drives scan_in[0] into the clk_reg flip-flops
# at the head of chain 0. Both clock ports carry the one tester clock in shift, so the clk_reg
# flip-flops are timed across from clk_core.
set core_edge [at_mean_arrival clk_core]
set_input_delay {*}$core_edge -max 10.0 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0.0 [get_ports scan_en]
