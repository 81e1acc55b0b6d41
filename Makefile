# ======================================================================
# Makefile
# Build, test and sign-off entry points
# ======================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PYTHON       ?= python3
SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 12

export TMPDIR = /tmp

.DEFAULT_GOAL := ci

include flow/Makefile
-include flow/top.mk
include flow/checks.mk

.PHONY: ci ci-model ci-function ci-part-early ci-top-early model-test cases bench unit formal signoff signoff-levels timing-record

# ----------------------------------------------------------------------
# Reference model and vectors
# ----------------------------------------------------------------------

model-test:
	$(PYTHON) -m pytest -q tests

cases:
	$(PYTHON) model/gen_cases.py

ci-model:
	$(PYTHON) -m pytest -q tests
	$(PYTHON) model/gen_cases.py --check

# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

bench:
	tb/run.sh

unit:
	$(MAKE) -C tests/unit
	$(MAKE) -C tests/unit_top

# Proofs of RTL assertions by k-induction, each also run on a mutant that
# must fail (tests/formal/run.sh).
formal:
	tests/formal/run.sh

# ----------------------------------------------------------------------
# Function checks of both levels
# ----------------------------------------------------------------------

FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

ci-function:
	$(SIGNOFF) run signoff/sce_part.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out build/ci/part_function
	$(SIGNOFF) run signoff/sce_top.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out build/ci/top_function

# ----------------------------------------------------------------------
# Early sign-off of constraints and taps
# ----------------------------------------------------------------------

PART_CI_DB = build/flow/sce_part/results/asap7/sce_part/ci/3_3_place_gp.odb

ci-part-early:
	$(SIGNOFF) run signoff/sce_part.toml --early $(PART_CI_DB) --out build/ci/part_early

TOP_CI_NETLIST = build/flow_top/results/asap7/sce_top/base/1_2_yosys.v

ci-top-early:
	$(SIGNOFF) run signoff/sce_top.toml --early $(TOP_CI_NETLIST) --out build/ci/top_early

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

# Each step is a make of its own, because later steps look for the
# partition database and SRAM abstract that the placement step builds.
ci:
	$(MAKE) ci-model
	$(MAKE) formal
	$(MAKE) ci-part-place
	$(MAKE) ci-function
	$(MAKE) ci-part-early
	$(MAKE) ci-top-synth PART_VARIANT=ci
	$(MAKE) ci-top-early
	$(MAKE) check-xprop-ci CHECKS_VARIANT=ci
	$(MAKE) check-vt CHECKS_VARIANT=ci
	$(MAKE) -C tests/unit_top cdc_reset_test

# ----------------------------------------------------------------------
# Full build and sign-off
# ----------------------------------------------------------------------

# Both levels are built to GDS from the checkout, the partition first since
# the top reads its views and GDS. The partition's final database is its
# routed base after the threshold-voltage ECO of make part-eco (variant
# eco), which the top, the sign-off runs and the own checks take. Every
# sign-off run and own check is run even after one fails, and the summary
# gives each verdict and its time.
#
# Steps that share no input run side by side: the partition's sign-off run
# beside the top's build, and the top's sign-off run beside the own checks
# that read no sign-off output. The thread counts are pinned so that a run
# repeats exactly.
SIGNOFF_SUMMARY  = build/signoff_summary.txt
SIGNOFF_PART_JOBS ?= 6
FLOW_CORES_SIGNOFF ?= 14
TOP_CORES_SIGNOFF  ?= 8
# A level whose design changed since its figures were recorded in
# runs/signoff.csv is run with SIGNOFF_PART_FLAGS or SIGNOFF_TOP_FLAGS set
# to --record, and the file it writes is committed.
SIGNOFF_PART_FLAGS ?=
SIGNOFF_TOP_FLAGS  ?=
# Build steps named in SIGNOFF_REUSE (part-build, top-build) are not run,
# and the results already in build/ stand for them, for example after an
# ECO that changed only a later step. The summary marks them reused. A
# release is made from a run that reuses nothing.
SIGNOFF_REUSE ?=
OWN_CHECKS_EARLY = check-xprop check-scan check-vt check-bist check-gls check-floorplan check-sram-strip
OWN_CHECKS_LATE  = check-flat check-ir-top check-ir check-drc-top

signoff:
	@mkdir -p build; : > $(SIGNOFF_SUMMARY); status=0; \
	step() { name=$$1; shift; start=$$(date +%s); \
	  case " $(SIGNOFF_REUSE) " in *" $$name "*) \
	    echo "$$name: reused, not run" | tee -a $(SIGNOFF_SUMMARY); return 0;; esac; \
	  if "$$@"; then verdict=done; else verdict=FAILED; fi; \
	  echo "$$name: $$verdict in $$(( ($$(date +%s) - start) / 60 )) min" | tee -a $(SIGNOFF_SUMMARY); \
	  test $$verdict = done; }; \
	level() { start=$$(date +%s); \
	  $(SIGNOFF) run signoff/$$1.toml -j $$2 $$3 > build/signoff_$$1.log 2>&1; result=$$?; \
	  echo "signoff $$1: $$(tail -1 build/signoff_$$1.log) in $$(( ($$(date +%s) - start) / 60 )) min" | tee -a $(SIGNOFF_SUMMARY); \
	  return $$result; }; \
	step part-build $(MAKE) part-final FLOW_CORES=$(FLOW_CORES_SIGNOFF) || status=1; \
	step part-eco   $(MAKE) part-eco FLOW_CORES=$(FLOW_CORES_SIGNOFF) || status=1; \
	step top-views  $(MAKE) top-abstract TOP_CORES=$(TOP_CORES_SIGNOFF) || status=1; \
	level sce_part $(SIGNOFF_PART_JOBS) "$(SIGNOFF_PART_FLAGS)" & part_signoff=$$!; \
	step top-build  $(MAKE) top-final TOP_CORES=$(TOP_CORES_SIGNOFF) || status=1; \
	step top-eco    $(MAKE) top-eco TOP_CORES=$(TOP_CORES_SIGNOFF) || status=1; \
	wait $$part_signoff || status=1; \
	level sce_top $(TOP_CORES_SIGNOFF) "$(SIGNOFF_TOP_FLAGS)" & top_signoff=$$!; \
	step own-checks-early $(MAKE) check-own OWN_CHECKS="$(OWN_CHECKS_EARLY)" || status=1; \
	wait $$top_signoff || status=1; \
	step own-checks-late $(MAKE) check-own OWN_CHECKS="$(OWN_CHECKS_LATE)" || status=1; \
	step timing-record $(MAKE) timing-record || status=1; \
	step handoff $(MAKE) handoff TOP_CORES=$(TOP_CORES_SIGNOFF) || status=1; \
	exit $$status

# Setup and hold of every mode and corner at both levels, and flat timing,
# from the sign-off runs and check-flat
timing-record:
	@mkdir -p build; status=0; \
	$(PYTHON) scripts/timing_record.py --part-out build/signoff/sce_part --top-out build/signoff/sce_top \
	  --flat build/checks/flat > build/timing_record.txt || status=1; \
	cat build/timing_record.txt; exit $$status

signoff-levels:
	@status=0; \
	for level in sce_part sce_top; do \
	  start=$$(date +%s); \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_JOBS) > build/signoff_$$level.log 2>&1 || status=1; \
	  echo "signoff $$level: $$(tail -1 build/signoff_$$level.log) in $$(( ($$(date +%s) - start) / 60 )) min" | tee -a $(SIGNOFF_SUMMARY); \
	done; \
	exit $$status
