# ======================================================================
# config.mk
# Partition sce_part settings for OpenROAD-flow-scripts
# ======================================================================

export PROJECT_ROOT       ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_SCRIPTS        = $(PROJECT_ROOT)/flow/scripts

export DESIGN_NAME         = sce_part
export DESIGN_NICKNAME     = sce_part
export PLATFORM            = asap7

# The kit's SRAM abstract leaves no room for a via on its M4 pins once the
# macro is turned. The flow reads a run-time copy with the supply bars and
# the M4 obstruction pulled back from the pin edge, made by flow/Makefile.
export SRAM_LEF           ?= $(PROJECT_ROOT)/build/flow/sce_part/macros/fakeram_256x128.lef
export SRAM_LIB            = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# ----------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------

export PART_RTL           ?= $(PROJECT_ROOT)/rtl
export VERILOG_FILES      ?= $(sort $(wildcard $(PART_RTL)/*_pkg.sv)) \
                             $(filter-out %_pkg.sv,$(sort $(wildcard $(PART_RTL)/*.sv)))
export SDC_FILE            = $(PROJECT_ROOT)/constraints/sce_part.sdc

# Of the three base widths, 8 brings the partition nearest its cell
# estimate. The RTL default must match it for sign-off.
export BASE_WIDTH         ?= 8
export VERILOG_TOP_PARAMS  = BASE_WIDTH $(BASE_WIDTH)

export ADDITIONAL_LEFS     = $(SRAM_LEF)
export ADDITIONAL_LIBS     = $(SRAM_LIB)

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
export SYNTH_CANONICALIZE_TCL  = $(FLOW_SCRIPTS)/synth_prepare.tcl
export ABC_CLOCK_PERIOD_IN_PS  = 937

# ----------------------------------------------------------------------
# Timing corners
# ----------------------------------------------------------------------

export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(SRAM_LIB)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(SRAM_LIB)

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# The core keeps one row and ten sites off the die edge. With rails that
# reach the edge, pdngen would make M1 and M2 pins of their ends.
export DIE_AREA            = 0 0 340.2 68.04
export CORE_AREA           = 0.54 0.27 339.66 67.77

export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/sce_part_macros.tcl
export MACRO_ROWS_HALO_X   = 2.0
export MACRO_ROWS_HALO_Y   = 2.0
export PDN_TCL             = $(FLOW_SCRIPTS)/sce_part_pdn.tcl
export POST_PDN_TCL        = $(FLOW_SCRIPTS)/sce_part_pdn_vias.tcl

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6

export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/sce_part_scan_swap.tcl

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/sce_part_scan_stitch.tcl

# The platform estimates clock wires at 51 ohm/um. The tree runs on M5,
# which has 19.
export LAYER_PARASITICS_FILE  = $(FLOW_SCRIPTS)/sce_part_rc.tcl

# ----------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------

export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/sce_part_cts_detach.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/sce_part_cts_repair.tcl
export PART_SDC               = $(PROJECT_ROOT)/constraints/sce_part.sdc
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1

# Flat timing at the top reads hold inside the block 4 to 6 ps worse than
# the block alone, and in run 018 the worst endpoint lost 10.4 ps from the
# global route's repair to sign-off (-0.43 ps at FF; 7.1 ps in run 021), so
# hold is repaired to 12 ps here. At 15 ps (run 021) the tree step took
# 8,012 hold buffers, and with the slew margin below it reached the
# resizer's buffer limit (RSZ-0060, 8,097 buffers, in a start of run 023
# on the earlier build machine, lost with it).
export HOLD_SLACK_MARGIN      = 12
export SETUP_SLACK_MARGIN     = 0

# Slew is repaired 40% below the limit. In run 022 (the partition of make
# signoff) 11 pins were up to 365 ps at SS after routing (limit 320), and
# run 021 with a 20% margin kept 10. On run 022's database the pins over
# 250 ps read 1.18 times their global-route estimate at the median and up
# to 1.84 times (u_bank_a_hi/place5138/A: 198 ps estimated, 365 ps
# extracted), so the margin has to reach about 175 ps on the estimate.
export SLEW_MARGIN            = 40

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# The ASAP7 technology LEF has no antenna rules and the platform no diode,
# so the repair after global routing only reroutes. In run 013 that reroute
# left four gcells over capacity at the west edge.
export SKIP_ANTENNA_REPAIR    = 1
