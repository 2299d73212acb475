source [file dirname [info script]]/load.tcl

# SCAN FLIP-FLOPS
# Each reset flip-flop becomes its scan twin of the same drive, with the enable on scan_en. The scan data
# pins stay open until the chains are stitched by location. This runs before the grid, because the
# platform's own scan replacement fails once the grid is built.
set twins {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no net scan_en"
}

set swapped 0
set plain 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $twins $name]} {
        if {[string match sg13g2_df* $name]} {
            incr plain
        }
        continue
    }
    # The twin has two more pins, so it replaces the flip-flop under the same name and in the same region.
    set twin [$db findMaster [dict get $twins $name]]
    set register [$inst getName]
    set region [$inst getRegion]
    $inst rename $register.plain
    set scan [odb::dbInst_create $block $twin $register]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$scan findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$scan findITerm SCE] connect $scan_enable
    if {$region ne "NULL"} {
        $region addInst $scan
    }
    odb::dbInst_destroy $inst
    incr swapped
}
puts "scan flip-flops: $swapped"
if {$plain} {
    error "$plain flip-flops have no scan twin"
}

save_stage 2_scan_swap
