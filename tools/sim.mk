# Testbench runs in Poppy and Verilator

# keep the including makefile's default goal
sim_default_goal := $(.DEFAULT_GOAL)

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

SIM_OUT ?= build/bench
SIM_JOBS ?= 4
SIM_SEED ?= 1
KIT_REF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref

sim_design = $(shell python3 -c "import json; d = json.load(open('design.json')); print($(1))")
SIM_RTL := $(call sim_design,' '.join(d['files']))
BENCH_TOP := $(call sim_design,d['bench']['top'])
BENCH_FILES := $(call sim_design,' '.join(d['bench']['files']))
RUN_COUNT := $(call sim_design,len(d['bench']['plusargs']))
CLK_PERIOD_NS := $(call sim_design,d['clocks'][0]['period_ns'])
# runs by their place in bench.plusargs, all by default
RUNS ?= $(shell seq 0 $$(( $(RUN_COUNT) - 1 )))
run_args = $(shell python3 -c "import json; print(json.load(open('design.json'))['bench']['plusargs'][$(1)])") +period_ns=$(CLK_PERIOD_NS)

# kit models of the SRAMs and the clock gate cell
SIM_MODELS := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
              $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
              $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

.PHONY: sim-verilator sim-poppy sim-build-verilator verilator-run poppy-run

# per-run verdict and seconds, from the last lines of each log
define sim_summary
total=0; failed=0; \
for run in $(RUNS); do \
  log=$(1)/run.$$run.log; \
  seconds=$$(grep -o -E '(Verilator: cpu|cpu) [0-9.]+ s' $$log | tail -1 | grep -o -E '[0-9.]+' || echo 0); \
  last=$$(grep -v -E '^- |^FIGURE |^$$' $$log | tail -1); \
  if grep -q 'BENCH FAIL' $$log || [ "$$last" != "BENCH PASS" ]; then \
    verdict="FAIL $$(grep -m 1 'BENCH FAIL' $$log || echo "$$last")"; failed=$$((failed + 1)); \
  else verdict=PASS; fi; \
  printf '%-40s %8.1f s  %s\n' "$$(sed -n "$$((run + 1))p" $(1)/runs.txt)" $$seconds "$$verdict"; \
  total=$$(echo "$$total + $$seconds" | bc); \
done; \
printf '%-40s %8.1f s  %s failed\n' total $$total $$failed; \
[ $$failed -eq 0 ]
endef

# Verilator, built with the options of the sign-off bench check

VERILATOR_DIR := $(SIM_OUT)/verilator
VERILATOR_BIN := $(VERILATOR_DIR)/obj/$(BENCH_TOP)

$(VERILATOR_BIN): $(SIM_RTL) $(BENCH_FILES) tools/sim.mk
	@mkdir -p $(VERILATOR_DIR)
	@echo "sim: building $(BENCH_TOP) in Verilator"
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
	    --x-initial unique --x-assign unique --top-module $(BENCH_TOP) \
	    --Mdir $(VERILATOR_DIR)/obj -o $(BENCH_TOP) -j $(SIM_JOBS) \
	    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=" \
	    $(SIM_MODELS) $(SIM_RTL) $(BENCH_FILES) > $(VERILATOR_DIR)/build.log 2>&1 \
	    || { grep -m 5 '%Error' $(VERILATOR_DIR)/build.log; exit 1; }

sim-build-verilator: $(VERILATOR_BIN)

sim-verilator: $(VERILATOR_BIN)
	@python3 -c "import json; print('\\n'.join(json.load(open('design.json'))['bench']['plusargs']))" > $(VERILATOR_DIR)/runs.txt
	@echo "sim: $(words $(RUNS)) runs, at most $(SIM_JOBS) at a time"
	@for run in $(RUNS); do echo $$run; done \
	  | xargs -P $(SIM_JOBS) -I{} $(MAKE) -s -f tools/sim.mk verilator-run RUN={}
	@$(call sim_summary,$(VERILATOR_DIR))

verilator-run:
	@$(VERILATOR_BIN) +verilator+seed+$(SIM_SEED) $(call run_args,$(RUN)) > $(VERILATOR_DIR)/run.$(RUN).log 2>&1 || true

# Poppy, four-state, one compile and run per entry

POPPY_DIR := $(SIM_OUT)/poppy
POPPY_FILES := $(POPPY_DIR)/files.f

$(POPPY_FILES): $(SIM_RTL) $(BENCH_FILES) tools/sim.mk
	@mkdir -p $(POPPY_DIR)
	@{ echo "+define+FUNCTIONAL"; echo "+define+UNIT_DELAY="; echo "--timescale 1ns/1ps"; \
	   for file in $(SIM_MODELS) $(SIM_RTL) $(BENCH_FILES); do echo $$file; done; } > $@

sim-poppy: $(POPPY_FILES)
	@python3 -c "import json; print('\\n'.join(json.load(open('design.json'))['bench']['plusargs']))" > $(POPPY_DIR)/runs.txt
	@echo "sim: $(words $(RUNS)) runs in Poppy, at most $(SIM_JOBS) at a time"
	@for run in $(RUNS); do echo $$run; done \
	  | xargs -P $(SIM_JOBS) -I{} $(MAKE) -s -f tools/sim.mk poppy-run RUN={}
	@$(call sim_summary,$(POPPY_DIR))

poppy-run:
	@/usr/bin/time -f "- wall %e s, cpu %U s" -a -o $(POPPY_DIR)/run.$(RUN).time \
	  poppy sim -f $(POPPY_FILES) --top $(BENCH_TOP) --seed $(SIM_SEED) --threads 1 \
	  --cache $(POPPY_DIR)/cache $(call run_args,$(RUN)) > $(POPPY_DIR)/run.$(RUN).log 2>&1 || true
	@cat $(POPPY_DIR)/run.$(RUN).time >> $(POPPY_DIR)/run.$(RUN).log; rm -f $(POPPY_DIR)/run.$(RUN).time

.DEFAULT_GOAL := $(sim_default_goal)
