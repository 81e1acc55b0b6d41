# ======================================================================
# checks.mk
# The project's own checks outside signoff
# ======================================================================

CHECKS_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_WORK    ?= $(CHECKS_ROOT)/build/checks
CHECKS_PYTHON  ?= python3
CHECKS_VARIANT ?= base

export TMPDIR = /tmp

CHECKS_PART_RESULTS = $(CHECKS_ROOT)/build/flow/sce_part/results/asap7/sce_part/$(CHECKS_VARIANT)

# The partition's final database is the ECO variant's, built on the base
CHECKS_PART_ECO = $(if $(filter base,$(CHECKS_VARIANT)),$(CHECKS_ROOT)/build/flow/sce_part/results/asap7/sce_part/eco/6_final)

# Output folders of whole signoff runs of both levels
CHECKS_PART_OUT ?= $(CHECKS_ROOT)/build/signoff/sce_part
CHECKS_TOP_OUT  ?= $(CHECKS_ROOT)/build/signoff/sce_top

# Final netlists: the flow's own, else the one signoff wrote
PART_FINAL_NETLIST ?= $(firstword $(wildcard $(CHECKS_PART_ECO).v $(CHECKS_PART_RESULTS)/6_final.v $(CHECKS_PART_OUT)/layout/final.v))
TOP_FINAL_NETLIST  ?= $(firstword $(wildcard $(CHECKS_TOP_ECO).v $(CHECKS_TOP_RESULTS)/6_final.v $(CHECKS_TOP_OUT)/layout/final.v))
FINAL_NETLISTS      = $(if $(and $(TOP_FINAL_NETLIST),$(PART_FINAL_NETLIST)),$(TOP_FINAL_NETLIST) $(PART_FINAL_NETLIST))

# Each check prints one PASS or FAIL line an item and a final verdict
.PHONY: check-xprop check-xprop-ci check-scan check-vt check-bist check-bist-rtl check-gls check-flat check-ir
.PHONY: check-floorplan check-own

# ----------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------

XPROP_PART_NETLIST ?= $(or $(PART_FINAL_NETLIST),$(CHECKS_PART_RESULTS)/1_2_yosys.v)
XPROP_TOP_NETLIST  ?= $(FINAL_NETLISTS)
XPROP_TIMEOUT      ?= 600
XCHECK              = $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/reset_xcheck.py --timeout $(XPROP_TIMEOUT)

# Icarus has not finished elaborating the whole top RTL in 25 minutes, so
# the top is also run with the partition as its synthesized netlist, which
# takes about a minute. The RTL run stays in check-xprop and fails until
# Icarus can build it. CI always takes the synthesized partition of its
# own variant.
check-xprop-ci:
	@status=0; \
	$(XCHECK) --level part || status=1; \
	$(XCHECK) --level top --part-netlist $(CHECKS_PART_RESULTS)/1_2_yosys.v || status=1; \
	if [ $$status -eq 0 ]; then echo "XPROP PASS"; else echo "XPROP FAIL"; fi; \
	exit $$status

check-xprop:
	@status=0; \
	$(XCHECK) --level part || status=1; \
	$(XCHECK) --level part --netlist $(XPROP_PART_NETLIST) || status=1; \
	$(XCHECK) --level top --part-netlist $(XPROP_PART_NETLIST) || status=1; \
	$(XCHECK) --level top || status=1; \
	if [ -n "$(XPROP_TOP_NETLIST)" ]; then \
	  $(XCHECK) --level top $(addprefix --netlist ,$(XPROP_TOP_NETLIST)) || status=1; \
	else \
	  echo "FAIL     xprop sce_top netlist: no final netlist of both levels, set XPROP_TOP_NETLIST"; status=1; \
	fi; \
	if [ $$status -eq 0 ]; then echo "XPROP PASS"; else echo "XPROP FAIL"; fi; \
	exit $$status

# ----------------------------------------------------------------------
# Scan flush
# ----------------------------------------------------------------------

# The newest stitched database of each level is written out as Verilog.
# The top's chains are traced and shifted through eight copies of the
# partition's netlist, in Verilator, which builds them in about 5 minutes.
CHECKS_TOP_VARIANT ?= base
CHECKS_TOP_RESULTS  = $(CHECKS_ROOT)/build/flow_top/results/asap7/sce_top/$(CHECKS_TOP_VARIANT)
CHECKS_TOP_ECO      = $(if $(filter base,$(CHECKS_TOP_VARIANT)),$(CHECKS_ROOT)/build/flow_top/results/asap7/sce_top/eco/6_final)

