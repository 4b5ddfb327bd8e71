# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Cell rails on M1 and M2 reach the M9 straps through via stacks at every crossing. M8 straps run between two rails,
# centered in the gap, because a wider strap over the rails blocks the other supply's stacks and leaves those rails
# unjoined. 0.144 um is the widest strap that keeps the LEF's 0.04 um spacing to the stacks' M8 landings.
set rail_pitch 0.27
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch [expr {2 * $rail_pitch}] -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch [expr {2 * $rail_pitch}] -offset 0 -followpins
add_pdn_stripe -grid core -layer M8 -width 0.144 -spacing [expr {4 * $rail_pitch - 0.144}] -pitch [expr {8 * $rail_pitch}] \
  -offset [expr {$rail_pitch / 2}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 4.4 -pitch 12.0 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}

# The cut pitch keeps the stacked vias to the deck's spacing on V6 and V8. Four columns of cuts carry a rail's
# current with ease, and a stack as wide as the strap would close the vertical tracks under it on M3 to M7.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114} -max_columns 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACROS
# The macros' M4 supply pins are joined to the M9 straps that cross them. Narrow stacks leave M5 to M7 over the
# macros open for the buses that cross them.
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeram7_128x64} -voltage_domains CORE \
  -halo "$::env(PLAN_HALO) $::env(PLAN_HALO) $::env(PLAN_HALO) $::env(PLAN_HALO)" -grid_over_boundary
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch {0.114 0.114} -max_columns 4
