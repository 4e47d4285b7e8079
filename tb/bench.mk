# ------------------------------------------------------------------
# bench.mk   testbench build and runs under Verilator
# ------------------------------------------------------------------

BENCH_BUILD  := build/bench
BENCH_TOP    := $(shell jq -r '.bench.top' design.json)
BENCH_FILES  := $(shell jq -r '.files[], .bench.files[]' design.json)
BENCH_MODELS := $(wildcard rtl/models/*.sv)
BENCH_PERIOD := $(shell jq -r '.clocks[0].period_ns' design.json)
BENCH_SIM    := $(BENCH_BUILD)/obj/$(BENCH_TOP)

.PHONY: bench bench-build

bench-build: $(BENCH_SIM)

# Warnings are reported in the build log and never stop the build
$(BENCH_SIM): $(BENCH_FILES) $(BENCH_MODELS) design.json
	mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -j $(THREADS) -Wno-fatal --top-module $(BENCH_TOP) \
	  -Mdir $(BENCH_BUILD)/obj -o $(BENCH_TOP) \
	  $(BENCH_MODELS) $(BENCH_FILES) > $(BENCH_BUILD)/build.log 2>&1 \
	  || { tail -n 40 $(BENCH_BUILD)/build.log; exit 1; }

# Every run must end with BENCH PASS, ignoring the simulator's own report lines
bench: $(BENCH_SIM)
	@jq -r '.bench.plusargs[]' design.json > $(BENCH_BUILD)/runs.txt; \
	failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_BUILD)/$$name.log; \
	  start=$$(date +%s%N); \
	  $(BENCH_SIM) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    printf 'PASS  %-28s %6d ms\n' "$$name" "$$milliseconds"; \
	  else \
	    printf 'FAIL  %-28s %6d ms  %s\n' "$$name" "$$milliseconds" "$$log"; \
	    failed=1; \
	  fi; \
	done < $(BENCH_BUILD)/runs.txt; \
	exit $$failed
