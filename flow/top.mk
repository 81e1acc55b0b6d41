# ======================================================================
# top.mk
# Top-level implementation targets
# ======================================================================

TOP_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
TOP_ROOT     := $(abspath $(dir $(TOP_MAKEFILE))/..)
FLOW_HOME    ?= /opt/orfs/flow
TOP_CORES    ?= 4
TOP_VARIANT  ?= base
PART_VARIANT ?= base

export TMPDIR = /tmp

# The platform resets DONT_USE_CELLS, so the list is given on the command
# line. DFFHQx4 has no scan twin and would block the swap to SDFH.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_WORK     = $(TOP_ROOT)/build/flow_top
TOP_RESULTS  = $(TOP_WORK)/results/asap7/sce_top/$(TOP_VARIANT)
TOP_ABSTRACT = $(TOP_WORK)/abstract

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           FLOW_HOME=$(FLOW_HOME) \
           NUM_CORES=$(TOP_CORES) \
           DONT_USE_CELLS='$(TOP_DONT_USE)' \
           PROJECT_ROOT=$(TOP_ROOT) \
           DESIGN_CONFIG=$(TOP_ROOT)/flow/sce_top/config.mk \
           WORK_HOME=$(TOP_WORK) \
           FLOW_VARIANT=$(TOP_VARIANT) \
           PART_ABSTRACT=$(TOP_ABSTRACT) \
           PART_GDS=$(TOP_PART_GDS)

# ----------------------------------------------------------------------
# Partition abstract
# ----------------------------------------------------------------------

# The latest partition database that has its pins: the routed block once
# it exists, else its placement or floorplan.
TOP_PART_RESULTS = $(TOP_ROOT)/build/flow/sce_part/results/asap7/sce_part/$(PART_VARIANT)
TOP_PART_ECO     = $(if $(filter base,$(PART_VARIANT)),$(TOP_ROOT)/build/flow/sce_part/results/asap7/sce_part/eco/6_final)
TOP_PART_GDS     = $(or $(wildcard $(TOP_PART_ECO).gds),$(TOP_PART_RESULTS)/6_final.gds)
TOP_PART_DB     ?= $(firstword $(wildcard $(TOP_PART_ECO).odb $(addprefix $(TOP_PART_RESULTS)/, \
                     6_final.odb 3_place.odb 3_3_place_gp.odb 2_floorplan.odb)))

TOP_PART_VIEWS = $(TOP_ABSTRACT)/sce_part.lef \
                 $(TOP_ABSTRACT)/sce_part_slow_tree.lib \
                 $(TOP_ABSTRACT)/sce_part_fast_tree.lib \
                 $(TOP_ABSTRACT)/sce_part_slow.lib \
                 $(TOP_ABSTRACT)/sce_part_typ.lib \
                 $(TOP_ABSTRACT)/sce_part_fast.lib

.PHONY: top-abstract

top-abstract: $(TOP_PART_VIEWS)

$(TOP_PART_VIEWS) &: $(TOP_PART_DB)
	@test -n "$(TOP_PART_DB)" || \
	  { echo "No sce_part database in $(TOP_PART_RESULTS): run part-floorplan first"; exit 1; }
	for corner in slow typ fast; do \
	  $(TOP_ORFS) run \
	    RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/sce_top_abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$$corner \
	    ABSTRACT_CORNER=$$corner \
	    ABSTRACT_SOURCE_DB=$(TOP_PART_DB) \
	    ABSTRACT_DIR=$(TOP_ABSTRACT) || exit 1; \
	done

# ----------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------

.PHONY: top-synth top-floorplan top-gp top-place top-cts top-grt top-route top-final top-stage
.PHONY: top-eco top-timing top-image top-route-image top-clean ci-top-synth

top-synth: $(TOP_PART_VIEWS)
	$(TOP_ORFS) synth

top-floorplan: $(TOP_PART_VIEWS)
	$(TOP_ORFS) floorplan

top-gp: $(TOP_PART_VIEWS)
	$(TOP_ORFS) $(TOP_RESULTS)/3_3_place_gp.odb

top-place: $(TOP_PART_VIEWS)
	$(TOP_ORFS) place

top-cts: $(TOP_PART_VIEWS)
	$(TOP_ORFS) cts

top-grt: $(TOP_PART_VIEWS)
	$(TOP_ORFS) $(TOP_RESULTS)/5_1_grt.odb

top-route: $(TOP_PART_VIEWS)
	$(TOP_ORFS) route

# The GDS merge takes the routed partition's GDS.
top-final: $(TOP_PART_VIEWS)
	@test -s $(TOP_PART_GDS) || { echo "top-final: no partition GDS at $(TOP_PART_GDS)"; exit 1; }
	$(TOP_ORFS) finish

