# Testbench runs on the ECO's patched RTL, outside sign-off

ECO_SIM := $(MAKE) --no-print-directory -f tools/sim.mk SIM_DESIGN=$(ECO_DESIGN) SIM_OUT=$(ECO_DIR)/bench

.PHONY: eco-bench eco-bench-verilator eco-stages-3 eco-crossing-probe

# every run in Poppy
eco-bench: $(ECO_SRC)/applied
	$(ECO_SIM) sim-poppy

# every run in Verilator
eco-bench-verilator: $(ECO_SRC)/applied
	$(ECO_SIM) sim-verilator

# every run with the design built at three stages
eco-stages-3: $(ECO_SRC)/applied
	$(ECO_SIM) sim-stages3

# crossing probes bound into the patched RTL, with the SATURATED coincidences
ECO_PROBE_HITS_RESTARTS := +probe_clip +probe_saturated

eco-crossing-probe: $(ECO_SRC)/applied
	$(ECO_SIM) crossing-probe PROBE_RTL="$(ECO_RTL)" PROBE_FILES=$(ECO_SRC)/tb/pex_crossing_probe.sv \
	    PROBE_HITS_RESTARTS="$(ECO_PROBE_HITS_RESTARTS)"
