# ============================================================================
# parasitics.tcl : wire resistance and capacitance for estimates
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets are routed on M5, whose resistance is under half of the
# platform's clock wire estimate, so the tree is sized against M5.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report on a grid that reaches them. Values of the extraction
# rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
