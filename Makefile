# ------------------------------------------------------------------
# Makefile   fracturer build and flow targets
# ------------------------------------------------------------------
SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN      := fracturer
BUILD       := build/$(DESIGN)
STAMPS      := $(BUILD)/stamps
LOGS        := $(BUILD)/logs
REPORTS     := $(BUILD)/reports
THREADS     := 4

OPENROAD    := openroad -no_init -no_splash -threads $(THREADS) -exit
YOSYS       := yosys -q
SIGNOFF     := signoff

RTL_FILES   := $(shell jq -r '.files[]' design.json)
SDC_FILES   := $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl
LOAD        := flow/config.tcl flow/load.tcl

.PHONY: all synth floorplan scan place reports early check-floorplan check-floorplan-bad \
        check-sdc check-layout check-vt ci-flow clean FORCE

all: place

# ------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------
# Each stage waits on a stamp of its inputs' content, which flow/stamp.sh
# rewrites only when that content changes.
$(STAMPS)/synth: design.json $(RTL_FILES) FORCE
	@flow/stamp.sh $@ design.json $(RTL_FILES) flow/config.tcl flow/synth.tcl flow/abc.script

$(STAMPS)/floorplan: $(BUILD)/1_synth.v FORCE
	@flow/stamp.sh $@ $< $(LOAD) flow/floorplan.tcl flow/pdn.tcl flow/reserve_tracks.tcl

$(STAMPS)/scan: $(BUILD)/2_floorplan.odb FORCE
	@flow/stamp.sh $@ $< flow/config.tcl flow/scan_swap.tcl

$(STAMPS)/place: $(BUILD)/2_scan.odb FORCE
	@flow/stamp.sh $@ $< $(LOAD) flow/place.tcl $(SDC_FILES)

$(STAMPS)/reports: $(BUILD)/3_place.odb FORCE
	@flow/stamp.sh $@ $< $(LOAD) flow/report.tcl $(SDC_FILES)

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------
synth: $(BUILD)/1_synth.v
	DESIGN_FILE=$< $(OPENROAD) flow/check_vt.tcl 2>&1 | tail -1

floorplan: $(BUILD)/2_floorplan.odb
scan:      $(BUILD)/2_scan.odb
place:     $(BUILD)/3_place.odb reports check-vt

$(BUILD)/1_synth.v: $(STAMPS)/synth
	@mkdir -p $(LOGS)
	RTL_FILES="$(RTL_FILES)" $(YOSYS) -l $(LOGS)/1_synth.log -c flow/synth.tcl

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log | sed -n -E '/^(die|core|utilization|reserve_tracks)|ERROR/p'

$(BUILD)/2_scan.odb: $(STAMPS)/scan
	$(OPENROAD) flow/scan_swap.tcl 2>&1 | tee $(LOGS)/2_scan.log | sed -n -E '/^(SDFH|kept)|ERROR/p'

$(BUILD)/3_place.odb: $(STAMPS)/place
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/3_place.log | sed -n -E '/GPL-1014|RSZ-00(34|38|39)|DPL-0022|ERROR/p'

# ------------------------------------------------------------------
# Timing reports
# ------------------------------------------------------------------
# func and shift as the flow times them, and func as sign-off reads it.
reports: $(REPORTS)/3_place.done

$(REPORTS)/3_place.done: $(STAMPS)/reports
	for run in func:flow shift:flow func:signoff; do \
	    STAGE=3_place MODE=$${run%:*} VIEW=$${run#*:} $(OPENROAD) flow/report.tcl \
	        > $(LOGS)/3_place_$${run/:/_}.log 2>&1 || exit 1; \
	    cat $(REPORTS)/3_place_$${run/:/_}.summary; \
	done
	touch $@

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------
check-vt: $(BUILD)/3_place.odb
	DESIGN_FILE=$< $(OPENROAD) flow/check_vt.tcl 2>&1 | tail -1

check-sdc: $(BUILD)/3_place.odb
	for run in func:flow func:signoff shift:flow; do \
	    MODE=$${run%:*} VIEW=$${run#*:} $(OPENROAD) flow/check_sdc.tcl 2>&1 \
	        | sed -n '/^check_sdc/,$$p' || exit 1; \
	done

check-layout: $(BUILD)/3_place.odb
	STAGE=3_place $(OPENROAD) flow/check_layout.tcl 2>&1 | sed -n '/^check_layout/,$$p'

check-floorplan: $(BUILD)/3_place.odb
	FLOORPLAN_DB=$(BUILD)/2_scan.odb PLACED_DB=$< SETTINGS=flow/config.tcl \
	    $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | sed -n '/^check_floorplan/,$$p'

# Every bad case must make the floorplan check fail.
check-floorplan-bad: $(BUILD)/3_place.odb
	tclsh tests/cases/floorplan_bad/run.tcl

early: $(BUILD)/3_place.odb
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $< --out build/signoff/early

# ------------------------------------------------------------------
# Layout picture
# ------------------------------------------------------------------
PICTURE_STAGE ?= 3_place

picture: $(BUILD)/$(PICTURE_STAGE).odb
	mkdir -p build/pictures
	PICTURE_DB=$< PICTURE_BOXES=build/pictures/$(PICTURE_STAGE).boxes \
	    $(OPENROAD) scripts/dump_cells.tcl > /dev/null
	python3 scripts/layout_picture.py build/pictures/$(PICTURE_STAGE).boxes build/pictures/$(PICTURE_STAGE).png

# ------------------------------------------------------------------
# Verification
# ------------------------------------------------------------------
include tb/bench.mk

UNIT_BENCHES := regs lane clipper bank dist_merge

.PHONY: model-check units signoff-function ci picture scan-shift scan-shift-bad

model-check:
	$(MAKE) -C tests/model run

units:
	for unit in $(UNIT_BENCHES); do \
	    $(MAKE) -C tests/unit/$$unit || exit 1; \
	done

# Lock, design, bench and mutants, in a folder of their own
signoff-function:
	$(SIGNOFF) run signoff/$(DESIGN).toml --only lock,design,bench,mutants --out build/signoff/function

# ------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------
# The kit's sequential models get a fixed copy outside the work tree.
SCAN_DB       ?= $(BUILD)/6_final.odb
SCAN_CHAINS   ?= $(BUILD)/scan_chains.txt
SCAN_BUILD    ?= build/scan_shift
SCAN_KIT_COPY ?= /tmp/fracturer_scan_kit
SCAN_SEED     ?= 1

scan-shift:
	SCAN_DB=$(SCAN_DB) SCAN_CHAINS=$(SCAN_CHAINS) SCAN_BUILD=$(SCAN_BUILD) SCAN_KIT_COPY=$(SCAN_KIT_COPY) \
	    SCAN_SEED=$(SCAN_SEED) tclsh scripts/scan_shift.tcl

# Broken copies of SCAN_DB and SCAN_CHAINS must fail the scan shift
scan-shift-bad:
	SCAN_DB=$(SCAN_DB) SCAN_CHAINS=$(SCAN_CHAINS) tclsh tests/cases/scan_shift_bad/run.tcl

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------
ci-flow: place
	$(MAKE) check-sdc check-layout check-floorplan early

CI_STEPS := model-check units bench signoff-function ci-flow

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "ci: $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	        echo "ci: $$step failed"; \
	    fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ------------------------------------------------------------------
# Housekeeping
# ------------------------------------------------------------------
clean:
	rm -rf $(BUILD)
