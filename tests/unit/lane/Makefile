# ------------------------------------------------------------------
# Makefile   unit benches of the fracture lane
# ------------------------------------------------------------------

ROOT      := $(abspath ../../..)
RTL       := $(ROOT)/rtl
BUILD     := $(ROOT)/build/unit/lane
THREADS   ?= 4
VERILATOR := verilator --binary --timing --assert -j $(THREADS) -MAKEFLAGS -s -Wno-fatal -Wno-lint -Wno-style
SEED      ?= 1
PLUSARGS  ?=

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

CELLS := $(RTL)/frac_pkg.sv $(RTL)/models/ICGx1_ASAP7_75t_R.sv $(RTL)/models/fakeram7_128x64.sv \
         $(RTL)/clock_gate.sv $(RTL)/sram_128x64.sv
LANE  := $(RTL)/size_divider.sv $(RTL)/pass_cutter.sv $(RTL)/pass_clipper.sv \
         $(RTL)/edge_list.sv $(RTL)/lane_loader.sv $(RTL)/lane_sweep.sv $(RTL)/frac_lane.sv

.PHONY: all edge_list lane lint clean

all: lint edge_list lane

# A run passes only with a zero exit and the pass line in its log
edge_list:
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module tb_edge_list --Mdir $(BUILD)/edge_list -o tb_edge_list \
	    $(CELLS) $(RTL)/edge_list.sv tb_edge_list.sv
	$(BUILD)/edge_list/tb_edge_list +seed=$(SEED) $(PLUSARGS) | tee $(BUILD)/edge_list_$(SEED).log
	grep -q "^PASS tb_edge_list" $(BUILD)/edge_list_$(SEED).log

lane:
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module tb_frac_lane --Mdir $(BUILD)/lane -o tb_frac_lane \
	    $(CELLS) $(LANE) tb_frac_lane.sv
	$(BUILD)/lane/tb_frac_lane +seed=$(SEED) $(PLUSARGS) | tee $(BUILD)/lane_$(SEED).log
	grep -q "^PASS tb_frac_lane" $(BUILD)/lane_$(SEED).log

# Verilator's full lint, then the elaboration that synthesis uses
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module frac_lane -Wno-UNUSEDPARAM \
	    $(CELLS) $(LANE)
	yosys -q -p "read_slang --top frac_lane --ignore-assertions $(CELLS) $(LANE)"

clean:
	rm -rf $(BUILD)
