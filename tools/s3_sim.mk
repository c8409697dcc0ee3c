# Testbench runs on the RTL of S3, outside sign-off

S3_SIM := $(MAKE) --no-print-directory -f tools/sim.mk SIM_DESIGN=$(S3_DESIGN) SIM_OUT=$(S3_DIR)/bench \
    SIM_DEFINES="PEX_N_STAGES=3 PEX_DUT_DEFAULTS"

.PHONY: s3-bench s3-bench-verilator s3-crossing-probe

# every run in Poppy
s3-bench: $(S3_SRC)/applied
	$(S3_SIM) sim-poppy

# every run in Verilator
s3-bench-verilator: $(S3_SRC)/applied
	$(S3_SIM) sim-verilator

# crossing probes bound into the RTL of S3
s3-crossing-probe: $(S3_SRC)/applied
	$(S3_SIM) crossing-probe PROBE_RTL="$(S3_RTL)" PROBE_FILES=$(S3_SRC)/tb/pex_crossing_probe.sv \
	    PROBE_HITS_RESTARTS="$(ECO_PROBE_HITS_RESTARTS)"