# The routed top gets a scripted ECO in a variant of its own, which then
# holds the top's final database: parallel straps are added to the bump
# mesh on M8 and M9 (sce_top_mesh.tcl), which leaves every signal wire as
# it is, cells on paths that miss setup take a faster threshold-voltage
# flavour of the same footprint (sce_top_vt_eco.tcl), which moves no wire
# either, a register clock pin still over the clock slew limit gets a
# buffer of its own on its branch (sce_top_eco_clock_slew.tcl), and the
# final report and GDS follow.
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/sce_top/eco
# Sign-off's own extraction of the routed top, per corner, which the timing
# sessions read in place of the flow's single SPEF.
TOP_ECO_RC      = $(TOP_ROOT)/build/signoff/sce_top_eco_rc

.PHONY: top-eco-timing

top-eco: $(TOP_PART_VIEWS)
	@test -s $(TOP_RESULTS)/6_final.odb || { echo "top-eco: no routed top in $(TOP_RESULTS)"; exit 1; }
	mkdir -p $(TOP_ECO_RESULTS)
	cp -p $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc $(TOP_RESULTS)/6_final.spef $(TOP_ECO_RESULTS)/
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) top-stage TOP_VARIANT=eco \
	  TOP_STAGE="run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/sce_top_eco_drc.tcl RUN_LOG_NAME_STEM=6_eco_drc \
	             ECO_SOURCE=6_final.odb ECO_TARGET=6_eco_drc.odb \
	             ECO_DRC_REPORT=$(TOP_WORK)/reports/asap7/sce_top/$(TOP_VARIANT)/5_route_drc.rpt"
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) top-stage TOP_VARIANT=eco \
	  TOP_STAGE="run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/sce_top_eco_mesh.tcl RUN_LOG_NAME_STEM=6_eco_mesh \
	             ECO_SOURCE=6_eco_drc.odb ECO_TARGET=6_eco_mesh.odb"
	cp $(TOP_ECO_RESULTS)/6_eco_mesh.odb $(TOP_ECO_RESULTS)/6_1_fill.odb
	cp $(TOP_ECO_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/6_1_fill.sdc
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) top-stage TOP_VARIANT=eco \
	  TOP_STAGE="run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/sce_top_vt_eco.tcl RUN_LOG_NAME_STEM=6_vt_eco"
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) top-stage TOP_VARIANT=eco \
	  TOP_STAGE="run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/sce_top_eco_clock_slew.tcl RUN_LOG_NAME_STEM=6_eco_clock_slew"
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) top-stage TOP_VARIANT=eco \
	  TOP_STAGE="do-6_report do-gds"

# Timing ECO after the mesh, not part of top-eco: each sign-off mode is
# repaired in a session of its own on sign-off's extraction (slew, setup
# in func and mbist, then hold), and the changed nets are routed again.
# In run 111 the sessions met setup and hold at +5 ps, but the route,
# incremental and then in full, stuck at 457 violations in the south end
# of the spine, where the new hold buffers went.
top-eco-timing: $(TOP_PART_VIEWS)
	@test -s $(TOP_ECO_RESULTS)/6_eco_mesh.odb || { echo "top-eco-timing: run top-eco first"; exit 1; }
	cd $(TOP_ROOT) && signoff run signoff/sce_top.toml --only parasitics -D top_variant=$(TOP_VARIANT) \
	  -j $(TOP_CORES) --out $(TOP_ECO_RC)
	@test -s $(TOP_ECO_RC)/parasitics/SS.spef && test -s $(TOP_ECO_RC)/parasitics/FF.spef || \
	  { echo "top-eco-timing: no SS and FF extraction in $(TOP_ECO_RC)/parasitics"; exit 1; }
	source=6_eco_mesh.odb; \
	for mode in func shift mbist; do \
	  $(MAKE) --no-print-directory -f $(TOP_MAKEFILE) top-stage TOP_VARIANT=eco \
	    TOP_STAGE="run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/sce_top_eco_timing.tcl RUN_LOG_NAME_STEM=6_eco_$$mode \
	               ECO_MODE=$$mode ECO_SOURCE=$$source ECO_TARGET=6_eco_$$mode.odb \
	               ECO_SPEF_DIR=$(TOP_ECO_RC)/parasitics" || exit 1; \
	  source=6_eco_$$mode.odb; \
	done
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) top-stage TOP_VARIANT=eco \
	  TOP_STAGE="run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/sce_top_eco_route.tcl RUN_LOG_NAME_STEM=6_eco_route ECO_SOURCE=6_eco_mbist.odb"
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) top-stage TOP_VARIANT=eco \
	  TOP_STAGE="do-6_report do-gds"

