# ======================================================================
# sce_top_grt_layers.tcl
# Global routing layer capacity of the top
# ======================================================================

# Sourced by the flow's global route step of sce_top (PRE_GLOBAL_ROUTE_TCL),
# after the floorplan step has set the platform's adjustment of 25% on every
# routing layer. Global routing keeps that share of each layer's tracks for
# the detailed router. The top's wiring is sparse (19.54% of the global
# router's capacity in use over M2 to M7 in make signoff run 141), and its
# crowding is local: in that run, at 25%, the port buffers of the spine's
# south end and the hold buffers before them (25 two-pin nets, each a port
# buffer's input or output and a hold buffer 4 to 8 um east of it) crossed
# one gcell at the die's south edge on M4 with 25 wires against 24 tracks,
# and global routing stopped on that one overflow after 30 extra
# iterations, naming 23% as enough. At 23% the same run's global route
# ended with no overflow (19.38% in use). The router's derated capacity
# then rose by 0.38% in all: 1.67% on M2, under 0.2% on M3, M6 and M7, and
# none on M4; why M4's figure did not move was not read. The detailed
# router and sign-off's routing and drc items judge the result.
set_global_routing_layer_adjustment M2-M7 0.23
