# LIBRARIES AND DESIGN
set_thread_count $::env(THREADS)
set corner_libs [dict create slow $::env(SLOW_LIBS)]
if {[info exists ::env(FAST_LIBS)]} {
    dict set corner_libs fast $::env(FAST_LIBS)
}
foreach libs [dict values $corner_libs] {
    foreach lib $libs {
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
# From the clock tree on, stages time every mode at the slow and the fast corner, each pair a scene such
# as shift_fast. Earlier stages time the SDC alone at the slow corner. Behind the tree the SDC propagates
# the clocks and counts the port budgets from the registers' mean arrival.
set modes [list func $::env(SDC)]
if {[info exists ::env(MODES)]} {
    set modes $::env(MODES)
}
set scenes {}
if {[dict size $corner_libs] > 1 || [llength $modes] > 2} {
    foreach {mode sdc} $modes {
        set_mode $mode
    }
    foreach {mode sdc} $modes {
        dict for {corner libs} $corner_libs {
            define_scene ${mode}_$corner -mode $mode -liberty $libs
            lappend scenes ${mode}_$corner
        }
    }
}

proc read_constraints {} {
    if {![llength $::scenes]} {
        read_sdc $::env(SDC)
        if {[info exists ::clock_tree_built]} {
            set_propagated_clock [all_clocks]
        }
        return
    }
    foreach {mode sdc} $::modes {
        read_sdc -mode $mode $sdc
        if {[info exists ::clock_tree_built]} {
            set_mode $mode
            set_propagated_clock [all_clocks]
        }
    }
    set_mode [lindex $::modes 0]
}

if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built 1
}
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl

# CELLS THAT NO STEP MAY ADD
# The clock gates are the RTL's own, and the drive-2 reset flip-flop stays out as the platform has it.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_antennanp
    sg13g2_fill_* sg13g2_decap_* sg13g2_ebufn_* sg13g2_einvn_*}

# ROOM FOR THE KIT UPDATE
# The kit update bans the drive-1 buffer and inverter, and the ECO replaces each in place by its drive-2
# version, one site wider. A free site east of each lets the replacement keep its origin. A layout on the
# updated kit has neither cell and needs no such room.
set padded_masters {}
foreach name {sg13g2_inv_1 sg13g2_buf_1} {
    if {[[ord::get_db] findMaster $name] ne "NULL"} {
        lappend padded_masters $name
    }
}
if {[llength $padded_masters]} {
    set_placement_padding -masters $padded_masters -right 1
}

proc save_stage {name} {
    write_db $::env(RESULTS)/$name.odb
    if {[info exists ::env(WRITE_DEF)]} {
        write_def $::env(RESULTS)/$name.def
    }
}
