# Rows are cut at the macro halo, and every remaining row piece gets taps well within the kit's 30 um.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $::env(PLAN_HALO) \
  -halo_width_y $::env(PLAN_HALO)
