# ======================================================================
# Makefile
# Unit tests and synthesis check of the partition RTL
# ======================================================================

ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD     := $(ROOT)/build/rtl_part
FLOW_HOME ?= /opt/orfs/flow
THREADS   := 2

export TMPDIR = /tmp

GFMUL_RTL := sce_pkg sce_clock_gate sce_gfmul_mulx sce_gfmul_school \
             sce_gfmul_karatsuba sce_gfmul
PART_RTL  := $(GFMUL_RTL) sce_part_io sce_unpack sce_seq sce_bank \
             sce_operand sce_accum sce_fold sce_part

GFMUL_SOURCES := $(GFMUL_RTL:%=$(ROOT)/rtl/%.sv) $(ROOT)/sim/asap7_icg.sv
PART_SOURCES  := $(PART_RTL:%=$(ROOT)/rtl/%.sv) $(ROOT)/sim/asap7_icg.sv \
                 $(ROOT)/sim/fakeram_256x128.sv

BASE_WIDTHS := 8 16 32
KAT         := $(ROOT)/tests/cases/gfmul_kat.hex

VERILATOR := verilator --binary --timing --assert -j $(THREADS) \
             -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps

LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ICG_LIB := $(LIBERTY)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
RAM_LIB := $(LIBERTY)/fakeram_256x128.lib

.PHONY: all gfmul part part_4state ports synth clean

all: gfmul part part_4state ports

# ----------------------------------------------------------------------
# Multiplier
# ----------------------------------------------------------------------

$(BUILD)/gfmul_vectors.hex: tower_reference.py
	mkdir -p $(BUILD)
	python3 tower_reference.py --count 2000 --out $@

$(BUILD)/obj_gfmul_%/Vsce_gfmul_tb: $(GFMUL_SOURCES) sce_gfmul_tb.sv
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module sce_gfmul_tb -GBASE_WIDTH=$* -Mdir $(BUILD)/obj_gfmul_$* \
	  $(GFMUL_SOURCES) sce_gfmul_tb.sv > $(BUILD)/verilate_gfmul_$*.log 2>&1

gfmul: $(BASE_WIDTHS:%=$(BUILD)/obj_gfmul_%/Vsce_gfmul_tb) $(BUILD)/gfmul_vectors.hex
	cd $(ROOT) && for base in $(BASE_WIDTHS); do \
	  for vectors in $(KAT) $(BUILD)/gfmul_vectors.hex; do \
	    $(BUILD)/obj_gfmul_$$base/Vsce_gfmul_tb +vectors=$$vectors > $(BUILD)/gfmul.log 2>&1; \
	    grep -E "^sce_gfmul" $(BUILD)/gfmul.log; \
	    grep -q "^TEST PASS" $(BUILD)/gfmul.log || exit 1; \
	  done; \
	done

# ----------------------------------------------------------------------
# Partition smoke test
# ----------------------------------------------------------------------

$(BUILD)/part_smoke.txt: part_smoke_script.py tower_reference.py
	mkdir -p $(BUILD)
	python3 part_smoke_script.py --out $@

$(BUILD)/obj_part/Vsce_part_tb: $(PART_SOURCES) sce_part_tb.sv
	mkdir -p $(BUILD)
	$(VERILATOR) --x-assign unique --x-initial unique --top-module sce_part_tb \
	  -Mdir $(BUILD)/obj_part $(PART_SOURCES) sce_part_tb.sv > $(BUILD)/verilate_part.log 2>&1

part: $(BUILD)/obj_part/Vsce_part_tb $(BUILD)/part_smoke.txt
	cd $(ROOT) && $(BUILD)/obj_part/Vsce_part_tb +script=$(BUILD)/part_smoke.txt \
	  > $(BUILD)/part.log 2>&1; \
	grep -E "^sce_part" $(BUILD)/part.log; \
	grep -q "^TEST PASS" $(BUILD)/part.log

# The same test in four states, from unknown flops and memories
$(BUILD)/part_4state.vvp: $(PART_SOURCES) sce_part_tb.sv
	mkdir -p $(BUILD)
	iverilog -g2012 -s sce_part_tb -o $@ $(PART_SOURCES) sce_part_tb.sv \
	  > $(BUILD)/iverilog_part.log 2>&1 || (cat $(BUILD)/iverilog_part.log; exit 1)

part_4state: $(BUILD)/part_4state.vvp $(BUILD)/part_smoke.txt
	cd $(ROOT) && vvp -n $(BUILD)/part_4state.vvp +script=$(BUILD)/part_smoke.txt \
	  > $(BUILD)/part_4state.log 2>&1; \
	grep -E "^sce_part" $(BUILD)/part_4state.log; \
	grep -q "^TEST PASS" $(BUILD)/part_4state.log

# ----------------------------------------------------------------------
# Partition judged at its ports
# ----------------------------------------------------------------------

# The same bench and runs are signoff's extra bench of the partition
# (signoff/sce_part.toml), where they count for coverage and mutants.
PORTS_RUNS := "+test=sums +seed=1" "+test=sums +seed=2" "+test=extra_words +seed=3" "+test=full +seed=4"

$(BUILD)/obj_ports/Vsce_part_ports_tb: $(PART_SOURCES) $(ROOT)/tb/sce_tb_gf.sv sce_part_ports_tb.sv
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module sce_part_ports_tb -Mdir $(BUILD)/obj_ports \
	  $(PART_SOURCES) $(ROOT)/tb/sce_tb_gf.sv sce_part_ports_tb.sv > $(BUILD)/verilate_ports.log 2>&1

ports: $(BUILD)/obj_ports/Vsce_part_ports_tb
	cd $(ROOT) && status=0; for run in $(PORTS_RUNS); do \
	  $(BUILD)/obj_ports/Vsce_part_ports_tb $$run +period_ns=0.937 > $(BUILD)/ports.log 2>&1; \
	  last=$$(grep -v '^- ' $(BUILD)/ports.log | grep -v '^$$' | tail -1); \
	  echo "$$run: $$(grep '^sce_part ports' $(BUILD)/ports.log) $$last"; \
	  [ "$$last" = "BENCH PASS" ] || { grep "BENCH FAIL" $(BUILD)/ports.log | head -5; status=1; }; \
	done; exit $$status

# ----------------------------------------------------------------------
# Generic synthesis: hierarchy, latches and a rough cell count
# ----------------------------------------------------------------------

synth:
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/synth.log \
	  -p "read_liberty -lib $(ICG_LIB)" \
	  -p "read_liberty -lib $(RAM_LIB)" \
	  -p "read_slang $(filter %.sv,$(PART_RTL:%=$(ROOT)/rtl/%.sv)) --top sce_part" \
	  -p "hierarchy -check -top sce_part" \
	  -p "chformal -remove" \
	  -p "synth -top sce_part -flatten" \
	  -p "select -assert-none t:\$$dlatch t:\$$_DLATCH_*" \
	  -p "tee -o $(BUILD)/synth_stat.txt stat"
	grep -E "cells|_DFF|_SDFF|ICG|fakeram" $(BUILD)/synth_stat.txt

clean:
	rm -rf $(BUILD)/obj_gfmul_* $(BUILD)/obj_part $(BUILD)/obj_ports $(BUILD)/*.log $(BUILD)/*.hex \
	  $(BUILD)/*.vvp $(BUILD)/part_smoke.txt $(BUILD)/synth_stat.txt