SCAN_PART_DB ?= $(firstword $(wildcard $(CHECKS_PART_ECO).odb $(addprefix $(CHECKS_PART_RESULTS)/, \
                  6_final.odb 5_route.odb 4_cts.odb)))
SCAN_TOP_DB  ?= $(firstword $(wildcard $(CHECKS_TOP_ECO).odb $(addprefix $(CHECKS_TOP_RESULTS)/, \
                  6_final.odb 5_route.odb 4_cts.odb 3_place.odb)))
SCAN_WORK     = $(CHECKS_WORK)/scan
SCAN_FLUSH    = $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/scan_flush.py --work $(SCAN_WORK)
SCAN_THREADS ?= 4

# The partition pins of each top chain as the RTL wires them
SCAN_TOP_CHAINS = $(CHECKS_ROOT)/tests/cases/sce_top_scan_chains.txt

# $(call scan_netlist,database,netlist)
scan_netlist = printf 'read_db %s\nwrite_verilog %s\n' $(1) $(2) > $(2).tcl && \
               openroad -exit -no_init -no_splash -threads 1 $(2).tcl > $(2).log 2>&1

check-scan:
	@status=0; mkdir -p $(SCAN_WORK); \
	if [ -z "$(SCAN_PART_DB)" ]; then \
	  echo "FAIL     scan sce_part: no stitched database in $(CHECKS_PART_RESULTS)"; exit 1; \
	fi; \
	$(call scan_netlist,$(SCAN_PART_DB),$(SCAN_WORK)/sce_part_stitched.v) || \
	  { echo "FAIL     scan sce_part: no netlist from $(SCAN_PART_DB)"; exit 1; }; \
	$(SCAN_FLUSH) $(SCAN_WORK)/sce_part_stitched.v --top sce_part --chains 4 || status=1; \
	if [ -z "$(SCAN_TOP_DB)" ]; then \
	  echo "FAIL     scan sce_top: no stitched database in $(CHECKS_TOP_RESULTS)"; status=1; \
	elif $(call scan_netlist,$(SCAN_TOP_DB),$(SCAN_WORK)/sce_top_stitched.v); then \
	  $(SCAN_FLUSH) $(SCAN_WORK)/sce_part_stitched.v $(SCAN_WORK)/sce_top_stitched.v --top sce_top \
	    --chains 16 --expect $(SCAN_TOP_CHAINS) --balance 10 \
	    --simulator verilator --threads $(SCAN_THREADS) --timeout 2700 || status=1; \
	else \
	  echo "FAIL     scan sce_top: no netlist from $(SCAN_TOP_DB)"; status=1; \
	fi; \
	exit $$status

# ----------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------

# The final database of each level, else the newest earlier one with a note
VT_PART_DB ?= $(firstword $(wildcard $(CHECKS_PART_ECO).odb $(addprefix $(CHECKS_PART_RESULTS)/, \
                6_final.odb 5_route.odb 5_1_grt.odb 4_cts.odb 3_place.odb 3_3_place_gp.odb)))
VT_TOP_DB  ?= $(firstword $(wildcard $(CHECKS_TOP_ECO).odb $(addprefix $(CHECKS_TOP_RESULTS)/, \
                6_final.odb 5_route.odb 5_1_grt.odb 4_cts.odb 3_place.odb 3_3_place_gp.odb 1_synth.odb)))

check-vt:
	@for db in $(VT_PART_DB) $(VT_TOP_DB); do \
	  case $$db in */6_final.odb) ;; *) echo "NOTE     vt_share       no final database yet, $$db is used";; esac; \
	done
	@$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_vt_share.py --work $(CHECKS_WORK)/vt \
	  --pending $(CHECKS_ROOT)/signoff/pending \
	  --level sce_part=$(or $(VT_PART_DB),$(CHECKS_PART_RESULTS)/6_final.odb) \
	  --level sce_top=$(or $(VT_TOP_DB),$(CHECKS_TOP_RESULTS)/6_final.odb)

# ----------------------------------------------------------------------
# BIST fault detection
# ----------------------------------------------------------------------

# MBIST is signed off on the final netlists of both levels. check-bist-rtl
# runs the same faults on the RTL in Verilator.
BIST_NETLISTS ?= $(FINAL_NETLISTS)

check-bist:
	@test -n "$(BIST_NETLISTS)" || { \
	  echo "FAIL     build            no final netlist of both levels, set BIST_NETLISTS"; \
	  echo "BIST FAULTS FAIL"; exit 1; }
	$(CHECKS_ROOT)/scripts/bist_faults.sh --work $(CHECKS_WORK)/bist $(addprefix --netlist ,$(BIST_NETLISTS))

check-bist-rtl:
	$(CHECKS_ROOT)/scripts/bist_faults.sh --work $(CHECKS_WORK)/bist

