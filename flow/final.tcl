source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/reports.tcl

set reports $::env(REPORTS)
set final $::env(FINAL)
file mkdir $final

# FILL
# Plain fill cells only. The decap went in before detailed routing, so that the router kept clear of it.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# FINAL VIEWS
# Written before extraction, which drops the router's patches from the database in memory.
save_stage 11_fill
write_def $final/$::env(TOP).def
write_verilog $final/$::env(TOP).v
write_sdc $final/$::env(TOP).sdc

# EXTRACTED TIMING
# One extraction with the kit's nominal rules, read in every scene.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final/$::env(TOP).spef
read_spef $final/$::env(TOP).spef
report_parasitic_annotation > $reports/final_parasitics.rpt
report_stage final
