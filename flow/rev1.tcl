source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/routing_layers.tcl

set reports $::env(REPORTS)
set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $reports

# START
# Every instance's master, place and orientation, fill and decap included, to show that none changes
set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# CLOCK AND RESET
# Both flip-flops sit in group 60, beside the only ungated clk_core leaf between the peak unit and the
# register block with room for two more sinks. It feeds only the settings clock gate, so it arrives early.
set clock_net [$block findNet clknet_leaf_1_clk_core]
set reset_net [$block findNet net5404]

# The driver chain of a net, through buffers and inverters, to the first other cell or a port
proc root_of {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return "port [[lindex [$net getBTerms] 0] getName]"
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return "no driver"
        }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} {
            return "[[$inst getMaster] getName] [$inst getName]"
        }
        set net [[$inst findITerm A] getNet]
    }
    error "no root within 40 stages of [$net getName]"
}

if {[root_of $clock_net] ne "port clk_core"} {
    error "[$clock_net getName] is not an ungated clk_core net: its root is [root_of $clock_net]"
}
set reference_reset [[[$block findInst {u_peaklist.sorted_last$_DFF_PN0_}] findITerm RESET_B] getNet]
if {[root_of $reset_net] ne [root_of $reference_reset]} {
    error "[$reset_net getName] is not on the synchronized core reset: [root_of $reset_net]"
}

# The core-side access strobe, inverted: the gate that combines the synchronized request with the
# acknowledge
set access_gate [$block findInst u_regs._1820_]
if {[[$access_gate getMaster] getName] ne "sg13g2_nand2b_1"
        || [[[$access_gate findITerm A_N] getNet] getName] ne "u_regs.core_ack"
        || [[[$access_gate findITerm B] getNet] getName] ne "u_regs.u_request_sync.second_stage"} {
    error "u_regs._1820_ is not the access gate"
}
set access_n [[$access_gate findITerm Y] getNet]

# HOLD
# In shift mode the register clock's tree arrives about 0.55 ns before the core clock's, so address bits
# 0 and 1 are taken from the hold buffers that the repair put on them, bit 1 after the second, and the
# flag reaches the read multiplexer through a spare buffer.
proc delayed_copy {buffers net_name} {
    set net [[ord::get_db_block] findNet $net_name]
    foreach buffer $buffers {
        set inst [[ord::get_db_block] findInst $buffer]
        if {[[$inst findITerm A] getNet] ne $net} {
            error "$buffer does not follow $net_name"
        }
        set net [[$inst findITerm X] getNet]
    }
    return $net
}
set address_0_delayed [delayed_copy hold14290 {u_regs.hold_addr[0]}]
set address_1_delayed [delayed_copy {hold13051 hold13755} {u_regs.hold_addr[1]}]

# The lowest rank's height bits at the hand-over register's outputs, and the read data register's inputs
# of bits 3 and 0 before the change
proc pin_net {inst pin} {
    set found [[ord::get_db_block] findInst $inst]
    if {$found eq "NULL"} {
        error "no instance $inst"
    }
    return [[[$found findITerm $pin] getNet] getName]
}
set height {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend height [pin_net "u_peaklist.list_peaks\[[expr {220 + $bit}]\]\$_DFFE_PN0P_" Q]
}
set read_bit3 [pin_net {u_regs.core_rdata[3]$_DFFE_PP_} D]
set read_bit0 [pin_net {u_regs.core_rdata[0]$_DFFE_PP_} D]

