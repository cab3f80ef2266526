# testbench builds and runs on the RTL, for work outside sign-off

BENCH_DIR      := build/tb
BENCH_JSON     := python3 -c 'import json, sys; d = json.load(open("design.json")); print(eval(sys.argv[1]))'
BENCH_RTL      := $(shell $(BENCH_JSON) '" ".join(d["files"])')
BENCH_FILES    := $(shell $(BENCH_JSON) '" ".join(d["bench"]["files"])')
BENCH_MODELS   := tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v
BENCH_CELLS    := $(BENCH_DIR)/cells/clock_gate.v
BENCH_SIM      := $(BENCH_DIR)/obj/Vmmu_tb
BENCH_PERIOD   ?= 1.25
BENCH_ARGS     ?=
KIT_SEQUENTIAL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: bench bench-build bench-one bench-clean

bench-build: $(BENCH_SIM)

# the kit models only the RVT clock gate; the LVT one has the same function
$(BENCH_CELLS): $(KIT_SEQUENTIAL)
	mkdir -p $(dir $@)
	awk '/^`ifdef _udp_def_altos_latch_$$/ {keep = 1} keep {print} keep && /^`endif/ {exit}' $< > $@
	awk '/^module ICGx1_ASAP7_75t_R /, /^endmodule/' $< | sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/' >> $@

$(BENCH_SIM): $(BENCH_RTL) $(BENCH_FILES) $(BENCH_MODELS) $(BENCH_CELLS) $(wildcard tests/cases/*.svh) design.json
	verilator --binary --timing -j 3 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  --top-module mmu_tb -Itests/cases -Mdir $(BENCH_DIR)/obj -o Vmmu_tb \
	  $(BENCH_CELLS) $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES)

# every run of design.json, one log each
bench: $(BENCH_SIM)
	mkdir -p $(BENCH_DIR)/logs
	@status=0; \
	$(BENCH_JSON) '"\n".join(d["bench"]["plusargs"])' > $(BENCH_DIR)/logs/runs.txt; \
	while read -r run; do \
	  name=$$(echo "$$run" | tr -d '+' | tr ' =' '_-'); \
	  start=$$(date +%s.%N); \
	  $(BENCH_SIM) $$run +period_ns=$(BENCH_PERIOD) $(BENCH_ARGS) > $(BENCH_DIR)/logs/$$name.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if grep -q '^BENCH PASS$$' $(BENCH_DIR)/logs/$$name.log && ! grep -q 'BENCH FAIL\|%Error' $(BENCH_DIR)/logs/$$name.log; \
	  then echo "pass $$name ($$seconds s)"; else echo "FAIL $$name ($$seconds s)"; status=1; fi; \
	  grep -h '^FIGURE\|^ERROR' $(BENCH_DIR)/logs/$$name.log | sed "s/^/  /"; \
	done < $(BENCH_DIR)/logs/runs.txt; \
	exit $$status

# one run: make bench-one RUN="+test=random +seed=4"
bench-one: $(BENCH_SIM)
	$(BENCH_SIM) $(RUN) +period_ns=$(BENCH_PERIOD) $(BENCH_ARGS)

bench-clean:
	rm -rf $(BENCH_DIR)/obj $(BENCH_DIR)/logs $(BENCH_CELLS)
