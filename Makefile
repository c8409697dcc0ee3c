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
include flow/route.mk
include flow/handoff.mk
include scripts/checks.mk
include tools/netlist_sim.mk
include tools/mutant_proofs.mk
include eco/eco.mk
include tools/eco_sim.mk
include v1_2/v1_2.mk
include v1_3/v1_3.mk
include v1_4/v1_4.mk
include v1_5/v1_5.mk
include tools/v1_2_sim.mk
include tools/v1_3_sim.mk
include tools/v1_4_sim.mk
include tools/v1_3_equiv.mk
include tools/v1_2_mutant_proofs.mk
include tools/v1_3_mutant_proofs.mk
include s3/s3.mk
include tools/s3_sim.mk
include s3_1/s3_1.mk
include tools/s3_1_sim.mk
include tools/v1_4_mutant_proofs.mk

FLOW_DIR ?= $(BUILD)/flow
PLACED_DEF ?= $(FLOW_DIR)/placed.def

.DEFAULT_GOAL := all
.PHONY: all synth equiv equiv-final bench early clean-synth FORCE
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
	$(call EQUIV_RUN,$(NETLIST),$(EQUIV_DIR),)
	@touch $@

# Equivalence of the routed netlist with the RTL
# Shift is left to the scan shift simulation, so scan_en and test_mode are
# held at 0 here and scan_out is taken off both sides.
FINAL_NETLIST ?= $(FLOW_DIR)/final.v
FINAL_EQUIV_DIR ?= $(BUILD)/flowwork/equiv
FINAL_HELD_INPUTS := scan_en=0 test_mode=0

$(STAMPS)/final-netlist.sha: FORCE
	@$(STAMP) $@ $(FINAL_NETLIST)

equiv-final: $(FINAL_EQUIV_DIR)/passed

$(FINAL_EQUIV_DIR)/passed: $(STAMPS)/final-netlist.sha $(STAMPS)/rtl.sha $(STAMPS)/equiv-setup.sha
	$(call EQUIV_RUN,$(FINAL_NETLIST),$(FINAL_EQUIV_DIR),$(FINAL_HELD_INPUTS))
	@touch $@

# Testbench through sign-off
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-bench -j $(THREADS)

# Testbench with the design built at three stages, outside sign-off
# Every version runs, each with all eight runs at once.
STAGES3_JOBS := 8
.PHONY: stages-3
stages-3:
	$(MAKE) -f tools/sim.mk sim-stages3 SIM_JOBS=$(STAGES3_JOBS)
	$(MAKE) --no-print-directory eco-stages-3 SIM_JOBS=$(STAGES3_JOBS)
	$(MAKE) --no-print-directory v12-stages-3 SIM_JOBS=$(STAGES3_JOBS)
	$(MAKE) --no-print-directory v13-stages-3 SIM_JOBS=$(STAGES3_JOBS)
	$(MAKE) --no-print-directory v14-stages-3 SIM_JOBS=$(STAGES3_JOBS)

# Constraints on the placed layout, else on the netlist
EARLY_INPUT = $(if $(wildcard $(PLACED_DEF)),$(PLACED_DEF),$(NETLIST))

early: $(STAMPS)/constraints.sha $(if $(wildcard $(PLACED_DEF)),,$(NETLIST_STAMP))
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT) --out $(SYNTH_WORK)/early -j $(THREADS)

# Continuous integration
# Each step is a target of its own, so that a failed one can be run again
# alone. Sign-off runs one at a time, each with its own output folder.
CI_JOBS := 8
CI_STEPS := ci-sim ci-synth ci-layout ci-floorplan ci-early ci-layout-signoff \
    ci-fanout ci-netsim ci-equiv ci-eco-bench ci-eco ci-eco-equiv ci-v12-bench ci-v12-checks \
    ci-s3-bench ci-s3 ci-s3-early ci-s3-checks ci-v13-bench ci-v13 ci-v13-early ci-v13-checks \
    ci-v14-bench ci-v14 ci-v14-checks ci-v15 ci-v15-checks ci-s31-bench ci-s31 ci-s31-early ci-s31-checks
