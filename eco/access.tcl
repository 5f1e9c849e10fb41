# ============================================================================
# access.tcl    Pin access points of the whole block, new cells included
# ============================================================================

source flow/setup.tcl
read_db $::env(ECO_IN)
read_slow_corner
set_flow_rules
set_layer_rules
pin_access -verbose 1
close_stage $::env(ECO_OUT)
