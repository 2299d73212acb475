# Run as: gatesyn tools/synth.tcl; the make include sets the environment.
set out $::env(SYNTH_DIR)
file mkdir $out

set_thread_count $::env(THREADS)
read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_SLOW_LIB)
# Wires from the technology LEF, in place of the library's wire load model
read_lef -tech $::env(TECH_LEF)

# CELLS
# Kept out of mapping: plain clock gates, the bus keeper, the drive-2 reset flip-flop that the layout bars
# too, scan flip-flops (the layout swaps them in), delay cells and the cells without logic.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate* sg13g2_antennanp
    sg13g2_fill_* sg13g2_decap_* sg13g2_ebufn_* sg13g2_einvn_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# REGISTERS
# Every register of the RTL keeps its own flip-flop, storing the RTL value, so that the RTL check pairs them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# HIERARCHY
# Units stay apart so that each cell carries its unit's path for placement regions and area reports.
set_keep_hierarchy {pur_ingress pur_pairgen pur_binner pur_router pur_bank pur_peakfind pur_peaklist
    pur_matcher pur_resout pur_regs}

read_rtl -top $::env(TOP) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock gates are instantiated in the RTL; an always-enabled one would otherwise be removed.
set clock_gates [get_cells -hierarchical * -filter {ref_name == sg13g2_slgcp_1}]
puts "clock gates kept: [llength $clock_gates]"
set_dont_touch $clock_gates

synthesize -stages $out/stages
report_results > $out/results.rpt
report_estimate > $out/estimate.rpt
report_cell_usage > $out/cells.rpt
write_netlist -flat -paths $out/$::env(TOP).v
