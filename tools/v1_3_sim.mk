# Testbench runs on the RTL of version 1.3, outside sign-off

V13_SIM := $(MAKE) --no-print-directory -f tools/sim.mk SIM_DESIGN=$(V13_DESIGN) SIM_OUT=$(V13_DIR)/bench

.PHONY: v13-bench v13-bench-verilator v13-stages-3 v13-crossing-probe

# every run in Poppy
v13-bench: $(V13_SRC)/applied
	$(V13_SIM) sim-poppy

# every run in Verilator
v13-bench-verilator: $(V13_SRC)/applied
	$(V13_SIM) sim-verilator

# every run with the design built at three stages
v13-stages-3: $(V13_SRC)/applied
	$(V13_SIM) sim-stages3

# crossing probes bound into the RTL of version 1.3, as for version 1.2
v13-crossing-probe: $(V13_SRC)/applied
	$(V13_SIM) crossing-probe PROBE_RTL="$(V13_RTL)" PROBE_FILES=$(V13_SRC)/tb/pex_crossing_probe.sv \
	    PROBE_HITS_RESTARTS="$(ECO_PROBE_HITS_RESTARTS)"
