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
THREADS     ?= 4
export FLOW_THREADS := $(THREADS)

OPENROAD    := openroad -no_init -no_splash -threads $(THREADS) -exit
YOSYS       := yosys -q
SIGNOFF     := signoff
PYTHON_EXE  ?= python3

RTL_FILES   := $(shell jq -r '.files[]' design.json)
SDC_FILES   := $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl
SETTINGS    := flow/config.tcl
COMMON      := $(foreach section,Design_and_machine Kit Corners Cells Routing_layers,$(SETTINGS)@$(section))
LOAD        := $(COMMON) flow/load.tcl

.PHONY: all synth floorplan scan ci-place place stitch tree cts grt power-sources route eco vt-swap final gds reports stage-reports check-derates check-derates-bad check-clock check-routing check-vt-final signoff layout-checks-bad early check-floorplan check-floorplan-bad \
        check-sdc check-layout check-vt clean FORCE

all: place

# ------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------
# Each stage waits on a stamp of its inputs' content, which flow/stamp.sh
# rewrites only when that content changes. A stage reads the common
# settings and its own sections of flow/config.tcl.
$(STAMPS)/synth: design.json $(RTL_FILES) FORCE
	@flow/stamp.sh $@ design.json $(RTL_FILES) $(COMMON) $(SETTINGS)@Synthesis flow/synth.tcl flow/abc.script

$(STAMPS)/floorplan: $(BUILD)/1_synth.v FORCE
	@flow/stamp.sh $@ $< $(LOAD) $(SETTINGS)@Floorplan $(SETTINGS)@Scan flow/floorplan.tcl flow/pdn.tcl flow/reserve_tracks.tcl

$(STAMPS)/scan: $(BUILD)/2_floorplan.odb FORCE
	@flow/stamp.sh $@ $< $(COMMON) $(SETTINGS)@Scan flow/scan_swap.tcl

$(STAMPS)/place: $(BUILD)/2_scan.odb FORCE
	@flow/stamp.sh $@ $< $(LOAD) $(SETTINGS)@Placement flow/place.tcl $(SDC_FILES)

$(STAMPS)/stitch: $(BUILD)/3_place.odb FORCE
	@flow/stamp.sh $@ $< $(COMMON) $(SETTINGS)@Scan flow/scan_lib.tcl flow/scan_stitch.tcl

$(STAMPS)/tree: $(BUILD)/3_scan.odb FORCE
	@flow/stamp.sh $@ $< $(LOAD) $(SETTINGS)@Clock_trees flow/cts.tcl flow/clock_gate_split.tcl flow/clock_trunk.tcl $(SDC_FILES)

$(STAMPS)/cts: $(BUILD)/4_1_tree.odb FORCE
	@flow/stamp.sh $@ $< $(LOAD) $(SETTINGS)@Scan $(SETTINGS)@Clock_trees $(SETTINGS)@Timing_repair flow/scan_lib.tcl flow/cts_repair.tcl $(SDC_FILES)

$(STAMPS)/grt: $(BUILD)/4_cts.odb FORCE
	@flow/stamp.sh $@ $< $(LOAD) $(SETTINGS)@Clock_trees $(SETTINGS)@Timing_repair $(SETTINGS)@Routing flow/global_route.tcl flow/route_repair.tcl scripts/trunk_nets.tcl $(SDC_FILES)

# ROUTE_END_ITERATION stops detailed routing after that many passes,
# for a first look at a dirty route. Its value is part of the stamp.
ROUTE_END_ITERATION ?=
export ROUTE_END_ITERATION

$(STAMPS)/drt: $(BUILD)/5_1_grt.odb FORCE
	@mkdir -p $(STAMPS) && echo "$(ROUTE_END_ITERATION)" > $(STAMPS)/drt_limit.new
	@cmp -s $(STAMPS)/drt_limit.new $(STAMPS)/drt_limit || mv $(STAMPS)/drt_limit.new $(STAMPS)/drt_limit
	@flow/stamp.sh $@ $< $(LOAD) $(SETTINGS)@Routing flow/detail_route.tcl $(STAMPS)/drt_limit

