# Testbench runs on the RTL of version 1.2, outside sign-off

V12_SIM := $(MAKE) --no-print-directory -f tools/sim.mk SIM_DESIGN=$(V12_DESIGN) SIM_OUT=$(V12_DIR)/bench

.PHONY: v12-bench v12-bench-verilator v12-stages-3 v12-crossing-probe

# every run in Poppy
v12-bench: $(V12_SRC)/applied
	$(V12_SIM) sim-poppy

# every run in Verilator
v12-bench-verilator: $(V12_SRC)/applied
	$(V12_SIM) sim-verilator

# every run with the design built at three stages
v12-stages-3: $(V12_SRC)/applied
	$(V12_SIM) sim-stages3

# crossing probes bound into the RTL of version 1.2, as for version 1.1
v12-crossing-probe: $(V12_SRC)/applied
	$(V12_SIM) crossing-probe PROBE_RTL="$(V12_RTL)" PROBE_FILES=$(V12_SRC)/tb/pex_crossing_probe.sv \
	    PROBE_HITS_RESTARTS="$(ECO_PROBE_HITS_RESTARTS)"
