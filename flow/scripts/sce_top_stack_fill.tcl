# ======================================================================
# sce_top_stack_fill.tcl
# Before the fillers: the placement blockages under the M5 strap pairs go
# ======================================================================

# Sourced by the flow's filler step (PRE_FILLCELL_TCL); see
# sce_top_stack_blockages.tcl.
set stack_action remove
source $::env(FLOW_SCRIPTS)/sce_top_stack_blockages.tcl
