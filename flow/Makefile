# ======================================================================
# Makefile
# Partition implementation targets
# ======================================================================

FLOW_MAKEFILE := $(lastword $(MAKEFILE_LIST))
PROJECT_ROOT  ?= $(abspath $(dir $(FLOW_MAKEFILE))/..)
FLOW_HOME     ?= /opt/orfs/flow
FLOW_CORES    ?= 8
BASE_WIDTH    ?= 8
PART_VARIANT  ?= base

export TMPDIR = /tmp

# The platform resets DONT_USE_CELLS, so the list is given on the command
# line. DFFHQx4 has no scan twin and would block the swap to SDFH.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ----------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------

PART_WORK    = $(PROJECT_ROOT)/build/flow/sce_part
PART_RESULTS = $(PART_WORK)/results/asap7/sce_part/$(PART_VARIANT)
PART_LOGS    = $(PART_WORK)/logs/asap7/sce_part/$(PART_VARIANT)
PART_CONFIG  = $(PROJECT_ROOT)/flow/sce_part/config.mk
PART_SRAM_LEF = $(PROJECT_ROOT)/build/flow/sce_part/macros/fakeram_256x128.lef
# 1 obstructs the SRAM strip's pinless ends in the run-time abstract
# (sce_part_sram_lef.py), so that no foreign M4 enters an SRAM's outline
# there (make check-sram-strip). Its route missed hold at FF by 0.65 ps on
# one input in runs 032 and 038, which the ECO's hold pass mends (trial
# 038). 0 gives the abstract of runs 030 to 035. It takes effect when the
# abstract is written, in a fresh build.
PART_SRAM_STRIP_ENDS ?= 1

PART_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            FLOW_HOME=$(FLOW_HOME) \
            NUM_CORES=$(FLOW_CORES) \
            DONT_USE_CELLS='$(FLOW_DONT_USE)' \
            PROJECT_ROOT=$(PROJECT_ROOT) \
            DESIGN_CONFIG=$(PART_CONFIG) \
            WORK_HOME=$(PART_WORK) \
            FLOW_VARIANT=$(PART_VARIANT) \
            BASE_WIDTH=$(BASE_WIDTH) \
            SRAM_LEF=$(PART_SRAM_LEF) \
            $(PART_OVERRIDES)

.PHONY: part-synth part-floorplan part-gp part-place part-cts part-grt part-route part-final
.PHONY: part-stage part-eco part-views part-image part-route-image part-check part-clean ci-part-place

$(PART_SRAM_LEF): $(PROJECT_ROOT)/flow/scripts/sce_part_sram_lef.py $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
	mkdir -p $(dir $@)
	python3 $< --kit $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef --out $@ \
	  $(if $(filter 1,$(PART_SRAM_STRIP_ENDS)),--obstruct-strip-ends)

part-synth: $(PART_SRAM_LEF)
	$(PART_ORFS) synth

part-floorplan: $(PART_SRAM_LEF)
	$(PART_ORFS) floorplan

part-gp: $(PART_SRAM_LEF)
	$(PART_ORFS) $(PART_RESULTS)/3_3_place_gp.odb

part-place: $(PART_SRAM_LEF)
	$(PART_ORFS) place

part-cts: $(PART_SRAM_LEF)
	$(PART_ORFS) cts

part-grt: $(PART_SRAM_LEF)
	$(PART_ORFS) $(PART_RESULTS)/5_1_grt.odb

part-route: $(PART_SRAM_LEF)
	$(PART_ORFS) route

part-final: $(PART_SRAM_LEF)
	$(PART_ORFS) finish

# Reruns one stage from the database that the stage before saved, without
# remaking earlier stages, for example PART_STAGE=do-cts or do-route.
part-stage: $(PART_SRAM_LEF)
	$(PART_ORFS) $(PART_STAGE)

# The routed partition gets a hold and setup ECO by threshold-voltage swaps
# in the variant eco, which holds the partition's final database: cells on
# paths that keep less than 2 ps of hold take a slower flavour, and cells
# on paths that miss setup at the slow corner a faster one, of the same
# footprint, so no wire moves, and the final report and GDS are written
# again (flow/scripts/sce_part_vt_eco.tcl). A pin that a faster flavour
# of its driver leaves over the slew limit then gets a buffer halfway
# along its wire, whose nets alone are routed again
# (flow/scripts/sce_part_eco_slew.tcl). The top and the own checks take
# this database. (The ECO of runs 015 to 020, which rerouted, did not
# come out clean and is gone; see runs/020.)
PART_ECO_RESULTS = $(PART_WORK)/results/asap7/sce_part/eco

