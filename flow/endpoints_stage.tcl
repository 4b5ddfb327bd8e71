source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(ENDPOINTS_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(LAYER_PARASITICS_FILE)

# The port budgets count from the tree's mean arrival once there is a tree.
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
unset -nocomplain ::env(FLOW_SCAN_ENABLE_FREE)
read_sdc $::env(PROJECT_DIR)/constraints/dtlb_func.sdc
if {$stage ne "3_place"} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

source [file dirname [info script]]/endpoints.tcl
write_failing_endpoints $::env(REPORTS_DIR)/endpoints_$stage.tsv $::env(ENDPOINTS_SLACK)
report_tns
report_worst_slack -max
