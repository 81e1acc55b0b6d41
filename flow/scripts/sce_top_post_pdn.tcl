# ======================================================================
# sce_top_post_pdn.tcl
# Steps after the top's grid is built: ports, then the blockages under
# the M5 strap pairs
# ======================================================================

source $::env(FLOW_SCRIPTS)/sce_top_pins.tcl
source $::env(FLOW_SCRIPTS)/sce_top_stack_blockages.tcl