$(STAMPS)/eco: $(BUILD)/5_2_route.odb FORCE
	@flow/stamp.sh $@ $< $(LOAD) $(SETTINGS)@Clock_trees $(SETTINGS)@Timing_repair $(SETTINGS)@Routing $(SETTINGS)@ECO \
	    flow/eco_extract.tcl flow/eco.tcl $(STAMPS)/drt_limit $(SDC_FILES)

$(STAMPS)/vt_swap: $(BUILD)/5_3_eco.odb FORCE
	@flow/stamp.sh $@ $< $(LOAD) $(SETTINGS)@Vt_swap flow/vt_swap.tcl $(SDC_FILES)

$(STAMPS)/final: $(BUILD)/5_4_vt_swaps.txt FORCE
	@flow/stamp.sh $@ $< $(BUILD)/5_3_eco.odb $(LOAD) $(SETTINGS)@Routing flow/final.tcl

$(STAMPS)/reports: $(BUILD)/3_place.odb FORCE
	@flow/stamp.sh $@ $< $(LOAD) $(SETTINGS)@Clock_trees flow/report.tcl $(SDC_FILES)

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------
synth: $(BUILD)/1_synth.v
	DESIGN_FILE=$< $(OPENROAD) flow/check_vt.tcl 2>&1 | tail -1

floorplan: $(BUILD)/2_floorplan.odb
scan:      $(BUILD)/2_scan.odb
ci-place:  $(BUILD)/3_1_unrepaired.odb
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

