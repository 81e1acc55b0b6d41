# ======================================================================
# sce_top_eco_mesh.tcl
# Parallel bump-mesh straps on the routed top
# ======================================================================

# On the routed top with the partitions' current spread along their pins,
# the drop reached 2.3% on VDD and 3.5% on VSS at the spine's south end
# (top_ir.py, run 107), against 1.6%. With M8 and M9 made ideal it fell
# to 1.2%, so the bump mesh was the cause. Four straps beside each mesh
# strap, 3.2 and 6.4 um off its centre, and two VSS straps along the south
# edge, where no VSS bump line lies below y = 50 um, brought it to 1.5%.
# The worst VDD drop then lay in the AXI read-data cells on the bottom rows
# of the spine (1.503% at 354.5, 6.5 um in run 116, 94% of the limit), 12 um
# below the lowest VDD strap. Two VDD straps along the south edge above the
# VSS pair took it to 1.199% on the same database (top_ir.py). In run 118
# the worst VSS drop then lay at 363.4, 15.9 um (1.50%, 94% of the limit),
# 10 um above the VSS pair, and a third VSS strap at 14.9 um took it to
# 1.35% on that database (top_ir.py on the abstract's own pieces, which
# read 1.298% VDD and 1.495% VSS before it, as sign-off did).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_SOURCE) 6_final.sdc
source $::env(PROJECT_ROOT)/flow/scripts/sce_top_mesh.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set offsets [lmap offset {-6.4 -3.2 3.2 6.4} { expr {round($offset * $dbu)} }]
set south_ground [lmap y {1.7 4.9 14.9} { expr {round($y * $dbu)} }]
set south_power  [lmap y {8.1 11.3} { expr {round($y * $dbu)} }]
mesh_add $block $offsets [dict create VSS $south_ground VDD $south_power]

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_TARGET)
