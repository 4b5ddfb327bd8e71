set mode $::env(VIEW_MODE)
set views $::env(VIEWS_DIR)
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# The 1 GHz revision's views come from the database after its leakage recovery.
if {[info exists ::env(VIEWS_DB)]} {
  read_db $::env(VIEWS_DB)
} else {
  read_db $::env(RESULTS_DIR)/6_final.odb
}
source $::env(LAYER_PARASITICS_FILE)

# The port budgets count from the registers' mean clock arrival, so the constraints are read on the slow corner's
# extracted parasitics, as the sign-off reads them.
read_spef $views/dtlb_slow.spef
unset -nocomplain ::env(FLOW_SCAN_ENABLE_FREE)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/dtlb_$mode.sdc
write_sdc -no_timestamp $views/dtlb_$mode.sdc
