# Testbench runs in Poppy and Verilator

# keep the including makefile's default goal
sim_default_goal := $(.DEFAULT_GOAL)

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

SIM_OUT ?= build/bench
SIM_JOBS ?= 4
SIM_SEED ?= 1
# macros for the bench, NAME or NAME=VALUE, none in the sign-off runs
SIM_DEFINES ?=
KIT_REF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
# design description, the ECO's for the patched RTL and bench
SIM_DESIGN ?= design.json

sim_design = $(shell python3 -c "import json; d = json.load(open('$(SIM_DESIGN)')); print($(1))")
SIM_RTL := $(call sim_design,' '.join(d['files']))
BENCH_TOP := $(call sim_design,d['bench']['top'])
BENCH_FILES := $(call sim_design,' '.join(d['bench']['files']))
RUN_COUNT := $(call sim_design,len(d['bench']['plusargs']))
CLK_PERIOD_NS := $(call sim_design,d['clocks'][0]['period_ns'])
# runs by their place in bench.plusargs, all by default
RUNS ?= $(shell seq 0 $$(( $(RUN_COUNT) - 1 )))
run_args = $(shell python3 -c "import json; print(json.load(open('$(SIM_DESIGN)'))['bench']['plusargs'][$(1)])") +period_ns=$(CLK_PERIOD_NS)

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

$(VERILATOR_BIN): $(SIM_RTL) $(BENCH_FILES) $(SIM_DESIGN) tools/sim.mk
	@mkdir -p $(VERILATOR_DIR)
	@echo "sim: building $(BENCH_TOP) in Verilator"
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= $(addprefix -D,$(SIM_DEFINES)) \
	    --x-initial unique --x-assign unique --top-module $(BENCH_TOP) \
	    --Mdir $(VERILATOR_DIR)/obj -o $(BENCH_TOP) -j $(SIM_JOBS) \
	    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=" \
	    $(SIM_MODELS) $(SIM_RTL) $(BENCH_FILES) > $(VERILATOR_DIR)/build.log 2>&1 \
	    || { grep -m 5 '%Error' $(VERILATOR_DIR)/build.log; exit 1; }

sim-build-verilator: $(VERILATOR_BIN)

sim-verilator: $(VERILATOR_BIN)
	@python3 -c "import json; print('\\n'.join(json.load(open('$(SIM_DESIGN)'))['bench']['plusargs']))" > $(VERILATOR_DIR)/runs.txt
	@echo "sim: $(words $(RUNS)) runs, at most $(SIM_JOBS) at a time"
	@for run in $(RUNS); do echo $$run; done \
	  | xargs -P $(SIM_JOBS) -I{} $(MAKE) -s -f tools/sim.mk verilator-run RUN={}
	@$(call sim_summary,$(VERILATOR_DIR))

verilator-run:
	@$(VERILATOR_BIN) +verilator+seed+$(SIM_SEED) $(call run_args,$(RUN)) > $(VERILATOR_DIR)/run.$(RUN).log 2>&1 || true

# Poppy, four-state, one compile and run per entry

POPPY_DIR := $(SIM_OUT)/poppy
POPPY_FILES := $(POPPY_DIR)/files.f

$(POPPY_FILES): $(SIM_RTL) $(BENCH_FILES) $(SIM_DESIGN) tools/sim.mk
	@mkdir -p $(POPPY_DIR)
	@{ echo "+define+FUNCTIONAL"; echo "+define+UNIT_DELAY="; echo "--timescale 1ns/1ps"; \
	   for define in $(SIM_DEFINES); do echo "+define+$$define"; done; \
	   for file in $(SIM_MODELS) $(SIM_RTL) $(BENCH_FILES); do echo $$file; done; } > $@

sim-poppy: $(POPPY_FILES)
	@python3 -c "import json; print('\\n'.join(json.load(open('$(SIM_DESIGN)'))['bench']['plusargs']))" > $(POPPY_DIR)/runs.txt
	@echo "sim: $(words $(RUNS)) runs in Poppy, at most $(SIM_JOBS) at a time"
	@for run in $(RUNS); do echo $$run; done \
	  | xargs -P $(SIM_JOBS) -I{} $(MAKE) -s -f tools/sim.mk poppy-run RUN={}
	@$(call sim_summary,$(POPPY_DIR))

poppy-run:
	@/usr/bin/time -f "- wall %e s, cpu %U s" -a -o $(POPPY_DIR)/run.$(RUN).time \
	  poppy sim -f $(POPPY_FILES) --top $(BENCH_TOP) --seed $(SIM_SEED) --threads 1 \
	  --cache $(POPPY_DIR)/cache $(call run_args,$(RUN)) > $(POPPY_DIR)/run.$(RUN).log 2>&1 || true
	@cat $(POPPY_DIR)/run.$(RUN).time >> $(POPPY_DIR)/run.$(RUN).log; rm -f $(POPPY_DIR)/run.$(RUN).time

# The same runs with the dut at N_STAGES = 3, in their own folder. The bench
# takes the stage count from PEX_N_STAGES and reads tests/cases/stages3.

.PHONY: sim-stages3 sim-stages3-verilator

sim-stages3:
	@echo "sim: dut at N_STAGES = 3"
	@$(MAKE) -s -f tools/sim.mk sim-poppy SIM_OUT=$(SIM_OUT)/stages3 SIM_DEFINES=PEX_N_STAGES=3

sim-stages3-verilator:
	@echo "sim: dut at N_STAGES = 3"
	@$(MAKE) -s -f tools/sim.mk sim-verilator SIM_OUT=$(SIM_OUT)/stages3 SIM_DEFINES=PEX_N_STAGES=3