# CONNECTIONS
# Spare pin, then the net it joins. A net that the layout lacks is made new. Pins not named keep their
# tie. Group 47 buffers the strobe near its register, groups 65 and 50 sit over the lowest rank's
# height bits, group 60 holds the two flip-flops, and groups 00, 75, 35 and 24 decode the register
# access beside the register block.
set connections [list \
    spare_47_buf A u_peaklist.sorted_last \
    spare_47_buf X rev1_sorted_last \
    \
    spare_60_flop0 D rev1_sorted_last \
    spare_60_flop0 CLK [$clock_net getName] \
    spare_60_flop0 RESET_B [$reset_net getName] \
    spare_60_flop0 Q rev1_list_loaded \
    \
    spare_65_nor2 A [lindex $height 0] \
    spare_65_nor2 B [lindex $height 1] \
    spare_65_nor2 Y rev1_height_zero_01 \
    spare_65_oai21 A1 [lindex $height 2] \
    spare_65_oai21 A2 [lindex $height 3] \
    spare_65_oai21 B1 spare_65_high \
    spare_65_oai21 Y rev1_height_zero_23 \
    spare_65_nand2 A rev1_height_zero_01 \
    spare_65_nand2 B rev1_height_zero_23 \
    spare_65_nand2 Y rev1_height_any_03 \
    spare_50_nor2 A [lindex $height 4] \
    spare_50_nor2 B [lindex $height 5] \
    spare_50_nor2 Y rev1_height_zero_45 \
    spare_50_aoi21 A1 [lindex $height 6] \
    spare_50_aoi21 A2 spare_50_high \
    spare_50_aoi21 B1 [lindex $height 7] \
    spare_50_aoi21 Y rev1_height_zero_67 \
    spare_50_nand2 A rev1_height_zero_45 \
    spare_50_nand2 B rev1_height_zero_67 \
    spare_50_nand2 Y rev1_height_any_47 \
    spare_50_mux2 S rev1_height_any_47 \
    spare_50_mux2 A0 rev1_height_any_03 \
    spare_50_mux2 A1 spare_50_high \
    spare_50_mux2 X rev1_height_any \
    spare_65_mux2 S rev1_list_loaded \
    spare_65_mux2 A1 rev1_height_any \
    spare_65_mux2 X rev1_list_full_set \
    \
    spare_00_nor2 A u_regs.hold_addr\[5\] \
    spare_00_nor2 B u_regs.hold_addr\[4\] \
    spare_00_nor2 Y rev1_address_zero_54 \
    spare_00_aoi21 A1 u_regs.hold_addr\[3\] \
    spare_00_aoi21 A2 spare_00_high \
    spare_00_aoi21 B1 u_regs.hold_addr\[2\] \
    spare_00_aoi21 Y rev1_address_zero_32 \
    spare_75_nand2 A rev1_address_zero_54 \
    spare_75_nand2 B rev1_address_zero_32 \
    spare_75_nand2 Y rev1_address_high \
    spare_75_nor2 A [$access_n getName] \
    spare_75_nor2 B rev1_address_high \
    spare_75_nor2 Y rev1_access_low \
    spare_35_nand2 A rev1_access_low \
    spare_35_nand2 B [$address_0_delayed getName] \
    spare_35_nand2 Y rev1_access_odd_n \
    spare_75_oai21 A1 rev1_access_odd_n \
    spare_75_oai21 A2 [$address_1_delayed getName] \
    spare_75_oai21 B1 spare_75_high \
    spare_75_oai21 Y rev1_status_access \
    spare_24_mux2 S rev1_access_odd_n \
    spare_24_mux2 A0 [$address_1_delayed getName] \
    spare_24_mux2 X rev1_revision_access \
    \
    spare_00_mux2 S rev1_status_access \
    spare_00_mux2 A0 $read_bit3 \
    spare_00_buf A rev1_list_full \
    spare_00_buf X rev1_list_full_read \
    spare_00_mux2 A1 rev1_list_full_read \
    spare_00_mux2 X rev1_read_bit3 \
    spare_75_mux2 S rev1_revision_access \
    spare_75_mux2 A0 $read_bit0 \
    spare_75_mux2 A1 spare_75_high \
    spare_75_mux2 X rev1_read_bit0 \
    \
    spare_00_nand2 A u_regs.hold_wr \
    spare_00_nand2 B u_regs.hold_wdata\[3\] \
    spare_00_nand2 Y rev1_write_bit3_n \
    spare_35_mux2 S rev1_status_access \
    spare_35_mux2 A0 spare_35_high \
    spare_35_mux2 A1 rev1_write_bit3_n \
    spare_35_mux2 X rev1_list_full_clear_n \
    spare_60_aoi21 A1 rev1_list_full \
    spare_60_aoi21 A2 rev1_list_full_clear_n \
    spare_60_aoi21 B1 rev1_list_full_set \
    spare_60_aoi21 Y rev1_list_full_next_n \
    spare_60_inv A rev1_list_full_next_n \
    spare_60_inv Y rev1_list_full_next \
    spare_60_flop1 D rev1_list_full_next \
    spare_60_flop1 CLK [$clock_net getName] \
    spare_60_flop1 RESET_B [$reset_net getName] \
    spare_60_flop1 Q rev1_list_full]

# The read data register takes bits 3 and 0 through the new multiplexers.
set moved_pins {
    {u_regs.core_rdata[3]$_DFFE_PP_} D rev1_read_bit3
    {u_regs.core_rdata[0]$_DFFE_PP_} D rev1_read_bit0
}

# THE CHANGE
# Only the spare cells that the change uses, and the tie cells and tie nets that it rewires, lose their
# do-not-touch mark. Every net whose pins change loses its wires.
set used {}
set cleared {}
set touched {}
proc net_named {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        if {![string match rev1_* $name]} {
            error "net $name is not in the layout"
        }
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $net setSigType SIGNAL
    }
    return $net
}
proc clear_mark {object kind} {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend ::cleared [list $kind [$object getName]]
    }
}
proc rewire {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] $old
        if {[string match spare_* [$old getName]]} {
            clear_mark $old net
            foreach tie [$old getITerms] {
                if {[$tie isOutputSignal]} {
                    clear_mark [$tie getInst] cell
                }
            }
        }
        $iterm disconnect
    }
    if {[string match spare_* [$net getName]]} {
        clear_mark $net net
    }
    $iterm connect $net
    dict set ::touched [$net getName] $net
}

global_route -start_incremental