CI_BENCH_CHECKS := lock,design,bench,mutants,coverage
CI_LAYOUT_CHECKS := placement,macros,grid,routing,antenna,slack,sdc,constrained,exceptions
FINAL_DEF := $(FLOW_DIR)/final.def

.PHONY: ci $(CI_STEPS) ci-bench ci-checks
ci:
	@for step in $(CI_STEPS); do \
	    echo "ci: $$step started $$(date +%T)"; \
	    start=$$(date +%s); \
	    $(MAKE) --no-print-directory $$step || { echo "ci: $$step FAILED"; exit 1; }; \
	    echo "ci: $$step passed in $$(( $$(date +%s) - start )) s"; \
	done
	@echo "ci: all steps passed"

# Testbench runs through sign-off beside the project's own
ci-sim:
	$(MAKE) --no-print-directory -j 2 ci-bench ci-checks

# Testbench, lock, mutants and coverage
ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_BENCH_CHECKS) --out $(BUILD)/signoff-ci -j $(CI_JOBS)

# Crossing probes, three stages and the mutant proofs of versions 1.0, 1.2 and 1.3
ci-checks: crossing-probe stages-3 mutant-proofs v12-mutant-proofs v13-mutant-proofs

# Synthesis and its equivalence, for versions 1.0, 1.2, S3, 1.3, 1.4 and S3.1
# side by side
ci-synth:
	$(MAKE) --no-print-directory -j 4 equiv v12-equiv s3-equiv v13-equiv v14-equiv s31-equiv

# Layout through detailed routing, with its final views and GDS
# Versions 1.0 and 1.2 are laid out side by side.
.PHONY: ci-layout-1.0
ci-layout:
	$(MAKE) --no-print-directory -j 2 ci-layout-1.0 v12

ci-layout-1.0: place route gds
	test -s $(FINAL_DEF) && test -s $(FINAL_NETLIST) && test -s $(FLOW_DIR)/final.gds

# Floorplan and scan rules on the placed layout
ci-floorplan: check-floorplan check-floorplan-final

# Constraints on the placed DEF
ci-early:
	test -s $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff-early -j $(CI_JOBS)

# Sign-off checks of the routed layout
# Misses listed in signoff/pending leave the verdict OPEN, which exits 0.
ci-layout-signoff:
	test -s $(FINAL_DEF)
	signoff run $(SIGNOFF_CONFIG) --only $(CI_LAYOUT_CHECKS) --out $(BUILD)/signoff-layout -j $(CI_JOBS)

# Schedule fanout before and after layout
ci-fanout:
	$(MAKE) --no-print-directory check-fanout NETLIST=$(NETLIST)
	$(MAKE) --no-print-directory check-fanout NETLIST=$(FINAL_NETLIST)

# Scan shift and reset from X on the routed netlist
ci-netsim:
	$(MAKE) --no-print-directory scan-shift NETLIST=$(FINAL_NETLIST)
	$(MAKE) --no-print-directory xcheck NETLIST=$(FINAL_NETLIST)
	$(MAKE) --no-print-directory check-scan-coverage NETLIST=$(FINAL_NETLIST)

# Equivalence of the routed netlist
ci-equiv: equiv-final

# Testbench of version 1.1 on the patched RTL, through sign-off
ci-eco-bench:
	$(MAKE) --no-print-directory eco-src
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-ci-eco -j $(CI_JOBS)

# ECO of version 1.1 on the routed layout, through detailed routing and GDS
ci-eco: eco
	test -s $(ECO_FLOW)/final.def && test -s $(ECO_FINAL_NETLIST) && test -s $(ECO_FLOW)/final.gds

# Equivalence of the patched netlist and the ECO's routed netlist with the
# patched RTL
ci-eco-equiv: eco-equiv eco-equiv-final eco-scan-coverage

