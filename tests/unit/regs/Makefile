# ------------------------------------------------------------------
# Makefile   unit benches of the register port and cell wrappers
# ------------------------------------------------------------------

here    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
repo    := $(abspath $(here)/../../..)
RTL     ?= $(repo)/rtl
BUILD   ?= $(repo)/build/unit/regs
SIMS    ?= icarus verilator
SEED    ?= 1
THREADS ?= 4
BENCHES := tb_cells tb_bridge tb_regs_core tb_register_port
MODULES := reset_sync sync_2ff clock_gate sram_128x64 sram_256x64 ahb_bridge frac_regs

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------
# Icarus runs the kit's cell models. Verilator 5.046 evaluates the
# kit's flop primitives in one pass, so it runs the project's models.
kit_cells := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
own_cells := $(RTL)/models/ICGx1_ASAP7_75t_R.sv $(RTL)/models/DFFASRHQNx1_ASAP7_75t_R.sv
rams      := $(RTL)/models/fakeram7_128x64.sv $(RTL)/models/fakeram_256x64.sv
units     := $(foreach module,$(MODULES),$(RTL)/$(module).sv)
sources    = $(RTL)/frac_pkg.sv $(here)/$(1).sv $(units) $(rams)

icarus_flags    := -g2012 -gsupported-assertions -I$(here)
verilator_flags := --binary --timing --assert -j $(THREADS) -Wno-ZERODLY --timescale 1ns/1ps \
                   --x-assign unique --x-initial unique -I$(here)

# A bench passes when it prints its PASS line and no FAIL line
verdict = grep -q '^PASS $(2)$$' $(1) && ! grep -q '^FAIL' $(1) \
          && echo '$(3) $(2) passed' \
          || { grep -E '^FAIL|Error|error' $(1) | head -20; echo '$(3) $(2) FAILED'; exit 1; }

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------
.PHONY: all lint latches clean

all: $(foreach sim,$(SIMS),$(addprefix $(sim)-,$(BENCHES)))

icarus-%:
	@mkdir -p $(BUILD)/icarus
	@iverilog $(icarus_flags) -s $* -o $(BUILD)/icarus/$*.vvp $(call sources,$*) $(kit_cells) \
	    > $(BUILD)/icarus/$*.compile.log 2>&1 \
	    || { cat $(BUILD)/icarus/$*.compile.log; echo 'icarus $* FAILED to compile'; exit 1; }
	@vvp -n $(BUILD)/icarus/$*.vvp > $(BUILD)/icarus/$*.log 2>&1 || true
	@$(call verdict,$(BUILD)/icarus/$*.log,$*,icarus)

verilator-%:
	@mkdir -p $(BUILD)/verilator
	@verilator $(verilator_flags) -Mdir $(BUILD)/verilator/$* --top-module $* \
	    $(call sources,$*) $(own_cells) > $(BUILD)/verilator/$*.compile.log 2>&1 \
	    || { grep '%' $(BUILD)/verilator/$*.compile.log; echo 'verilator $* FAILED to compile'; exit 1; }
	@$(BUILD)/verilator/$*/V$* +verilator+rand+reset+2 +verilator+seed+$(SEED) \
	    > $(BUILD)/verilator/$*.log 2>&1 || true
	@$(call verdict,$(BUILD)/verilator/$*.log,$*,verilator)

lint:
	@for module in $(MODULES); do \
	    verilator --lint-only --quiet -Wall --timescale 1ns/1ps $(here)/lint.vlt --top-module $$module \
	        $(RTL)/frac_pkg.sv $(RTL)/$$module.sv -y $(RTL) -y $(RTL)/models \
	        || { echo "lint $$module FAILED"; exit 1; }; \
	    echo "lint $$module passed"; \
	done

# Every unit must elaborate without a latch
liberty := $(FLOW_HOME)/platforms/asap7/lib/NLDM
latches:
	@mkdir -p $(BUILD)
	@for module in $(MODULES); do \
	    yosys -q -l $(BUILD)/latches_$$module.log -p "read_liberty -lib $(liberty)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib; \
	        read_liberty -lib $(liberty)/fakeram7_128x64.lib; read_liberty -lib $(liberty)/fakeram_256x64.lib; \
	        read_slang $(RTL)/frac_pkg.sv $(RTL)/sync_2ff.sv $(RTL)/clock_gate.sv $(RTL)/$$module.sv; \
	        hierarchy -top $$module; proc; flatten; select -assert-none t:\$$dlatch t:\$$adlatch t:\$$dlatchsr" \
	        || { echo "latches $$module FAILED"; exit 1; }; \
	    echo "latches $$module none"; \
	done

clean:
	rm -rf $(BUILD)