# Crossing probes bound into the RTL
# The probes read signals inside the design, so they are built with the RTL
# alone and stay out of design.json and the sign-off runs. PROBE_RTL takes a
# copy of the RTL instead. Each run names the coincidences it must reach,
# and a patched design can add to them.

PROBE_DIR := $(SIM_OUT)/crossing-probe
PROBE_RTL ?= $(SIM_RTL)
PROBE_FILES ?= tb/pex_crossing_probe.sv
PROBE_TESTS ?= restarts crossings
PROBE_HITS_RESTARTS ?= +probe_clip
PROBE_HITS_CROSSINGS ?= +probe_status +probe_levels
probe_hits_restarts := $(PROBE_HITS_RESTARTS)
probe_hits_crossings := $(PROBE_HITS_CROSSINGS)
PROBE_BIN := $(PROBE_DIR)/verilator/obj/$(BENCH_TOP)
PROBE_POPPY_FILES := $(PROBE_DIR)/poppy/files.f

.PHONY: crossing-probe crossing-probe-poppy probe-verilator-run probe-poppy-run

# pass only on the bench's verdict and the probes' own line in every run
define probe_verdict
failed=0; \
for test in $(PROBE_TESTS); do \
  log=$(1)/$$test.log; \
  grep -E '^PROBE|^- wall' $$log | sed "s/^/$$test: /" || true; \
  if grep -q -x 'BENCH PASS' $$log && grep -q -x 'CROSSING PROBE PASS' $$log; then \
    echo "$$test: PASS"; \
  else \
    echo "$$test: FAIL, see $$log"; grep -E 'BENCH FAIL|CROSSING PROBE FAIL' $$log || true; failed=1; \
  fi; \
done; \
[ $$failed -eq 0 ]
endef

$(PROBE_BIN): $(PROBE_RTL) $(PROBE_FILES) $(BENCH_FILES) tools/sim.mk
	@mkdir -p $(PROBE_DIR)/verilator
	@echo "sim: building $(BENCH_TOP) with the crossing probes in Verilator"
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -DPEX_PROBE $(addprefix -D,$(SIM_DEFINES)) \
	    --x-initial unique --x-assign unique --top-module $(BENCH_TOP) \
	    --Mdir $(PROBE_DIR)/verilator/obj -o $(BENCH_TOP) -j $(SIM_JOBS) \
	    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=" \
	    $(SIM_MODELS) $(PROBE_RTL) $(PROBE_FILES) $(BENCH_FILES) > $(PROBE_DIR)/verilator/build.log 2>&1 \
	    || { grep -m 5 '%Error' $(PROBE_DIR)/verilator/build.log; exit 1; }

crossing-probe: $(PROBE_BIN)
	@echo "sim: crossing probes, $(words $(PROBE_TESTS)) runs in Verilator"
	@for test in $(PROBE_TESTS); do echo $$test; done \
	  | xargs -P $(SIM_JOBS) -I{} $(MAKE) -s -f tools/sim.mk probe-verilator-run TEST={}
	@$(call probe_verdict,$(PROBE_DIR)/verilator)

probe-verilator-run:
	@/usr/bin/time -f "- wall %e s, cpu %U s" -o $(PROBE_DIR)/verilator/$(TEST).time \
	  $(PROBE_BIN) +verilator+seed+$(SIM_SEED) +test=$(TEST) +period_ns=$(CLK_PERIOD_NS) $(probe_hits_$(TEST)) \
	  > $(PROBE_DIR)/verilator/$(TEST).log 2>&1 || true
	@cat $(PROBE_DIR)/verilator/$(TEST).time >> $(PROBE_DIR)/verilator/$(TEST).log

$(PROBE_POPPY_FILES): $(PROBE_RTL) $(PROBE_FILES) $(BENCH_FILES) tools/sim.mk
	@mkdir -p $(PROBE_DIR)/poppy
	@{ echo "+define+FUNCTIONAL"; echo "+define+UNIT_DELAY="; echo "+define+PEX_PROBE"; echo "--timescale 1ns/1ps"; \
	   for define in $(SIM_DEFINES); do echo "+define+$$define"; done; \
	   for file in $(SIM_MODELS) $(PROBE_RTL) $(PROBE_FILES) $(BENCH_FILES); do echo $$file; done; } > $@

crossing-probe-poppy: $(PROBE_POPPY_FILES)
	@echo "sim: crossing probes, $(words $(PROBE_TESTS)) runs in Poppy"
	@for test in $(PROBE_TESTS); do echo $$test; done \
	  | xargs -P $(SIM_JOBS) -I{} $(MAKE) -s -f tools/sim.mk probe-poppy-run TEST={}
	@$(call probe_verdict,$(PROBE_DIR)/poppy)

probe-poppy-run:
	@/usr/bin/time -f "- wall %e s, cpu %U s" -o $(PROBE_DIR)/poppy/$(TEST).time \
	  poppy sim -f $(PROBE_POPPY_FILES) --top $(BENCH_TOP) --seed $(SIM_SEED) --threads 1 \
	  --cache $(PROBE_DIR)/poppy/cache +test=$(TEST) +period_ns=$(CLK_PERIOD_NS) $(probe_hits_$(TEST)) \
	  > $(PROBE_DIR)/poppy/$(TEST).log 2>&1 || true
	@cat $(PROBE_DIR)/poppy/$(TEST).time >> $(PROBE_DIR)/poppy/$(TEST).log

.DEFAULT_GOAL := $(sim_default_goal)
