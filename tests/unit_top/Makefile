# ======================================================================
# Makefile
# Unit tests of the top-level blocks
# ======================================================================

ROOT      := $(abspath ../..)
BUILD     := $(ROOT)/build/rtl_top/unit
THREADS   := 2
VERILATOR := verilator --binary --timing -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-TIMESCALEMOD \
             --build-jobs $(THREADS) -j $(THREADS) -CFLAGS -O1

PKG       := $(ROOT)/rtl/sce_pkg.sv $(ROOT)/rtl/sce_top_pkg.sv
SYNC      := $(ROOT)/rtl/sce_sync.sv $(ROOT)/rtl/sce_reset_sync.sv

TESTS     := tap_test apb_test cdc_reset_test mbist_test dist_test gates_test

# The whole top, for the test pins against every clock gate
DESIGN    := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ROOT)/designs/sce_top.json"))["files"]))')

# ======================================================================
# Sources per test
# ======================================================================

tap_test_SOURCES       := $(PKG) $(ROOT)/rtl/sce_tap.sv
apb_test_SOURCES       := $(PKG) $(SYNC) $(ROOT)/rtl/sce_apb_regs.sv $(ROOT)/rtl/sce_cdc.sv
cdc_reset_test_SOURCES := $(PKG) $(SYNC) $(ROOT)/rtl/sce_apb_regs.sv $(ROOT)/rtl/sce_cdc.sv
mbist_test_SOURCES     := $(PKG) $(ROOT)/rtl/sce_mbist.sv
dist_test_SOURCES      := $(PKG) $(ROOT)/rtl/sce_clock_gate.sv $(ROOT)/sim/asap7_icg.sv $(ROOT)/rtl/sce_dist.sv
gates_test_SOURCES     := $(DESIGN:%=$(ROOT)/%) $(ROOT)/sim/asap7_icg.sv $(ROOT)/sim/fakeram_256x128.sv

.PHONY: all $(TESTS)

all: $(TESTS)

$(TESTS):
	mkdir -p $(BUILD)/$@
	$(VERILATOR) --top-module $@ -Mdir $(BUILD)/$@ -o $@ $($@_SOURCES) $@.sv
	$(BUILD)/$@/$@ | tee $(BUILD)/$@/result.log
	grep -q "^PASS $@" $(BUILD)/$@/result.log
