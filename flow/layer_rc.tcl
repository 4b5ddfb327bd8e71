source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the power-grid analysis. Values from the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-03
set_layer_rc -layer M9 -resistance 8.9e-03

# The platform's clock wire is far more resistive than M5, where the tree is mostly routed.
set_wire_rc -clock -layer M5