# Reruns one stage from the database that the stage before saved, for
# example TOP_STAGE=do-cts after new partition views.
top-stage: $(TOP_PART_VIEWS)
	$(TOP_ORFS) $(TOP_STAGE)

# Placed timing in one mode at one corner, estimated from placement
TOP_TIMING_MODE   ?= func
TOP_TIMING_CORNER ?= slow
TOP_TIMING_DB     ?= 3_place.odb

top-timing:
	$(TOP_ORFS) run \
	  RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/sce_top_timing.tcl \
	  RUN_LOG_NAME_STEM=timing_$(TOP_TIMING_MODE)_$(TOP_TIMING_CORNER) \
	  TIMING_MODE=$(TOP_TIMING_MODE) \
	  TIMING_CORNER=$(TOP_TIMING_CORNER) \
	  TIMING_DB=$(TOP_TIMING_DB)

top-image:
	mkdir -p $(TOP_ROOT)/doc/images
	QT_QPA_PLATFORM=offscreen $(TOP_ORFS) run \
	  RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/sce_top_image.tcl \
	  RUN_LOG_NAME_STEM=image \
	  IMAGE_DB=3_place.odb \
	  IMAGE_WIDTH=1200 \
	  IMAGE_FILE=$(TOP_ROOT)/doc/images/sce_top_place.png

top-route-image:
	mkdir -p $(TOP_ROOT)/doc/images
	QT_QPA_PLATFORM=offscreen $(TOP_ORFS) run \
	  RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/sce_top_image.tcl \
	  RUN_LOG_NAME_STEM=route_image \
	  IMAGE_DB=6_final.odb \
	  IMAGE_WIDTH=1200 \
	  IMAGE_FILE=$(TOP_ROOT)/doc/images/sce_top_route.png

top-clean:
	$(TOP_ORFS) clean_all

# CI synthesizes the top alone for the early sign-off run on its netlist,
# $(TOP_RESULTS)/1_2_yosys.v. The partition views come from whichever
# partition database CI has built before it.
ci-top-synth: top-synth

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# Every view comes from the final databases, sign-off outputs and own
# checks that make signoff leaves in build/. Each input folder can be
# named on the command line to collect the views of another build, and
# nothing is written outside HANDOFF and HANDOFF_WORK.
HANDOFF            ?= $(TOP_ROOT)/build/handoff
HANDOFF_WORK       ?= $(TOP_ROOT)/build/handoff_work
HANDOFF_TOP_FINAL  ?= $(TOP_ECO_RESULTS)
HANDOFF_PART_FINAL ?= $(TOP_ROOT)/build/flow/sce_part/results/asap7/sce_part/eco
HANDOFF_ABSTRACT   ?= $(TOP_ABSTRACT)
HANDOFF_SRAM_LEF   ?= $(TOP_ROOT)/build/flow/sce_part/macros/fakeram_256x128.lef
HANDOFF_PART_OUT   ?= $(TOP_ROOT)/build/signoff/sce_part
HANDOFF_TOP_OUT    ?= $(TOP_ROOT)/build/signoff/sce_top
HANDOFF_CHECKS     ?= $(TOP_ROOT)/build/checks

HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES   = func shift mbist
HANDOFF_LEVELS  = sce_part=$(HANDOFF_PART_OUT) sce_top=$(HANDOFF_TOP_OUT)

HANDOFF_INPUTS = $(addprefix $(HANDOFF_TOP_FINAL)/6_final.,odb spef gds v) \
                 $(addprefix $(HANDOFF_PART_FINAL)/6_final.,gds v) \
                 $(addprefix $(HANDOFF_ABSTRACT)/sce_part,.lef _slow.lib _typ.lib _fast.lib _slow_tree.lib _fast_tree.lib) \
                 $(HANDOFF_SRAM_LEF) \
                 $(foreach out,$(HANDOFF_PART_OUT) $(HANDOFF_TOP_OUT),$(out)/report.json \
                   $(foreach corner,$(HANDOFF_CORNERS),$(out)/parasitics/$(corner).spef \
                     $(foreach mode,$(HANDOFF_MODES),$(addprefix $(out)/timing/$(mode)/$(corner)/,effective.sdc setup.rpt hold.rpt)))) \
                 $(foreach level,sce_part sce_top,$(HANDOFF_CHECKS)/ir/$(level)_VDD.png $(HANDOFF_CHECKS)/ir/$(level)_VSS.png) \
                 $(addprefix $(HANDOFF_CHECKS)/bist/netlist-,none.log stuck.log coupling.log)

