# Netlist checks

SHELL := /bin/bash

NETLIST ?= build/synth/calamine_pex.v
CHECKS_DIR ?= build/checks
FANOUT_OPTIONS ?=

.PHONY: check-fanout

# schedule register fan-out, one stage a register
check-fanout:
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; python3 scripts/check_fanout.py $(NETLIST) $(FANOUT_OPTIONS) 2>&1 \
	    | tee $(CHECKS_DIR)/fanout_$(basename $(notdir $(NETLIST))).log

.PHONY: check-scan-coverage

# full scan: every functional flop of both clocks on a chain
# The list of flops on no chain goes to scan_coverage.tsv beside the log.
check-scan-coverage:
	@mkdir -p $(CHECKS_DIR)
	rm -f $(CHECKS_DIR)/scan_coverage.tsv
	set -o pipefail; python3 scripts/check_scan_coverage.py $(NETLIST) --clock clk --clock apb_pclk \
	    --report $(CHECKS_DIR)/scan_coverage.tsv 2>&1 | tee $(CHECKS_DIR)/scan_coverage.log

.PHONY: crossing-probe

# crossing coincidences, with the probes bound into the RTL
crossing-probe:
	$(MAKE) --no-print-directory -f tools/sim.mk crossing-probe
