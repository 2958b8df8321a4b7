# ============================================================================
# layer_rc.tcl               Layer parasitics for estimates and reports
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the power-grid
# analysis. These values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Clock nets are estimated on M5 (about 19 ohm/um), where the tree is routed,
# rather than at the platform's average of about 51 ohm/um.
set_wire_rc -clock -layer M5
