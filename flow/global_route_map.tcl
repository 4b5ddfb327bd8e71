source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

# FIRST PASS
# The same global route as the routing stage's first pass, with its settings, writing the overflowed edges and the
# routes through them for the congestion map.
source $::env(FASTROUTE_TCL)
pin_access
file delete -force $::env(MAP_DIR)/congestion.rpt
global_route -congestion_report_file $::env(MAP_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion
write_global_route_segments $::env(MAP_DIR)/segments.txt

# The router writes no report when no edge overflows, and the map reads an empty one as none.
if {![file exists $::env(MAP_DIR)/congestion.rpt]} {
  close [open $::env(MAP_DIR)/congestion.rpt w]
}
