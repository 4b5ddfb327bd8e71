# SLACK ON GLOBAL ROUTES
# Read before detailed routing, with the overflow in this stage's log and congestion reports: detailed routing should
# start only when there is no overflow and the slack at both corners is near zero.
set report $::env(REPORTS_DIR)/global_route.rpt
report_checks -path_delay max -scenes slow -group_path_count 1 -format end > $report
report_checks -path_delay min -scenes fast -group_path_count 1 -format end >> $report
report_checks -path_delay min -scenes slow -group_path_count 1 -format end >> $report
report_tns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
