# Version 1.2, clock gating on a new layout of version 1.1

V12_DIR := $(BUILD)/v1_2
V12_SRC := $(V12_DIR)/src
V12_STAMPS := $(V12_DIR)/stamps
V12_DESIGN := v1_2/design.json
V12_PATCHES := eco/rtl.patch v1_2/rtl.patch eco/tb.patch v1_2/tb.patch
V12_RTL := $(addprefix $(V12_SRC)/,$(RTL))
V12_SIGNOFF_CONFIG := signoff/$(TOP)_1_2.toml
V12_SYNTH_DIR := $(V12_DIR)/synth
V12_NETLIST := $(V12_SYNTH_DIR)/$(TOP).v
V12_FLOW := $(V12_DIR)/flow
V12_FINAL_NETLIST := $(V12_FLOW)/final.v
V12_CHECKS := $(V12_DIR)/checks
V12_HANDOFF := $(V12_DIR)/handoff

.PHONY: v12-src v12-synth v12-equiv v12-place v12 v12-equiv-final v12-floorplan v12-fanout \
    v12-netsim v12-handoff v12-scan-table v12-pictures v12-checks

# The synthesis and layout of version 1.2 run in a make of their own, which
# sets V12_SUBMAKE and takes only the rules of version 1.0 with the patched
# RTL, the layout settings of version 1.2 and its chain planner.
ifndef V12_SUBMAKE

# Patched copy of the RTL and the bench
# Each patch of version 1.1 applies before the one of version 1.2 to the
# same file, so the bench of 1.2 is that of 1.1 with two more runs.
$(V12_STAMPS)/src.sha: FORCE
	@$(STAMP) $@ $(RTL) $(wildcard tb/*.sv) $(V12_PATCHES)

$(V12_SRC)/applied: $(V12_STAMPS)/src.sha
	rm -rf $(V12_SRC)
	mkdir -p $(V12_SRC)
	cp -r rtl tb $(V12_SRC)/
	for patch in $(V12_PATCHES); do \
	    echo "v1_2: applying $$patch"; \
	    patch -d $(V12_SRC) -p1 --forward --no-backup-if-mismatch < $$patch; \
	done
	touch $@

v12-src: $(V12_SRC)/applied

V12_MAKE := $(MAKE) --no-print-directory V12_SUBMAKE=1 ECO_SUBMAKE=1 \
    SYNTH_DIR=$(V12_SYNTH_DIR) SYNTH_WORK=$(V12_DIR)/synthwork STAMPS=$(V12_STAMPS) \
    RTL="$(V12_RTL)" NETLIST=$(V12_NETLIST) FLOW_DIR=$(V12_FLOW) \
    FLOW_SETTINGS=v1_2/settings.tcl SCAN_CHAIN_SCRIPT=v1_2/scan_chains.py \
    SCAN_CHAIN_OPTIONS="--netlist $(V12_NETLIST) --liberty $(STDCELL_SLOW_LIB)" \
    FLOW_PICTURE=doc/images/calamine_pex_1_2_placed.png \
    ROUTE_PICTURE=doc/images/calamine_pex_1_2_routed.png

# Synthesis and its equivalence
v12-synth: $(V12_SRC)/applied
	$(V12_MAKE) synth

v12-equiv: v12-synth
	$(V12_MAKE) equiv

# Layout from the floorplan to GDS
v12-place: v12-synth
	$(V12_MAKE) place

v12: v12-synth
	$(V12_MAKE) place route gds
	test -s $(V12_FLOW)/final.def && test -s $(V12_FINAL_NETLIST) && test -s $(V12_FLOW)/final.gds

# Equivalence of the routed netlist with the patched RTL
v12-equiv-final: $(V12_SRC)/applied
	$(V12_MAKE) equiv-final FINAL_NETLIST=$(V12_FINAL_NETLIST) FINAL_EQUIV_DIR=$(V12_DIR)/flowwork/equiv

# Floorplan and scan rules on the placed and routed DEFs
v12-floorplan:
	$(V12_MAKE) check-floorplan check-floorplan-final

# Schedule fanout with scan inputs counted like other loads
v12-fanout:
	$(MAKE) --no-print-directory check-fanout NETLIST=$(V12_NETLIST) CHECKS_DIR=$(V12_CHECKS)/synth
	$(MAKE) --no-print-directory check-fanout NETLIST=$(V12_FINAL_NETLIST) CHECKS_DIR=$(V12_CHECKS)/final \
	    FANOUT_OPTIONS=--count-scan

# Scan shift and reset from X on the routed netlist
v12-netsim:
	$(MAKE) --no-print-directory scan-shift NETLIST=$(V12_FINAL_NETLIST) NETSIM_ROOT=$(V12_CHECKS)/sim
	$(MAKE) --no-print-directory xcheck NETLIST=$(V12_FINAL_NETLIST) NETSIM_ROOT=$(V12_CHECKS)/sim

# Hand-off views of version 1.2, checked against its sign-off run
v12-handoff:
	$(MAKE) --no-print-directory handoff FLOW_DIR=$(V12_FLOW) HANDOFF_DIR=$(V12_HANDOFF) \
	    STAMPS=$(V12_STAMPS)/handoff HANDOFF_SIGNOFF=$(BUILD)/signoff/$(TOP)_1_2

# Scan chain table of version 1.2
v12-scan-table:
	python3 scripts/scan_table.py --chains $(V12_FLOW)/scan_chains.csv --flops $(V12_FLOW)/4_scan_flops.csv \
	    --netlist $(V12_FINAL_NETLIST) --def $(V12_FLOW)/final.def \
	    --sdc $(FUNC_SDC) --shift-sdc $(SHIFT_SDC) --make-target v12-scan-table --out doc/scan_chains_1_2.rst

# Placed and routed pictures of version 1.2
v12-pictures:
	$(V12_MAKE) place-picture route-picture

# Every functional flop of both clocks on a chain
v12-scan-coverage:
	$(MAKE) --no-print-directory check-scan-coverage NETLIST=$(V12_FINAL_NETLIST) CHECKS_DIR=$(V12_CHECKS)

v12-checks: v12-floorplan v12-fanout v12-netsim v12-scan-coverage v12-equiv-final

endif
