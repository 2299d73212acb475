source [file dirname [info script]]/load.tcl

# SHIFT MODE AFTER PLACEMENT
# The placed design under the shift constraints, at the slow corner with ideal clocks.
estimate_parasitics -placement
set reports $::env(REPORTS)
report_worst_slack -max > $reports/place_shift_slack.rpt
report_tns >> $reports/place_shift_slack.rpt
report_worst_slack -min >> $reports/place_shift_slack.rpt
report_checks -path_delay max -group_path_count 3 -format end > $reports/place_shift_endpoints.rpt
report_checks -path_delay min -group_path_count 3 -format end >> $reports/place_shift_endpoints.rpt
