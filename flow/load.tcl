# LIBRARIES AND DESIGN
# Stages that repair hold time the fast corner beside the slow one.
set_thread_count $::env(THREADS)
if {[info exists ::env(FAST_LIBS)]} {
    define_corners slow fast
    foreach lib $::env(SLOW_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIBS) {
        read_liberty -corner fast $lib
    }
} else {
    foreach lib $::env(SLOW_LIBS) {
        read_liberty $lib
    }
}

if {[info exists ::env(IN_DB)]} {
    read_db $::env(IN_DB)
} else {
    foreach lef $::env(LEFS) {
        read_lef $lef
    }
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
}

# CONSTRAINTS AND WIRES
# Behind the clock tree the SDC propagates the clocks and counts the port budgets from the registers' mean
# arrival.
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# CELLS THAT NO STEP MAY ADD
# The clock gates are the RTL's own, and the drive-2 reset flip-flop stays out as the platform has it.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_antennanp
    sg13g2_fill_* sg13g2_decap_* sg13g2_ebufn_* sg13g2_einvn_*}

proc save_stage {name} {
    write_db $::env(RESULTS)/$name.odb
    if {[info exists ::env(WRITE_DEF)]} {
        write_def $::env(RESULTS)/$name.def
    }
}
