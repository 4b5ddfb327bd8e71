source [file dirname [info script]]/global_route_final.tcl

# LAST ROUNDS
# At 1 GHz the repairs add more buffers in the band north of the main TLB, and one round left ten edges over their
# adjusted capacity, each with free tracks. Three more rounds without edits give the router room to move them.
for {set round 0} {$round < 3} {incr round} {
  global_route -start_incremental
  global_route -end_incremental
}

# FAILING ENDPOINTS ON GLOBAL ROUTES
source [file dirname [info script]]/endpoints.tcl
write_failing_endpoints $::env(REPORTS_DIR)/endpoints_5_1_grt.tsv