# CI's placement, without electrical repair
$(BUILD)/3_1_unrepaired.odb: $(STAMPS)/place
	PLACE_REPAIR=0 $(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/3_1_unrepaired.log | sed -n -E '/GPL-1014|DPL-0022|ERROR/p'

stitch: $(BUILD)/3_scan.odb
tree:   $(BUILD)/4_1_tree.odb
cts:    $(BUILD)/4_cts.odb
grt:    $(BUILD)/5_1_grt.odb
route:  $(BUILD)/5_2_route.odb
eco:    $(BUILD)/5_3_eco.odb
vt-swap: $(BUILD)/5_4_vt_swaps.txt
final:  $(BUILD)/6_final.odb
gds:    $(BUILD)/6_final.gds

$(BUILD)/3_scan.odb: $(STAMPS)/stitch
	$(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(LOGS)/3_scan.log | sed -n -E '/^(chain|core chains)|ERROR/p'

$(BUILD)/4_1_tree.odb: $(STAMPS)/tree
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/4_1_tree.log | sed -n -E '/^(cts|clock_gate_split|clock_trunk):|ERROR/p'

$(BUILD)/4_cts.odb: $(STAMPS)/cts
	$(OPENROAD) flow/cts_repair.tcl 2>&1 | tee $(LOGS)/4_cts.log | sed -n -E '/^(chain|core chains)|RSZ-00(34|38|39|40|41|59|60)|tns|wns|ERROR/p'

# The repair on the global route's parasitics reads them from a file in
# a session of its own.
$(BUILD)/5_1_grt.odb: $(STAMPS)/grt
	$(OPENROAD) flow/global_route.tcl 2>&1 | tee $(LOGS)/5_1_grt.log | sed -n -E '/^global_route:|GRT-0(096|101|103|111|115|116)|tns|wns|worst|ERROR/p'
	$(OPENROAD) flow/route_repair.tcl 2>&1 | tee $(LOGS)/5_1_grt_repair.log | sed -n -E '/RSZ-00(34|38|39|40|41|59|60)|tns|wns|worst|ERROR/p'

$(BUILD)/5_2_route.odb: $(STAMPS)/drt
	$(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(LOGS)/5_2_route.log | sed -n -E '/DRT-0199|Number of violations|ERROR/p'

# The ECO repairs on the routed wires, extracted in a session of their own.
$(BUILD)/5_3_eco.odb: $(STAMPS)/eco
	$(OPENROAD) flow/eco_extract.tcl > $(LOGS)/5_3_eco_extract.log 2>&1 || { tail -n 20 $(LOGS)/5_3_eco_extract.log; exit 1; }
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/5_3_eco.log | sed -n -E '/^eco:|^(tns|wns|worst)|Number of violations|ERROR/p'

# Faster Vt on the ECO's route, without a router. The session writes the
# list of swaps, which the final database takes.
$(BUILD)/5_4_vt_swaps.txt: $(STAMPS)/vt_swap
	$(OPENROAD) flow/vt_swap.tcl 2>&1 | tee $(LOGS)/5_4_vt_swap.log | sed -n -E '/^vt_swap:|ERROR/p'

# The final database, its DEF and its parasitics, from which the
# checks and the hand-off views are made
$(BUILD)/6_final.odb: $(STAMPS)/final
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(LOGS)/6_final.log | sed -n -E '/^final:|ERROR/p'

# The stream takes the kit's cell layouts and the platform's layer
# table, whose LEF paths are made relative to the DEF's folder. KLayout
# takes the format from the file's extension, so the partial stream
# also ends in .gds.
KLAYOUT_TECH := $(BUILD)/klayout.lyt

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(KLAYOUT_TECH) \
	    --lef-files $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	        $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	        $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
	    --reference-dir $(BUILD)
	GDS_ALLOW_EMPTY='fakeram.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(DESIGN) \
	    -rd in_def=$(BUILD)/6_final.def \
	    -rd in_files="$(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	    -rd seal_file="" -rd out_file=$(BUILD)/6_final_part.gds -rd tech_file=$(KLAYOUT_TECH) -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/6_gds.log 2>&1 || { tail -n 20 $(LOGS)/6_gds.log; exit 1; }
	mv $(BUILD)/6_final_part.gds $@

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

# A later stage's reports, for example make stage-reports STAGE=4_cts
STAGE ?= 4_cts

stage-reports: $(BUILD)/$(STAGE).odb
	for run in func:signoff shift:signoff; do \
	    STAGE=$(STAGE) MODE=$${run%:*} VIEW=$${run#*:} $(OPENROAD) flow/report.tcl \
	        > $(LOGS)/$(STAGE)_$${run/:/_}.log 2>&1 || exit 1; \
	    cat $(REPORTS)/$(STAGE)_$${run/:/_}.summary; \
	done

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------
# The checks of the placed design read the database of PLACED_STAGE,
# which CI sets to 3_1_unrepaired.
PLACED_STAGE ?= 3_place
PLACED_DB    := $(BUILD)/$(PLACED_STAGE).odb

check-vt: $(PLACED_DB)
	DESIGN_FILE=$< $(OPENROAD) flow/check_vt.tcl 2>&1 | tail -1

# The signoff view of each mode is also the one that the hand-off writes
# for the top.
check-sdc: $(PLACED_DB)
	for run in func:flow func:signoff shift:flow shift:signoff; do \
	    STAGE=$(PLACED_STAGE) MODE=$${run%:*} VIEW=$${run#*:} $(OPENROAD) flow/check_sdc.tcl 2>&1 \
	        | sed -n '/^check_sdc/,$$p' || exit 1; \
	done

check-layout: $(PLACED_DB)
	STAGE=$(PLACED_STAGE) $(OPENROAD) flow/check_layout.tcl 2>&1 | sed -n '/^check_layout/,$$p'

check-floorplan: $(PLACED_DB)
	FLOORPLAN_DB=$(BUILD)/2_scan.odb PLACED_DB=$< SETTINGS=flow/config.tcl \
	    $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | sed -n '/^check_floorplan/,$$p'

# Every bad case must make the floorplan check fail.
check-floorplan-bad: $(BUILD)/3_place.odb
	tclsh tests/cases/floorplan_bad/run.tcl

# Derates as the timer reads them, in both modes
check-derates: $(PLACED_DB)
	for mode in func shift; do \
	    DERATE_DB=$< MODE=$$mode WRITTEN_SDC=$(REPORTS)/derates_$$mode.sdc \
	        $(OPENROAD) scripts/check_derates.tcl 2>&1 | sed -n '/^check_derates/,$$p' || exit 1; \
	done

check-derates-bad: $(BUILD)/3_place.odb
	tests/cases/derates_bad/run.sh $<

early: $(PLACED_DB)
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $< -j $(THREADS) --out build/signoff/early

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------
# The project's own checks on the final layout measure what the sign-off
# command does not: clock slew at every tree pin and core skew at each
# mode and corner, the trunk's share of M5 and M6, the free M7 tracks,
# the SLVT share, the derates, the scan chains and the four-state reset.
FINAL_DB   := $(BUILD)/6_final.odb
FINAL_SPEF := $(BUILD)/6_final.spef

check-clock: $(FINAL_DB)
	for run in func:slow func:fast shift:slow shift:fast; do \
	    CLOCK_DB=$(FINAL_DB) SPEF=$(FINAL_SPEF) MODE=$${run%:*} CORNER=$${run#*:} \
	        $(OPENROAD) scripts/check_clock.tcl > $(LOGS)/check_clock_$${run/:/_}.log 2>&1; \
	    status=$$?; \
	    sed -n '/^check_clock/,$$p' $(LOGS)/check_clock_$${run/:/_}.log; \
	    test $$status -eq 0 || failed=1; \
	done; \
	test -z "$$failed"

check-routing: $(FINAL_DB)
	ROUTED_DB=$(FINAL_DB) ROUTED_DEF=$(BUILD)/6_final.def $(OPENROAD) scripts/check_routing.tcl \
	    > $(LOGS)/check_routing.log 2>&1; status=$$?; \
	    sed -n '/^check_routing/,$$p' $(LOGS)/check_routing.log; exit $$status

check-vt-final: $(FINAL_DB)
	DESIGN_FILE=$< $(OPENROAD) flow/check_vt.tcl 2>&1 | tail -1

# Bad cases of the clock and routing checks, which need the final layout
layout-checks-bad: $(FINAL_DB)
	tests/cases/layout_checks_bad/run.sh

OWN_CHECKS := check-clock check-routing check-vt-final check-derates check-floorplan fourstate scan-shift \
              check-pin-order check-derates-bad layout-checks-bad fourstate-bad scan-shift-bad check-pin-order-bad

# The drop analysis's feed points follow the final outline's M9 straps.
power-sources: $(FINAL_DB)
	POWER_DB=$(FINAL_DB) SOURCES_FILE=signoff/power_sources.toml $(OPENROAD) scripts/power_sources.tcl 2>&1 \
	    | sed -n '/^power_sources/p'

# The sign-off command on the whole design runs beside the own checks,
# since its timing group alone takes over an hour at this size. Its
# output goes to a log beside its folder, which each run empties.
SIGNOFF_LOG := build/signoff/$(DESIGN).log
# make signoff SIGNOFF_FLAGS=--record writes the run's figures to
# runs/signoff.csv, for a run that becomes the reference.
SIGNOFF_FLAGS ?=

# make -n runs a recipe line that names $(MAKE) itself, which would start
# the sign-off command. Through a variable the line is only printed.
OWN_CHECK_MAKE = $(MAKE) --no-print-directory

signoff: $(BUILD)/6_final.gds power-sources
	@mkdir -p build/signoff; \
	$(SIGNOFF) run signoff/$(DESIGN).toml $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN) > $(SIGNOFF_LOG) 2>&1 & \
	signoff_pid=$$!; \
	failed=""; \
	for check in $(OWN_CHECKS); do \
	    echo "signoff: $$check"; \
	    $(OWN_CHECK_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	wait $$signoff_pid || failed="$$failed signoff"; \
	tail -n 60 $(SIGNOFF_LOG); \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every own check passed"

# ------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------
# The views that the top receives, made from one run's final database
# into build/handoff. RUN names the run, by default after the folder
# that build/ points to, and each view records the commit checked out
# when it was made.
HANDOFF     := build/handoff
RUN         ?= $(notdir $(realpath build))
COMMIT       = $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD -- || echo -modified)
HANDOFF_ENV  = HANDOFF_RUN=$(RUN) HANDOFF_COMMIT=$(COMMIT)

# A final database copied from another run has no flow behind it here,
# and make handoff FINAL_VIEWS= takes it as it stands.
FINAL_VIEWS ?= $(BUILD)/6_final.gds

HANDOFF_SCRIPTS := flow/handoff.tcl flow/handoff_sdc.tcl flow/pin_order.tcl flow/timing_model.tcl \
                   flow/handoff_readme.tcl scripts/check_pin_order.tcl
CHECK_PIN_ORDER := PIN_FILE=$(HANDOFF)/fracturer.pins PIN_LEF=$(HANDOFF)/fracturer.lef PIN_DB=$(FINAL_DB)

.PHONY: handoff check-pin-order check-pin-order-bad

handoff: $(HANDOFF)/README

# Netlists, abstract, parasitics and layout; the SDC of each mode; the
# pin order from the functional SDC; one Liberty view a corner and a
# session; the check of the pin order; the list of views last.
$(HANDOFF)/README: $(FINAL_VIEWS) $(HANDOFF_SCRIPTS) $(SDC_FILES) flow/config.tcl signoff/pending
	@mkdir -p $(HANDOFF) $(LOGS)
	rm -f $@
	$(HANDOFF_ENV) $(OPENROAD) flow/handoff.tcl 2>&1 | tee $(LOGS)/handoff.log | sed -n -E '/^handoff:|ERROR/p'
	for mode in func shift; do \
	    MODE=$$mode $(HANDOFF_ENV) $(OPENROAD) flow/handoff_sdc.tcl 2>&1 | tee $(LOGS)/handoff_sdc_$$mode.log \
	        | sed -n -E '/^handoff_sdc:|ERROR/p' || exit 1; \
	done
	$(HANDOFF_ENV) $(OPENROAD) flow/pin_order.tcl 2>&1 | tee $(LOGS)/handoff_pins.log | sed -n -E '/^pin_order:|ERROR/p'
	for corner in slow fast; do \
	    CORNER=$$corner $(HANDOFF_ENV) $(OPENROAD) flow/timing_model.tcl 2>&1 | tee $(LOGS)/handoff_lib_$$corner.log \
	        | sed -n -E '/^timing_model:|ERROR/p' || exit 1; \
	done
	$(CHECK_PIN_ORDER) $(OPENROAD) scripts/check_pin_order.tcl 2>&1 | tee $(LOGS)/check_pin_order.log \
	    | sed -n '/^check_pin_order/,$$p'
	$(HANDOFF_ENV) tclsh flow/handoff_readme.tcl

check-pin-order: $(HANDOFF)/README
	$(CHECK_PIN_ORDER) $(OPENROAD) scripts/check_pin_order.tcl 2>&1 | sed -n '/^check_pin_order/,$$p'

# Every bad pin order file must fail the check
check-pin-order-bad: $(HANDOFF)/README
	$(CHECK_PIN_ORDER) tclsh tests/cases/pin_order_bad/run.tcl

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

.PHONY: model-check units signoff-function fourstate fourstate-bad ci picture scan-shift scan-shift-bad

model-check:
	$(MAKE) -C tests/model run THREADS=$(THREADS)

units:
	for unit in $(UNIT_BENCHES); do \
	    $(MAKE) -C tests/unit/$$unit THREADS=$(THREADS) || exit 1; \
	done

# Lock, design, bench, coverage and mutants, in a folder of their own
signoff-function:
	$(SIGNOFF) run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	    --out build/signoff/function

# Netlist from unknown flops through both resets in Icarus
fourstate: $(BUILD)/1_synth.v
	python3 scripts/check_fourstate.py $<

# The check must fail on a netlist whose shot0_tvalid flop lost its reset
fourstate-bad: $(BUILD)/1_synth.v
	python3 tests/cases/fourstate_bad/run.py $<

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
# CI runs three lanes side by side, each at its own pinned thread count:
# the sign-off function run, the flow through placement without repair
# followed by early, and the benches followed by the checks of that
# placement. Each step logs to build/ci/STEP.log and leaves its status
# and time in build/ci/STEP.result.
CI_SIGNOFF_THREADS ?= 6
CI_FLOW_THREADS    ?= 3
CI_TEST_THREADS    ?= 3
CI_LOGS            := build/ci
CI_FLOW            := synth floorplan scan ci-place
# The Vt check stays with make place, since CI's placement has no repair
# and so no SLVT cell that could fail it.
CI_CHECKS          := check-layout check-sdc check-derates check-floorplan
CI_FLOW_LANE       := $(CI_FLOW) early
CI_TEST_LANE       := model-check units bench $(CI_CHECKS)
CI_STEPS           := signoff-function $(CI_FLOW_LANE) $(CI_TEST_LANE)

ci_threads = $(if $(filter $1,$(CI_FLOW_LANE)),$(CI_FLOW_THREADS),$(if $(filter $1,$(CI_TEST_LANE)),$(CI_TEST_THREADS),$(CI_SIGNOFF_THREADS)))

# Each lane is a chain of steps, so that make runs one step of each at
# a time. The checks also wait for the placement.
ci-step-floorplan:       ci-step-synth
ci-step-scan:            ci-step-floorplan
ci-step-ci-place:        ci-step-scan
ci-step-early:           ci-step-ci-place
ci-step-units:           ci-step-model-check
ci-step-bench:           ci-step-units
ci-step-check-layout:    ci-step-bench ci-step-ci-place
ci-step-check-sdc:       ci-step-check-layout
ci-step-check-derates:   ci-step-check-sdc
ci-step-check-floorplan: ci-step-check-derates

# A step always ends well for make, so that the lanes go on. A flow step
# or check after a failed flow step is not run, which its result says.
ci-step-%:
	@if [ -n "$(filter $*,$(CI_FLOW_LANE) $(CI_CHECKS))" ]; then \
	    for needed in $(CI_FLOW); do \
	        [ $$needed = $* ] && break; \
	        grep -qs '^0 ' $(CI_LOGS)/$$needed.result && continue; \
	        echo "skipped -" > $(CI_LOGS)/$*.result; \
	        echo "ci: $* not run, since $$needed did not pass"; \
	        exit 0; \
	    done; \
	fi; \
	start=$$(date +%s); \
	$(MAKE) --no-print-directory -j1 THREADS=$(call ci_threads,$*) PLACED_STAGE=3_1_unrepaired $* \
	    > $(CI_LOGS)/$*.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$$status $$seconds" > $(CI_LOGS)/$*.result; \
	if [ $$status -eq 0 ]; then echo "ci: $* passed in $$seconds s"; else echo "ci: $* FAILED in $$seconds s"; fi

# Every step without a passing result counts as failed. Make's own
# messages go to make.log.
ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j3 ci-step-signoff-function ci-step-early ci-step-check-floorplan 2> $(CI_LOGS)/make.log; \
	passed=0; failed=0; \
	echo "ci: step                 seconds  result"; \
	for step in $(CI_STEPS); do \
	    status=none; seconds=-; \
	    [ -f $(CI_LOGS)/$$step.result ] && read status seconds < $(CI_LOGS)/$$step.result; \
	    case $$status in \
	        0)       result=passed ;; \
	        skipped) result="not run, a flow step before it failed" ;; \
	        none)    result="not run, see $(CI_LOGS)/make.log" ;; \
	        *)       result="FAILED, log in $(CI_LOGS)/$$step.log" ;; \
	    esac; \
	    printf 'ci: %-18s %9s  %s\n' $$step $$seconds "$$result"; \
	    if [ $$status = 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	for step in $(CI_STEPS); do \
	    if grep -qsv '^\(0\|skipped\) ' $(CI_LOGS)/$$step.result; then \
	        echo "ci: last lines of $$step"; \
	        tail -n 20 $(CI_LOGS)/$$step.log | sed 's/^/    /'; \
	    fi; \
	done; \
	echo "ci: wall time $$(( $$(date +%s) - start )) s, with $(CI_SIGNOFF_THREADS), $(CI_FLOW_THREADS) and $(CI_TEST_THREADS) threads in the lanes"; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ------------------------------------------------------------------
# Housekeeping
# ------------------------------------------------------------------
clean:
	rm -rf $(BUILD)
