# Netlist simulation in Poppy

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

NETLIST ?= build/synth/calamine_pex.v
NETSIM_ROOT ?= build/checks/sim
NETSIM_NAME ?= $(basename $(notdir $(NETLIST)))
NETSIM_DIR := $(NETSIM_ROOT)/$(NETSIM_NAME)
NETSIM_SEED ?= 1
NETSIM_THREADS ?= 4
KIT_REF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref

# kit models of the cells and both SRAMs
NETSIM_MODELS := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
                 $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                 $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# The cell models run without their specify blocks, from an unknown start.
NETSIM_RUN = poppy sim -f $(1) -nospecify --top $(2) --seed $(NETSIM_SEED) \
    --threads $(NETSIM_THREADS) --cache $(NETSIM_DIR)/cache

PLACED_DB ?= build/flow/placed.odb
PLACED_COPY := build/checks/placed.v

.PHONY: scan-shift xcheck placed-netlist

# list the sources of one bench
define netsim_files
mkdir -p $(NETSIM_DIR)
{ echo "--timescale 1ns/1ps"; \
  for file in $(NETSIM_MODELS) $(NETLIST) $(1); do echo $$file; done; } > $(NETSIM_DIR)/$(2).f
endef

# Pass only on the bench's own verdict line, so that a crash, a timeout or a
# compile error never reads as a pass.
define netsim_verdict
if grep -q -x '$(2)' $(1) && ! grep -q -E 'FAIL|ERROR|Error' $(1); then \
  echo "netsim: $(2) ($(NETLIST))"; \
else \
  echo "netsim: FAIL, see $(1)"; exit 1; \
fi
endef

scan-shift:
	@test -s $(NETLIST) || { echo "netsim: no netlist $(NETLIST)"; exit 1; }
	@$(call netsim_files,tb/scan_shift_tb.sv,scan_shift)
	python3 scripts/scan_lengths.py $(NETLIST) $(NETSIM_DIR)/scan_lengths.hex \
	    2>&1 | tee $(NETSIM_DIR)/scan_lengths.log
	/usr/bin/time -f "netsim: wall %e s, cpu %U s" \
	    $(call NETSIM_RUN,$(NETSIM_DIR)/scan_shift.f,scan_shift_tb) \
	    +lengths=$(NETSIM_DIR)/scan_lengths.hex 2>&1 | tee $(NETSIM_DIR)/scan_shift.log || true
	@$(call netsim_verdict,$(NETSIM_DIR)/scan_shift.log,SCAN SHIFT PASS 16 chains)

xcheck:
	@test -s $(NETLIST) || { echo "netsim: no netlist $(NETLIST)"; exit 1; }
	@$(call netsim_files,tb/reset_xcheck_tb.sv,reset_xcheck)
	/usr/bin/time -f "netsim: wall %e s, cpu %U s" \
	    $(call NETSIM_RUN,$(NETSIM_DIR)/reset_xcheck.f,reset_xcheck_tb) \
	    2>&1 | tee $(NETSIM_DIR)/reset_xcheck.log || true
	@$(call netsim_verdict,$(NETSIM_DIR)/reset_xcheck.log,RESET XCHECK PASS)

# Copy the placed database first, because the layout may be rewritten
# while the netlist is written.
placed-netlist:
	@mkdir -p build/checks
	cp $(PLACED_DB) build/checks/placed.odb
	{ echo "read_db build/checks/placed.odb"; echo "write_verilog $(PLACED_COPY)"; } \
	    > build/checks/placed_netlist.tcl
	laypnr -threads 4 -no_splash -exit build/checks/placed_netlist.tcl
	@test -s $(PLACED_COPY)
