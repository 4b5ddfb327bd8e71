source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(PATHS_STAGE).odb
source $::env(LAYER_PARASITICS_FILE)
unset -nocomplain ::env(FLOW_SCAN_ENABLE_FREE)
read_sdc $::env(PROJECT_DIR)/constraints/dtlb_func.sdc
estimate_parasitics -placement

# WORST ENDPOINTS
set report $::env(REPORTS_DIR)/paths_$::env(PATHS_STAGE).rpt
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -format end > $report
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 >> $report
report_tns >> $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