part-eco: $(PART_SRAM_LEF)
	@test -s $(PART_RESULTS)/6_final.odb || { echo "part-eco: no routed partition in $(PART_RESULTS)"; exit 1; }
	rm -rf $(PART_ECO_RESULTS)
	mkdir -p $(PART_ECO_RESULTS)
	cp -p $(PART_RESULTS)/6_1_fill.odb $(PART_RESULTS)/6_1_fill.sdc $(PART_RESULTS)/6_final.spef $(PART_ECO_RESULTS)/
	$(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) part-stage PART_VARIANT=eco \
	  PART_STAGE="run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/sce_part_vt_eco.tcl RUN_LOG_NAME_STEM=6_vt_eco PART_SDC=$(PROJECT_ROOT)/constraints/sce_part.sdc"
	$(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) part-stage PART_VARIANT=eco \
	  PART_STAGE="run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/sce_part_eco_slew.tcl RUN_LOG_NAME_STEM=6_eco_slew PART_SDC=$(PROJECT_ROOT)/constraints/sce_part.sdc"
	cp $(PART_ECO_RESULTS)/6_1_fill.sdc $(PART_ECO_RESULTS)/6_final.sdc
	$(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) part-stage PART_VARIANT=eco \
	  PART_STAGE="do-6_report do-gds"

# Each corner's view is written in an OpenROAD session of its own, the
# three side by side.
PART_VIEWS = $(PART_WORK)/views

part-views: $(PART_SRAM_LEF)
	@rm -f $(PART_VIEWS)/sce_part_*.lib $(PART_VIEWS)/sce_part.lef; \
	for corner in fast typical slow; do \
	  $(PART_ORFS) run NUM_CORES=2 \
	    RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/sce_part_views.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_CORNER=$$corner \
	    VIEW_DIR=$(PART_VIEWS) > /dev/null 2>&1 & \
	done; \
	wait; \
	status=0; \
	for corner in fast typical slow; do \
	  if [ ! -s $(PART_VIEWS)/sce_part_$$corner.lib ] || grep -q "^Error" $(PART_LOGS)/views_$$corner.log; then \
	    echo "part-views: no $$corner view, see $(PART_LOGS)/views_$$corner.log"; status=1; \
	  fi; \
	done; \
	test -s $(PART_VIEWS)/sce_part.lef || { echo "part-views: no abstract"; status=1; }; \
	exit $$status
	cp $(PART_RESULTS)/6_final.gds  $(PART_VIEWS)/sce_part.gds
	cp $(PART_RESULTS)/6_final.v    $(PART_VIEWS)/sce_part.v
	cp $(PART_RESULTS)/6_final.spef $(PART_VIEWS)/sce_part.spef

part-clean:
	$(PART_ORFS) clean_all

part-image:
	IMAGE_DB=$(PART_RESULTS)/3_place.odb \
	IMAGE_FILE=$(PROJECT_ROOT)/doc/images/sce_part_place.png \
	TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_init -no_splash $(PROJECT_ROOT)/flow/scripts/sce_part_image.tcl
	convert $(PROJECT_ROOT)/doc/images/sce_part_place.png -colors 16 \
	  PNG8:$(PROJECT_ROOT)/doc/images/sce_part_place.png

part-route-image:
	IMAGE_DB=$(PART_RESULTS)/6_final.odb \
	IMAGE_FILE=$(PROJECT_ROOT)/doc/images/sce_part_route.png \
	TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_init -no_splash $(PROJECT_ROOT)/flow/scripts/sce_part_image.tcl
	convert $(PROJECT_ROOT)/doc/images/sce_part_route.png -colors 16 \
	  PNG8:$(PROJECT_ROOT)/doc/images/sce_part_route.png

# ----------------------------------------------------------------------
# Placement checks
# ----------------------------------------------------------------------

# The flow's own SDC and each mode's are read in sessions of their own,
# side by side on two threads each. OpenSTA only warns on a name that
# matches nothing, so each log is searched for those warnings as well.
PART_CHECK_DB ?= 3_3_place_gp.odb
PART_MODES     = flow func shift mbist

part-check:
	@for mode in $(PART_MODES); do \
	  $(PART_ORFS) run NUM_CORES=2 \
	    RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/check_place.tcl \
	    RUN_LOG_NAME_STEM=check_$$mode \
	    CHECK_MODE=$$mode \
	    CHECK_DB=$(PART_CHECK_DB) > /dev/null 2>&1 & \
	done; \
	wait; \
	status=0; \
	for mode in $(PART_MODES); do \
	  log=$(PART_LOGS)/check_$$mode.log; \
	  if ! grep "check_place $$mode: clean" $$log; then \
	    grep -E "FAULT|ERROR|check_place" $$log; status=1; \
	  fi; \
	  if grep -E "WARNING STA-[0-9]+\] .*'.*'.* not found" $$log; then \
	    echo "check_place $$mode: constraints name objects that do not exist"; status=1; \
	  fi; \
	done; \
	exit $$status
	openroad -exit -no_init -no_splash -python $(PROJECT_ROOT)/scripts/check_floorplan.py \
	  --db $(PART_RESULTS)/$(PART_CHECK_DB) \
	  --config $(PART_CONFIG) \
	  --pending $(PROJECT_ROOT)/signoff/pending

# CI takes the partition through global placement in a variant of its own.
# Timing-driven placement is left out to fit CI's time, since none of the
# checks depend on it. A full run adds about four minutes.
ci-part-place: PART_VARIANT = ci
ci-part-place: PART_OVERRIDES = GPL_TIMING_DRIVEN=0
ci-part-place: part-gp
	$(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) part-check PART_VARIANT=ci
