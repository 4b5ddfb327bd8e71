# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Cell rails on M1 and M2 reach the M9 straps through via stacks, and M8 holds only the stacks' landings. M8 straps
# would cross the stacks of the other supply, and the grid generator then either shorts them or leaves the rails unjoined.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 4.4 -pitch 12.0 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}

# The cut pitch keeps the stacked vias to the deck's spacing on V6 and V8.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114}

# MACROS
# The macros' M4 supply pins are joined to the M9 straps that cross them.
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeram7_128x64} -voltage_domains CORE \
  -halo "$::env(PLAN_HALO) $::env(PLAN_HALO) $::env(PLAN_HALO) $::env(PLAN_HALO)" -grid_over_boundary
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch {0.114 0.114}
