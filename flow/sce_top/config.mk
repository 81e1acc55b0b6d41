# ======================================================================
# config.mk
# Top sce_top settings for OpenROAD-flow-scripts
# ======================================================================

export PROJECT_ROOT    ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_SCRIPTS     = $(PROJECT_ROOT)/flow/scripts

export DESIGN_NAME      = sce_top
export DESIGN_NICKNAME  = sce_top
export PLATFORM         = asap7

export SRAM_LIB         = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# ----------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------

export PART_ABSTRACT   ?= $(PROJECT_ROOT)/build/flow_top/abstract
export PART_LEF         = $(PART_ABSTRACT)/sce_part.lef
export PART_SLOW_LIB    = $(PART_ABSTRACT)/sce_part_slow.lib
export PART_FAST_LIB    = $(PART_ABSTRACT)/sce_part_fast.lib

# The SRAM's Liberty view is read only because slang compiles the
# partition's other modules, which nothing in the top instantiates.
export ADDITIONAL_LEFS  = $(PART_LEF)
export ADDITIONAL_LIBS  = $(PART_SLOW_LIB) $(SRAM_LIB)

# ----------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------

# sce_part itself is left out of the sources and taken from its Liberty
# view as a black box. From its RTL, slang would keep the BASE_WIDTH
# parameter on the instances, which the Liberty cell does not have.
export TOP_RTL         ?= $(PROJECT_ROOT)/rtl
export VERILOG_FILES   ?= $(sort $(wildcard $(TOP_RTL)/*_pkg.sv)) \
                          $(filter-out %_pkg.sv $(TOP_RTL)/sce_part.sv,$(sort $(wildcard $(TOP_RTL)/*.sv)))
export SDC_FILE         = $(PROJECT_ROOT)/constraints/sce_top.sdc

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

export SYNTH_HDL_FRONTEND      = slang
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_CANONICALIZE_TCL  = $(FLOW_SCRIPTS)/sce_top_synth_check.tcl
export ABC_CLOCK_PERIOD_IN_PS  = 937

# ----------------------------------------------------------------------
# Timing corners
# ----------------------------------------------------------------------

export CORNERS          = slow fast
# The flow reads the partition views' copies for the tree builder, which
# differ from them only in their clock tree paths (sce_top_abstract.tcl).
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(PART_ABSTRACT)/sce_part_slow_tree.lib
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(PART_ABSTRACT)/sce_part_fast_tree.lib

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# The die holds two columns of four 340.2 x 68.04 um strips with 6.84 um
# channels and a 60.48 um spine. The core keeps 2.16 um and one row off
# the die edge, since pdngen makes pins wherever a strap or rail reaches it.
export DIE_AREA            = 0 0 749.52 300.36
export CORE_AREA           = 2.16 0.27 747.36 300.09

export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/sce_top_floorplan.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export PDN_TCL             = $(FLOW_SCRIPTS)/sce_top_pdn.tcl
# After the grid: the ports, then a placement blockage under each M5
# VSS/VDD strap pair (sce_top_stack_blockages.tcl), where a cell stands
# between two via stacks 72 nm apart; run 121's router could not clear
# the one port buffer placed there.
export POST_PDN_TCL        = $(FLOW_SCRIPTS)/sce_top_post_pdn.tcl

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/sce_top_scan_swap.tcl

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# The routability loop settled at a congestion of 1.03 and the placement
# then diverged (overflow 0.22 back up to 0.93), so it is left off. The
# spine's congestion is judged at global routing instead.
export PLACE_DENSITY          = 0.50
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 0

export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/sce_top_scan_stitch.tcl

# The platform estimates clock wires at 51 ohm/um. The tree runs on M5,
# which has 19.
export LAYER_PARASITICS_FILE  = $(FLOW_SCRIPTS)/sce_top_rc.tcl

# ----------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------

export POST_CTS_TCL           = $(FLOW_SCRIPTS)/sce_top_cts_repair.tcl
export TOP_SDC                = $(PROJECT_ROOT)/constraints/sce_top.sdc
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
# Hold is repaired to 20 ps and slew 40% below the limit. In run 113 the
# flow left hold at +5 ps after global route and sign-off read -11.9 ps at
# FF after detailed routing (57 endpoints); 86 pins that met slew on the
# global route's estimate were up to 370 ps at SS (limit 320), as in the
# partition (see its config.mk).
export HOLD_SLACK_MARGIN      = 20
export SLEW_MARGIN            = 40
export SETUP_SLACK_MARGIN     = 0

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# Global routing keeps 23% of each layer for the detailed router, where
# the platform keeps 25% (sce_top_grt_layers.tcl gives the reason).
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/sce_top_grt_layers.tcl
# The technology LEF has no antenna rules and the platform no diode.
export SKIP_ANTENNA_REPAIR    = 1

# Detailed routing stops after 30 passes, and what it leaves goes to the
# DRC step of make top-eco (sce_top_eco_drc.tcl). In run 121 the router
# kept two violations from its 12th pass to its 49th, on one boxed-in pin,
# and that pass had run over 20 min on one region when the run was
# stopped; run 119 reached none in 28 passes.
export DETAILED_ROUTE_END_ITERATION = 30

# The strap pairs' placement blockages go before the fillers, which then
# close every row's n-well (run 123's lvs read 1,519 n-wells with no tap).
export PRE_FILLCELL_TCL = $(FLOW_SCRIPTS)/sce_top_stack_fill.tcl

# ----------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------

export PART_GDS              ?= $(PROJECT_ROOT)/build/flow/sce_part/results/asap7/sce_part/eco/6_final.gds
export ADDITIONAL_GDS         = $(PART_GDS)