# ----------------------------------------------------------------------
# BIST and TAP on the final netlists
# ----------------------------------------------------------------------

# The testbench's mbist and tap runs on the same netlists as check-bist,
# in Verilator with cell models from Liberty. Injected faults stay with
# check-bist, which runs the kit's four-state cell models in Icarus.
GLS_NETLISTS ?= $(BIST_NETLISTS)
GLS_THREADS  ?= 3

check-gls:
	@test -n "$(GLS_NETLISTS)" || { \
	  echo "FAIL     build            no final netlist of both levels, set GLS_NETLISTS"; \
	  echo "GLS FAIL"; exit 1; }
	@$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/gls_bench.py --work $(CHECKS_WORK)/gls --threads $(GLS_THREADS) \
	  $(addprefix --netlist ,$(GLS_NETLISTS))

# ----------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------

# Both levels' final netlists and parasitics from signoff's output
# folders, in one sta session for each mode and corner. A session with
# parasitics of the whole design took up to 4.5 GB, so two run at a time.
# FLAT_SPEF=0 reads netlists without parasitics for development, and such
# a run always fails.
FLAT_MODES     ?= func shift mbist
FLAT_CORNERS   ?= slow fast
FLAT_JOBS      ?= 2
FLAT_SPEF      ?= 1
FLAT_WORK       = $(CHECKS_WORK)/flat
FLAT_OVERRIDES  = $(foreach name,FLAT_PART_NETLIST FLAT_TOP_NETLIST FLAT_PART_SPEF FLAT_TOP_SPEF FLAT_TOP_SDC, \
                    $(if $($(name)),$(name)=$(abspath $($(name)))))

check-flat:
	@mkdir -p $(FLAT_WORK); start=$$(date +%s); \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do echo "$$mode $$corner"; done; done | \
	  xargs -P $(FLAT_JOBS) -L 1 sh -c 'env FLAT_MODE=$$0 FLAT_CORNER=$$1 FLAT_WORK=$(FLAT_WORK)/$$0_$$1 \
	    FLAT_PART_OUT=$(CHECKS_PART_OUT) FLAT_TOP_OUT=$(CHECKS_TOP_OUT) FLAT_SPEF=$(FLAT_SPEF) $(FLAT_OVERRIDES) \
	    sta -threads 1 -no_init -no_splash -exit $(CHECKS_ROOT)/scripts/flat_timing.tcl \
	    > $(FLAT_WORK)/$$0_$$1.log 2>&1; true'; \
	status=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  log=$(FLAT_WORK)/$${mode}_$${corner}.log; \
	  grep -E "^(PASS|FAIL|NOTE) |^ +$$mode +$$corner " $$log || \
	    printf 'FAIL     %-6s %-5s  no verdict, see %s\n' $$mode $$corner $$log; \
	  grep -q "^PASS " $$log && ! grep -q "^NOTE " $$log || status=1; \
	done; done; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ]; then echo "FLAT TIMING PASS ($$seconds s)"; else echo "FLAT TIMING FAIL ($$seconds s)"; fi; \
	exit $$status

# ----------------------------------------------------------------------
# IR maps
# ----------------------------------------------------------------------

# The top's share of the summed drop comes from the maps of check-ir-top,
# which spread each partition's current along its supply pins. Sign-off's
# own top IR item feeds the partitions at the abstract's supply pieces and
# read within 0.01 points of it at the workload power (make signoff run
# 133: 1.119% and 1.371% against 1.112% and 1.367%).
IR_ARGS ?= --top-maps $(CHECKS_WORK)/ir_top

check-ir:
	@$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/ir_map.py --part-out $(CHECKS_PART_OUT) --top-out $(CHECKS_TOP_OUT) \
	  --work $(CHECKS_WORK)/ir $(IR_ARGS)

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# The partition's placed database against its floorplan and scan targets.
# The script knows the strip's own figures only, so the top is not held
# to its floorplan here.
FLOORPLAN_PART_DB ?= $(firstword $(wildcard $(CHECKS_PART_ECO).odb $(addprefix $(CHECKS_PART_RESULTS)/, \
                       6_final.odb 5_route.odb 4_cts.odb 3_place.odb)))

check-floorplan:
	@test -n "$(FLOORPLAN_PART_DB)" || { echo "FAIL     database       no placed database in $(CHECKS_PART_RESULTS)"; \
	  echo "FLOORPLAN FAIL"; exit 1; }
	@openroad -exit -no_init -no_splash -threads 1 -python $(CHECKS_ROOT)/scripts/check_floorplan.py \
	  --db $(FLOORPLAN_PART_DB) \
	  --config $(CHECKS_ROOT)/flow/sce_part/config.mk \
	  --pending $(CHECKS_ROOT)/signoff/pending \
	  && echo "FLOORPLAN PASS" || { echo "FLOORPLAN FAIL"; exit 1; }

