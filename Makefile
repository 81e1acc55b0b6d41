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

.PHONY: ci ci-model ci-function ci-part-early ci-top-early model-test cases bench unit formal signoff signoff-levels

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

# ----------------------------------------------------------------------
# Full build and sign-off
# ----------------------------------------------------------------------

# Both levels are built to GDS from the checkout, the partition first since
# the top reads its views and GDS. The partition's final database is its
# routed base after the threshold-voltage ECO of make part-eco (variant
# eco), which the top, the sign-off runs and the own checks take. Every
# sign-off run and own check is run even after one fails, and the summary
# gives each verdict and its time.
SIGNOFF_SUMMARY = build/signoff_summary.txt

signoff:
	@mkdir -p build; : > $(SIGNOFF_SUMMARY); status=0; \
	step() { name=$$1; shift; start=$$(date +%s); \
	  if "$$@"; then verdict=done; else verdict=FAILED; status=1; fi; \
	  echo "$$name: $$verdict in $$(( ($$(date +%s) - start) / 60 )) min" | tee -a $(SIGNOFF_SUMMARY); }; \
	step part-build $(MAKE) part-final; \
	step part-eco   $(MAKE) part-eco; \
	step top-views  $(MAKE) top-abstract; \
	step top-build  $(MAKE) top-final; \
	step top-eco    $(MAKE) top-eco; \
	$(MAKE) signoff-levels || status=1; \
	step own-checks $(MAKE) check-own; \
	exit $$status

signoff-levels:
	@status=0; \
	for level in sce_part sce_top; do \
	  start=$$(date +%s); \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_JOBS) > build/signoff_$$level.log 2>&1 || status=1; \
	  echo "signoff $$level: $$(tail -1 build/signoff_$$level.log) in $$(( ($$(date +%s) - start) / 60 )) min" | tee -a $(SIGNOFF_SUMMARY); \
	done; \
	exit $$status
