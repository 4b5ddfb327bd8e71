# LAST ROUND
# Each incremental route after the repairs reroutes around its overflowed edges in a few passes only, and the
# hold buffers can leave an edge or two over its capacity. One more round without edits clears them before the
# detailed router starts. A round that ends with no overflow writes no new markers, so the stage's log, not the
# last congestion report, tells the result.
global_route -start_incremental
global_route -end_incremental

source [file dirname [info script]]/global_route_report.tcl
