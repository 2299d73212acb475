# The freeze rule's areas, shared by the utilization check and the outline's derivation.
# The outline is sized from the synthesized netlist with each flip-flop counted as its scan twin, which
# the floorplan swaps in, and the macros. Taps, buffers and the clock tree come later and are left out.
proc cell_areas {block} {
    set db [ord::get_db]
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set macros [expr {$macros + [$master getWidth] * double([$master getHeight])}]
            continue
        }
        set twin [$db findMaster "sg13g2_s[string range [$master getName] 7 end]"]
        if {[string match sg13g2_df* [$master getName]] && $twin ne "NULL"} {
            set master $twin
        }
        set cells [expr {$cells + [$master getWidth] * double([$master getHeight])}]
    }
    set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
    list [expr {$cells / $dbu2}] [expr {$macros / $dbu2}]
}
proc core_area {block} {
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    expr {[$core dx] / double($dbu) * [$core dy] / double($dbu)}
}