# Testbench of version 1.2 through sign-off
ci-v12-bench:
	$(MAKE) --no-print-directory v12-src
	signoff run $(V12_SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-ci-v12 -j $(CI_JOBS)

# Floorplan, scan and fanout rules, scan shift, reset from X and the
# routed netlist's equivalence, on the layout of version 1.2
ci-v12-checks: v12-floorplan v12-fanout v12-netsim v12-scan-coverage v12-equiv-final

# Testbench of S3 through sign-off
ci-s3-bench:
	$(MAKE) --no-print-directory s3-src
	signoff run $(S3_SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-ci-s3 -j $(CI_JOBS)

# Layout of S3 through detailed routing and GDS
ci-s3: s3

# Constraints of S3 on its placed DEF
ci-s3-early:
	test -s $(S3_FLOW)/placed.def
	signoff run $(S3_SIGNOFF_CONFIG) --early $(S3_FLOW)/placed.def --out $(BUILD)/signoff-early-s3 -j $(CI_JOBS)

# Floorplan and scan rules, fanout, scan shift, reset from X and the routed
# netlist's equivalence, on the layout of S3
ci-s3-checks: s3-floorplan s3-fanout s3-netsim s3-scan-coverage s3-equiv-final

# Testbench of version 1.3 through sign-off
ci-v13-bench:
	$(MAKE) --no-print-directory v13-src
	signoff run $(V13_SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-ci-v13 -j $(CI_JOBS)

# Layout of version 1.3 through detailed routing and GDS, timed in both modes
ci-v13: v13

# Constraints of version 1.3 on its placed DEF
ci-v13-early:
	test -s $(V13_FLOW)/placed.def
	signoff run $(V13_SIGNOFF_CONFIG) --early $(V13_FLOW)/placed.def --out $(BUILD)/signoff-early-v13 -j $(CI_JOBS)

# Floorplan, spare, scan and fanout rules, scan shift, reset from X and the
# routed netlist's equivalence, on the layout of version 1.3
ci-v13-checks: v13-floorplan v13-fanout v13-netsim v13-scan-coverage v13-equiv-final

# Testbench of version 1.4 through sign-off
ci-v14-bench:
	$(MAKE) --no-print-directory v14-src
	signoff run $(V14_SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-ci-v14 -j $(CI_JOBS)

# Metal-only change of version 1.3's routed layout into 1.4, through
# incremental routing, both modes timed, and GDS
ci-v14: v14

# Floorplan, spare, scan and fanout rules, scan shift, reset from X and the
# routed netlist's equivalence, on the layout of version 1.4
ci-v14-checks: v14-floorplan v14-fanout v14-netsim v14-scan-coverage v14-equiv-final

# Metal-only change of version 1.4's routed layout into 1.5, which puts the
# two flops of 1.4's change on the scan chains, through incremental routing,
# both modes timed, GDS and chain data
ci-v15: v15

# Floorplan, spare, scan and fanout rules, scan shift, full scan, reset from
# X and the routed netlist's equivalence, on the layout of version 1.5
ci-v15-checks: v15-floorplan v15-fanout v15-netsim v15-scan-coverage v15-equiv-final

# Testbench of S3.1 through sign-off
ci-s31-bench:
	$(MAKE) --no-print-directory s31-src
	signoff run $(S31_SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-ci-s31 -j $(CI_JOBS)

# Layout of S3.1 through detailed routing and GDS
ci-s31: s31

# Constraints of S3.1 on its placed DEF
ci-s31-early:
	test -s $(S31_FLOW)/placed.def
	signoff run $(S31_SIGNOFF_CONFIG) --early $(S31_FLOW)/placed.def --out $(BUILD)/signoff-early-s31 -j $(CI_JOBS)

# Floorplan and scan rules, fanout, scan shift, reset from X and the routed
# netlist's equivalence, on the layout of S3.1
ci-s31-checks: s31-floorplan s31-fanout s31-netsim s31-scan-coverage s31-equiv-final

# Sign-off from a clean checkout
# Every stage of version 1.0 is rebuilt to GDS, the ECO of version 1.1 is
# made on it, 1.2, S3, 1.3 and S3.1 are laid out, the metal change of 1.4
# is made on 1.3 and that of 1.5 on 1.4. The eight sign-off runs then judge
# their layouts two at a time at the release bars, and the project's own
# scripts cover what the runs do not measure.
SIGNOFF_JOBS := 7
.PHONY: signoff signoff-1.0 signoff-1.1 signoff-1.2 signoff-s3 signoff-1.3 signoff-1.4 signoff-1.5 signoff-s3.1 \
    signoff-runs

signoff:
	$(MAKE) --no-print-directory synth place route gds eco v12 s3 v13 v14 v15 s31
	$(MAKE) --no-print-directory -j 2 signoff-runs
	$(MAKE) --no-print-directory -j 4 $(SIGNOFF_CHECKS)

# The project's scripts after the sign-off runs, one group for each version
# Each group runs in order, and four groups run side by side.
SIGNOFF_CHECKS := signoff-checks-1.0 signoff-checks-1.1 signoff-checks-1.2 signoff-checks-s3 \
    signoff-checks-1.3 signoff-checks-1.4 signoff-checks-1.5 signoff-checks-s3.1
.PHONY: $(SIGNOFF_CHECKS)

signoff-checks-1.0:
	$(MAKE) --no-print-directory ci-checks ci-floorplan ci-fanout ci-netsim ci-equiv handoff

signoff-checks-1.1:
	$(MAKE) --no-print-directory eco-crossing-probe eco-bench eco-equiv eco-checks eco-handoff

signoff-checks-1.2:
	$(MAKE) --no-print-directory v12-crossing-probe v12-bench v12-equiv v12-checks v12-handoff

signoff-checks-s3:
	$(MAKE) --no-print-directory s3-crossing-probe s3-bench s3-equiv s3-checks s3-handoff

signoff-checks-1.3:
	$(MAKE) --no-print-directory v13-crossing-probe v13-bench v13-equiv v13-checks v13-handoff \
	    v13-unit-table v13-spare-table v13-spare-broken v13-equiv-v12 v13-gated-banks

signoff-checks-1.4:
	$(MAKE) --no-print-directory v14-crossing-probe v14-bench v14-equiv v14-checks v14-handoff

signoff-checks-1.5:
	$(MAKE) --no-print-directory v15-checks v15-handoff

signoff-checks-s3.1:
	$(MAKE) --no-print-directory s31-crossing-probe s31-bench s31-equiv s31-checks s31-handoff

# At most two sign-off runs at a time, for memory
# Each run holds the release bars, so nothing may be open. The longest runs
# go first and S3, the shortest, last.
signoff-runs: signoff-1.5 signoff-1.4 signoff-1.3 signoff-1.2 signoff-s3.1 signoff-1.0 signoff-1.1 signoff-s3

signoff-1.0:
	signoff run $(SIGNOFF_CONFIG) --release -j $(SIGNOFF_JOBS)

signoff-1.1:
	signoff run $(ECO_SIGNOFF_CONFIG) --release -j $(SIGNOFF_JOBS)

signoff-1.2:
	signoff run $(V12_SIGNOFF_CONFIG) --release -j $(SIGNOFF_JOBS)

signoff-s3:
	signoff run $(S3_SIGNOFF_CONFIG) --release -j $(SIGNOFF_JOBS)

signoff-1.3:
	signoff run $(V13_SIGNOFF_CONFIG) --release -j $(SIGNOFF_JOBS)

signoff-1.4:
	signoff run $(V14_SIGNOFF_CONFIG) --release -j $(SIGNOFF_JOBS)

signoff-1.5:
	signoff run $(V15_SIGNOFF_CONFIG) --release -j $(SIGNOFF_JOBS)

signoff-s3.1:
	signoff run $(S31_SIGNOFF_CONFIG) --release -j $(SIGNOFF_JOBS)

clean-synth:
	rm -rf $(SYNTH_DIR) $(EQUIV_DIR) $(NETLIST_STAMP) $(STAMPS)/synth-setup.sha

FORCE:
