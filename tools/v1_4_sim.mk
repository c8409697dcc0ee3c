# Testbench runs on the RTL of version 1.4, outside sign-off

V14_SIM := $(MAKE) --no-print-directory -f tools/sim.mk SIM_DESIGN=$(V14_DESIGN) SIM_OUT=$(V14_DIR)/bench

.PHONY: v14-bench v14-bench-verilator v14-stages-3 v14-crossing-probe

# every run in Poppy
v14-bench: $(V14_SRC)/applied
	$(V14_SIM) sim-poppy

# every run in Verilator
v14-bench-verilator: $(V14_SRC)/applied
	$(V14_SIM) sim-verilator

# every run with the design built at three stages
v14-stages-3: $(V14_SRC)/applied
	$(V14_SIM) sim-stages3

# crossing probes bound into the RTL of version 1.4, as for version 1.3
v14-crossing-probe: $(V14_SRC)/applied
	$(V14_SIM) crossing-probe PROBE_RTL="$(V14_RTL)" PROBE_FILES=$(V14_SRC)/tb/pex_crossing_probe.sv \
	    PROBE_HITS_RESTARTS="$(ECO_PROBE_HITS_RESTARTS)"