# ----------------------------------------------------------------------
# Top IR with the partitions' current spread along their pins
# ----------------------------------------------------------------------

# A cross-check of the top's sign-off IR item, which takes each
# partition's current in at the middle of each supply pin rectangle of its
# abstract; this check spreads it along the pins. TOP_IR_SPLIT=0 keeps the pins as written, the input on which
# the check fails.
TOP_IR_DEF   ?= $(firstword $(wildcard $(CHECKS_TOP_ECO).def $(CHECKS_TOP_RESULTS)/6_final.def))
TOP_IR_SPLIT ?= 5.4

.PHONY: check-ir-top

check-ir-top:
	@test -n "$(TOP_IR_DEF)" || { echo "FAIL     inputs         no routed top DEF in $(CHECKS_TOP_RESULTS)"; \
	  echo "TOP IR FAIL"; exit 1; }
	@$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/top_ir.py --def $(TOP_IR_DEF) --split $(TOP_IR_SPLIT) \
	  --top-out $(CHECKS_TOP_OUT) --part-out $(CHECKS_PART_OUT) --work $(CHECKS_WORK)/ir_top

# ----------------------------------------------------------------------
# Top DRC markers on the SRAMs' pins
# ----------------------------------------------------------------------

# A cross-check of the top's sign-off drc item: at the top the deck reads
# the SRAM cells inside the partition's GDS as empty, while
# the partition's own run takes them as their LEF pins. The check passes
# only if every M4.W.3 marker of the top's whole run lies on an SRAM's M4
# pin metal; tests/cases/drc_sram_bars holds the inputs on which it fails.
DRC_TOP_DB    ?= $(firstword $(wildcard $(CHECKS_TOP_ECO).odb $(CHECKS_TOP_RESULTS)/6_final.odb))
DRC_PART_DB   ?= $(firstword $(wildcard $(CHECKS_PART_ECO).odb $(CHECKS_PART_RESULTS)/6_final.odb))
DRC_SRAM_LEF  ?= $(CHECKS_ROOT)/build/flow/sce_part/macros/fakeram_256x128.lef
DRC_MARKERS   ?= $(CHECKS_TOP_OUT)/drc/violations.txt

.PHONY: check-drc-top

check-drc-top:
	@test -n "$(DRC_TOP_DB)" && test -n "$(DRC_PART_DB)" || \
	  { echo "FAIL     inputs         no routed top or partition database"; echo "TOP DRC SRAM BARS FAIL"; exit 1; }
	@openroad -exit -no_init -no_splash -threads 1 -python $(CHECKS_ROOT)/scripts/top_drc_sram_bars.py \
	  --top-db $(DRC_TOP_DB) --part-db $(DRC_PART_DB) --sram-lef $(DRC_SRAM_LEF) --violations $(DRC_MARKERS)

# ----------------------------------------------------------------------
# Partition metal inside the SRAMs
# ----------------------------------------------------------------------

# The run-time SRAM abstract opens a 96 nm strip of M4 along each pin edge
# that the kit's abstract obstructs, so a real memory must keep it free.
# The check holds the routed partition to landings on the SRAMs' own pins
# on every layer that the kit obstructs. tests/cases/sram_strip writes the
# copies on which it fails.
STRIP_PART_DB ?= $(firstword $(wildcard $(CHECKS_PART_ECO).odb $(CHECKS_PART_RESULTS)/6_final.odb))
STRIP_KIT_LEF ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lef/fakeram_256x128.lef

.PHONY: check-sram-strip

check-sram-strip:
	@test -n "$(STRIP_PART_DB)" || { echo "FAIL     inputs         no routed partition in $(CHECKS_PART_RESULTS)"; \
	  echo "SRAM STRIP FAIL"; exit 1; }
	@openroad -exit -no_init -no_splash -threads 1 -python $(CHECKS_ROOT)/scripts/check_sram_strip.py \
	  --db $(STRIP_PART_DB) --kit-lef $(STRIP_KIT_LEF) || { status=$$?; \
	  test $$status -eq 1 || echo "SRAM STRIP FAIL (OpenROAD ended with status $$status)"; exit 1; }

# ----------------------------------------------------------------------
# All of them
# ----------------------------------------------------------------------

OWN_CHECKS = check-xprop check-scan check-vt check-bist check-gls check-flat check-ir-top check-ir check-floorplan \
             check-drc-top check-sram-strip

check-own:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(CHECKS_ROOT)/flow/checks.mk $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASS"