.PHONY: handoff

handoff:
	@missing=0; \
	for file in $(HANDOFF_INPUTS); do \
	  test -s $$file || { echo "handoff: $$file is missing"; missing=1; }; \
	done; \
	for test in mbist tap; do \
	  ls $(HANDOFF_TOP_OUT)/gatesim/final/run.test=$$test*.log > /dev/null 2>&1 || \
	    { echo "handoff: no gate-level $$test simulation in $(HANDOFF_TOP_OUT)/gatesim/final"; missing=1; }; \
	done; \
	if [ $$missing -ne 0 ]; then echo "handoff: stopped, make signoff leaves these inputs"; exit 1; fi
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(addprefix $(HANDOFF)/,gds lef lib netlist spef sdc timing ir sim/gatesim sim/bist_faults signoff)

# Top abstract and timing views
	for corner in slow fast; do \
	  $(TOP_ORFS) run FLOW_VARIANT=eco \
	    WORK_HOME=$(HANDOFF_WORK) \
	    RESULTS_DIR=$(HANDOFF_TOP_FINAL) \
	    PART_ABSTRACT=$(HANDOFF_ABSTRACT) \
	    RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/sce_top_views.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_CORNER=$$corner \
	    VIEW_DIR=$(HANDOFF)/lib > /dev/null || \
	    { echo "handoff: no $$corner view of sce_top, see $(HANDOFF_WORK)/logs"; exit 1; }; \
	done
	test -s $(HANDOFF)/lib/sce_top_slow.lib && test -s $(HANDOFF)/lib/sce_top_fast.lib && test -s $(HANDOFF)/lib/sce_top.lef
	mv $(HANDOFF)/lib/sce_top.lef $(HANDOFF)/lef/

# Layout, abstracts and netlists
	cp $(HANDOFF_TOP_FINAL)/6_final.gds $(HANDOFF)/gds/sce_top.gds
	cp $(HANDOFF_PART_FINAL)/6_final.gds $(HANDOFF)/gds/sce_part.gds
	cp $(HANDOFF_ABSTRACT)/sce_part.lef $(HANDOFF_SRAM_LEF) $(HANDOFF)/lef/
	cp $(addprefix $(HANDOFF_ABSTRACT)/sce_part_,slow.lib typ.lib fast.lib) $(HANDOFF)/lib/
	cp $(HANDOFF_TOP_FINAL)/6_final.v $(HANDOFF)/netlist/sce_top.v
	cp $(HANDOFF_PART_FINAL)/6_final.v $(HANDOFF)/netlist/sce_part.v

# Sign-off parasitics, constraints and timing
	for level in $(HANDOFF_LEVELS); do \
	  name=$${level%%=*}; out=$${level#*=}; \
	  cp $$out/report.json $(HANDOFF)/signoff/$${name}_report.json; \
	  for corner in $(HANDOFF_CORNERS); do \
	    cp $$out/parasitics/$$corner.spef $(HANDOFF)/spef/$${name}_$$corner.spef; \
	    for mode in $(HANDOFF_MODES); do \
	      cp $$out/timing/$$mode/$$corner/effective.sdc $(HANDOFF)/sdc/$${name}_$${mode}_$$corner.sdc; \
	      cp $$out/timing/$$mode/$$corner/setup.rpt $(HANDOFF)/timing/$${name}_$${mode}_$${corner}_setup.rpt; \
	      cp $$out/timing/$$mode/$$corner/hold.rpt $(HANDOFF)/timing/$${name}_$${mode}_$${corner}_hold.rpt; \
	    done; \
	  done; \
	done

# IR maps and BIST and TAP simulations
	cp $(HANDOFF_CHECKS)/ir/sce_part_VDD.png $(HANDOFF_CHECKS)/ir/sce_part_VSS.png \
	   $(HANDOFF_CHECKS)/ir/sce_top_VDD.png $(HANDOFF_CHECKS)/ir/sce_top_VSS.png $(HANDOFF)/ir/
	cp $(HANDOFF_TOP_OUT)/gatesim/final/run.test=mbist*.log $(HANDOFF_TOP_OUT)/gatesim/final/run.test=tap*.log \
	   $(HANDOFF)/sim/gatesim/
	cp $(HANDOFF_CHECKS)/bist/netlist-*.log $(HANDOFF)/sim/bist_faults/

	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: $$(wc -l < $(HANDOFF)/SHA256SUMS) files, $$(du -sh $(HANDOFF) | cut -f1), in $(HANDOFF)"
