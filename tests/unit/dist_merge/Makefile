# ------------------------------------------------------------------
# Makefile   unit benches of the distributor and the merger
# ------------------------------------------------------------------

ROOT      := ../../..
RTL       := $(ROOT)/rtl
BUILD     := $(ROOT)/build/unit/dist_merge
THREADS   ?= 4
VERILATOR := verilator --binary --timing --assert -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style

DIST_RTL  ?= $(RTL)/fig_distributor.sv
MERGE_RTL ?= $(RTL)/shot_merger.sv
TAG       ?= main

.PHONY: all dist merge

all: dist merge

# ------------------------------------------------------------------
# Distributor
# ------------------------------------------------------------------
dist:
	mkdir -p $(BUILD)
	$(VERILATOR) -MAKEFLAGS -s --top-module dist_bench --Mdir $(BUILD)/dist_$(TAG) -o dist_bench \
	    $(RTL)/frac_pkg.sv $(RTL)/clock_gate.sv $(RTL)/models/ICGx1_ASAP7_75t_R.sv $(DIST_RTL) dist_bench.sv
	$(BUILD)/dist_$(TAG)/dist_bench | tee $(BUILD)/dist_$(TAG).log
	grep -q "^PASS dist_bench" $(BUILD)/dist_$(TAG).log

# ------------------------------------------------------------------
# Merger
# ------------------------------------------------------------------
merge:
	mkdir -p $(BUILD)
	for pass in 0 1; do \
	    $(VERILATOR) -MAKEFLAGS -s --top-module merge_bench -GPASS=$$pass --Mdir $(BUILD)/merge$${pass}_$(TAG) \
	        -o merge_bench $(RTL)/frac_pkg.sv $(RTL)/clock_gate.sv $(RTL)/models/ICGx1_ASAP7_75t_R.sv \
        $(MERGE_RTL) merge_bench.sv || exit 1; \
	    $(BUILD)/merge$${pass}_$(TAG)/merge_bench | tee $(BUILD)/merge$${pass}_$(TAG).log; \
	    grep -q "^PASS merge_bench" $(BUILD)/merge$${pass}_$(TAG).log || exit 1; \
	done
