# Testbench runs on the RTL of S3.1, outside sign-off

S31_SIM := $(MAKE) --no-print-directory -f tools/sim.mk SIM_DESIGN=$(S31_DESIGN) SIM_OUT=$(S31_DIR)/bench \
    SIM_DEFINES="PEX_N_STAGES=3 PEX_DUT_DEFAULTS"

.PHONY: s31-bench s31-bench-verilator s31-crossing-probe

# every run in Poppy
s31-bench: $(S31_SRC)/applied
	$(S31_SIM) sim-poppy

# every run in Verilator
s31-bench-verilator: $(S31_SRC)/applied
	$(S31_SIM) sim-verilator

# crossing probes bound into the RTL of S3.1
s31-crossing-probe: $(S31_SRC)/applied
	$(S31_SIM) crossing-probe PROBE_RTL="$(S31_RTL)" PROBE_FILES=$(S31_SRC)/tb/pex_crossing_probe.sv \
	    PROBE_HITS_RESTARTS="$(ECO_PROBE_HITS_RESTARTS)"
