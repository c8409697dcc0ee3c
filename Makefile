# Calamine-PEX build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

TOP := calamine_pex
MACROS := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FUNC_SDC := constraints/$(TOP)_func.sdc
SHIFT_SDC := constraints/$(TOP)_shift.sdc
SIGNOFF_CONFIG := signoff/$(TOP).toml

BUILD := build
STAMPS := $(BUILD)/stamps
SYNTH_DIR := $(BUILD)/synth
SYNTH_WORK := $(BUILD)/synthwork
EQUIV_DIR := $(SYNTH_WORK)/equiv
NETLIST := $(SYNTH_DIR)/$(TOP).v
NETLIST_STAMP := $(STAMPS)/netlist.sha
STAMP := scripts/stamp.sh

SYNTH_THREADS := 8
THREADS := 4

include tools/tools.mk
include flow/flow.mk
-include flow/route.mk
include scripts/checks.mk
include tools/netlist_sim.mk

FLOW_DIR ?= $(BUILD)/flow
PLACED_DEF ?= $(FLOW_DIR)/placed.def

.DEFAULT_GOAL := all
.PHONY: all synth equiv bench early clean-synth FORCE
all: synth

# Content stamps
# Each stamp is rewritten only when the hash of its inputs changes, so a
# stage behind it is redone on a change of content and never on a date.
$(STAMPS)/rtl.sha: FORCE
	@$(STAMP) $@ $(RTL)

$(STAMPS)/synth-setup.sha: FORCE
	@$(STAMP) $@ $(SYNTH_SETUP_FILES) $(FUNC_SDC)

$(NETLIST_STAMP): $(NETLIST) FORCE
	@$(STAMP) $@ $(NETLIST)

$(STAMPS)/equiv-setup.sha: FORCE
	@$(STAMP) $@ $(EQUIV_SETUP_FILES) scripts/drop_ports.py

$(STAMPS)/constraints.sha: FORCE
	@$(STAMP) $@ $(FUNC_SDC) $(SHIFT_SDC) $(SIGNOFF_CONFIG)

# Synthesis
synth: $(NETLIST)

$(NETLIST): $(STAMPS)/rtl.sha $(STAMPS)/synth-setup.sha
	$(SYNTH_RUN)
	@test -s $@

# Equivalence of the netlist with the RTL
equiv: $(EQUIV_DIR)/passed

$(EQUIV_DIR)/passed: $(NETLIST_STAMP) $(STAMPS)/rtl.sha $(STAMPS)/equiv-setup.sha
	$(EQUIV_RUN)
	@touch $@

# Testbench through sign-off
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-bench -j $(THREADS)

# Constraints on the placed layout, else on the netlist
EARLY_INPUT = $(if $(wildcard $(PLACED_DEF)),$(PLACED_DEF),$(NETLIST))

early: $(STAMPS)/constraints.sha $(if $(wildcard $(PLACED_DEF)),,$(NETLIST_STAMP))
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT) --out $(SYNTH_WORK)/early -j $(THREADS)

# Continuous integration
# The testbench and its mutants through sign-off, then synthesis with its
# equivalence proof, the layout as far as the flow goes, early sign-off on
# the placed layout, and the project's own netlist and floorplan checks.
.PHONY: ci
ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff-ci -j $(THREADS)
	$(MAKE) synth equiv
	$(MAKE) place place-reports check-floorplan
	$(MAKE) early
	$(MAKE) placed-netlist
	$(MAKE) check-fanout NETLIST=$(NETLIST)
	$(MAKE) check-fanout NETLIST=build/checks/placed.v
	$(MAKE) scan-shift NETLIST=build/checks/placed.v
	$(MAKE) xcheck NETLIST=build/checks/placed.v

clean-synth:
	rm -rf $(SYNTH_DIR) $(EQUIV_DIR) $(NETLIST_STAMP) $(STAMPS)/synth-setup.sha

FORCE:
