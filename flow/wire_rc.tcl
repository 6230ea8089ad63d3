# ==============================================================================
# wire_rc.tcl    layer and wire values for estimates
# ==============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets are routed on M4 and up; M5 stands for them in estimates.
set_wire_rc -clock -layer M5
