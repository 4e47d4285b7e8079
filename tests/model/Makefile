# ------------------------------------------------------------------
# Makefile   reference model testbench
# ------------------------------------------------------------------

ROOT    := $(abspath ../..)
BUILD   := $(ROOT)/build/model_tb
SOURCES := $(ROOT)/rtl/frac_pkg.sv $(ROOT)/model/frac_model_pkg.sv $(CURDIR)/model_tb.sv
CASES   ?= 400
SEED    ?= 1
THREADS ?= 4

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

.PHONY: run clean

# A run passes only with a zero exit and the pass line in its log
run: $(BUILD)/Vmodel_tb
	$(BUILD)/Vmodel_tb +cases=$(CASES) +seed=$(SEED) | tee $(BUILD)/run.log
	grep -q '^MODEL TB PASS' $(BUILD)/run.log

$(BUILD)/Vmodel_tb: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j $(THREADS) --top-module model_tb -Mdir $(BUILD) -o Vmodel_tb $(SOURCES)

clean:
	rm -rf $(BUILD)
