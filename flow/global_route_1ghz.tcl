source [file dirname [info script]]/global_route_final.tcl

# ENDPOINTS ON GLOBAL ROUTES
# Every endpoint within 50 ps, so that the classes that set the margin are seen as well as those that fail.
source [file dirname [info script]]/endpoints.tcl
write_failing_endpoints $::env(REPORTS_DIR)/endpoints_5_1_grt.tsv 50
