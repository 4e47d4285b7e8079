# ------------------------------------------------------------------
# Makefile   unit bench of the pass clipper
# ------------------------------------------------------------------

ROOT      := ../../..
RTL       := $(ROOT)/rtl
BUILD     := $(ROOT)/build/unit/clipper
THREADS   ?= 4
VERILATOR := verilator --binary --timing --assert -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style

CLIPPER_RTL ?= $(RTL)/size_divider.sv $(RTL)/pass_cutter.sv $(RTL)/pass_clipper.sv
SEED        ?= 1
BATCHES     ?= 24
PLUSARGS    ?=
TAG         ?= main

.PHONY: all

all:
	mkdir -p $(BUILD)
	$(VERILATOR) -MAKEFLAGS -s --top-module clipper_bench --Mdir $(BUILD)/$(TAG) -o clipper_bench \
	    $(RTL)/frac_pkg.sv $(RTL)/clock_gate.sv $(RTL)/models/ICGx1_ASAP7_75t_R.sv $(CLIPPER_RTL) clipper_model.sv clipper_bench.sv
	$(BUILD)/$(TAG)/clipper_bench +seed=$(SEED) +batches=$(BATCHES) $(PLUSARGS) | tee $(BUILD)/$(TAG)_$(SEED).log
	grep -q "^PASS clipper_bench" $(BUILD)/$(TAG)_$(SEED).log