foreach {name pin net_name} $connections {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match spare_* $name]} {
        error "$name is not a spare cell of the layout"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "$name has no pin $pin"
    }
    clear_mark $inst cell
    rewire $iterm [net_named $net_name]
    dict lappend used $name "$pin=$net_name"
}
foreach {name pin net_name} $moved_pins {
    set iterm [[$block findInst $name] findITerm $pin]
    rewire $iterm [net_named $net_name]
}

# Fanout limit on the joined clock and reset nets
foreach net [list $clock_net $reset_net] {
    set loads [llength [lsearch -all -not [lmap iterm [$net getITerms] {$iterm isOutputSignal}] 1]]
    if {$loads > 8} {
        error "[$net getName] now has $loads loads"
    }
}

dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

# USED SPARES
# Written for the floorplan check and the spare table: each used spare with every pin's net, then every
# cleared mark.
set file [open $reports/spares_used.csv w]
puts $file "instance,master,pins"
dict for {name pins} $used {
    set inst [$block findInst $name]
    set all {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            set net [$iterm getNet]
            lappend all "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "" : [$net getName]}]"
        }
    }
    puts $file "$name,[[$inst getMaster] getName],[join [lsort $all] { }]"
}
close $file
set file [open $reports/marks_cleared.csv w]
puts $file "kind,name"
foreach entry [lsort -unique $cleared] {
    puts $file [join $entry ,]
}
close $file
puts "spares used: [dict size $used], marks cleared: [llength [lsort -unique $cleared]], nets to route again:\
    [dict size $touched]"

# DETAILED ROUTE OF THE CHANGED NETS
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
detailed_route -output_drc $reports/rev1_route_drc.rpt -verbose 1

# NETS OPEN TO EXTRACTION
# As in the route stage: the DEF is read back as sign-off reads it, and a net that extraction finds
# open is routed again from one layer higher.
proc open_nets {round} {
    set def $::env(RESULTS)/10_route.def
    set list $::env(REPORTS)/route_open_nets.txt
    write_def $def
    file delete $list
    catch {exec env DEF=$def OPEN_NETS=$list {*}$::env(OPEN_NETS_CHECK) > $::env(REPORTS)/route_open_nets_$round.log 2>@1}
    if {![file exists $list]} {
        error "the check for open nets did not finish, see $::env(REPORTS)/route_open_nets_$round.log"
    }
    set file [open $list]
    set names [split [string trim [read $file]] \n]
    close $file
    return $names
}

set tech [ord::get_db_tech]
set bottom [lindex [split $::env(SIGNAL_LAYERS) -] 0]
set level [[$tech findLayer $bottom] getRoutingLevel]
set rounds 3
for {set round 1} {1} {incr round} {
    set names [open_nets $round]
    puts "round $round: [llength $names] nets open to extraction [lrange $names 0 9]"
    if {![llength $names]} break
    if {$round == $rounds} {
        error "[llength $names] nets still open to extraction after $rounds rounds: [lrange $names 0 9]"
    }
    foreach name $names {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set lowest [[$tech findRoutingLayer [expr {$level + $round}]] getName]
    detailed_route -output_drc $reports/rev1_route_drc.rpt -verbose 1 -bottom_routing_layer $lowest
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
}
set antennas [check_antennas -report_file $reports/rev1_antennas.rpt]

# CELLS UNCHANGED
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
        puts "added: $name"
        incr changed
        continue
    }
    if {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne [dict get $start $name]} {
        puts "changed: $name"
        incr changed
    }
}
if {$changed || [llength [$block getInsts]] != [dict size $start]} {
    error "$changed cells added or changed, [llength [$block getInsts]] cells against [dict size $start]"
}

save_stage 10_route

# FINAL VIEWS
set final $::env(FINAL)
file mkdir $final
write_def $final/$::env(TOP).def
write_verilog $final/$::env(TOP).v
write_sdc $final/$::env(TOP).sdc

# NEW PATHS
# Every path through a new net, at each scene, from the router's own extraction
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final/$::env(TOP).spef
read_spef $final/$::env(TOP).spef
set new_pins [get_pins -of_objects [get_nets rev1_*]]
set file [open $reports/rev1_paths.rpt w]
foreach scene $::scenes {
    foreach side {max min} {
        foreach path [find_timing_paths -path_delay $side -scenes $scene -through $new_pins -group_path_count 12 \
                -endpoint_path_count 1] {
            puts $file [format "%-11s %-4s %8.3f  %s -> %s" $scene $side [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
}
close $file
report_checks -path_delay max -scenes func_slow -through $new_pins -group_path_count 5 \
    -fields {slew capacitance fanout} -digits 3 > $reports/rev1_setup_paths.rpt
report_checks -path_delay min -through $new_pins -group_path_count 5 -fields {slew capacitance fanout} \
    -digits 3 > $reports/rev1_hold_paths.rpt
# The strobe's own net, which the change extends, against the start
report_checks -path_delay max -scenes func_slow -through [get_nets u_peaklist.sorted_last] -digits 3 \
    > $reports/rev1_strobe_paths.rpt
report_stage rev1
puts "antennas $antennas"
