# ------------------------------------------------------------------
# Makefile   unit bench of the seam crossbar and banks
# ------------------------------------------------------------------

ROOT    := $(abspath ../../..)
BUILD   := $(ROOT)/build/unit/bank
SEED    ?= 1
THREADS ?= 4

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------
# The wrappers instantiate library cells, so MODELS names their
# simulation models. STANDIN instead names one folder that holds
# clock_gate.sv, sram_256x64.sv and a macro model.
STANDIN ?=
MODELS  ?= $(ROOT)/rtl/models/ICGx1_ASAP7_75t_R.sv $(ROOT)/rtl/models/fakeram_256x64.sv

ifeq ($(STANDIN),)
CELLS := $(ROOT)/rtl/clock_gate.sv $(ROOT)/rtl/sram_256x64.sv $(MODELS)
else
CELLS := $(wildcard $(STANDIN)/*.sv)
endif

DESIGN := $(ROOT)/rtl/frac_pkg.sv $(ROOT)/rtl/seam_xbar.sv $(ROOT)/rtl/seam_bank.sv
BENCH  := seam_bank_tb.sv

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------
.PHONY: run lint clean

run: $(BUILD)/Vseam_bank_tb
	$(BUILD)/Vseam_bank_tb +seed=$(SEED)

$(BUILD)/Vseam_bank_tb: $(CELLS) $(DESIGN) $(BENCH)
	verilator --binary --timing --assert --timescale 1ns/1ps -j $(THREADS) -Wno-fatal \
	  --top-module seam_bank_tb -Mdir $(BUILD) \
	  $(CELLS) $(DESIGN) $(BENCH)

lint: $(CELLS) $(DESIGN)
	verilator --lint-only -Wall --top-module seam_xbar lint.vlt $(CELLS) $(ROOT)/rtl/frac_pkg.sv $(ROOT)/rtl/seam_xbar.sv
	verilator --lint-only -Wall --top-module seam_bank lint.vlt $(CELLS) $(ROOT)/rtl/frac_pkg.sv $(ROOT)/rtl/seam_bank.sv

clean:
	rm -rf $(BUILD)
