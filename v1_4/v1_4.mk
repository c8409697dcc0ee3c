# Version 1.4, version 1.3 with the writer's restart after an input error
# repaired, on a new layout

V14_DIR := $(BUILD)/v1_4
V14_SRC := $(V14_DIR)/src
V14_STAMPS := $(V14_DIR)/stamps
V14_DESIGN := v1_4/design.json
V14_SETTINGS := v1_4/settings.tcl
V14_PATCHES := $(V13_PATCHES) v1_4/rtl.patch $(wildcard v1_4/tb.patch)
V14_RTL := $(addprefix $(V14_SRC)/,$(RTL))
V14_SIGNOFF_CONFIG := signoff/$(TOP)_1_4.toml
V14_SYNTH_DIR := $(V14_DIR)/synth
V14_NETLIST := $(V14_SYNTH_DIR)/$(TOP).v
V14_FLOW := $(V14_DIR)/flow
V14_FINAL_NETLIST := $(V14_FLOW)/final.v
V14_CHECKS := $(V14_DIR)/checks
V14_HANDOFF := $(V14_DIR)/handoff

.PHONY: v14-src v14-synth v14-equiv v14-place v14 v14-equiv-final v14-floorplan v14-fanout \
    v14-netsim v14-handoff v14-scan-table v14-spare-table v14-pictures v14-checks

# The synthesis and layout of version 1.4 run in a make of their own, with
# its RTL, the settings and shift-mode file of 1.3, and both modes timed.
ifndef V12_SUBMAKE

# Patched copy of the RTL and the bench
# The patches of 1.1, 1.2 and 1.3 apply first, so 1.4 differs from 1.3
# only by its own patches.
$(V14_STAMPS)/src.sha: FORCE
	@$(STAMP) $@ $(RTL) $(wildcard tb/*.sv) $(V14_PATCHES)

$(V14_SRC)/applied: $(V14_STAMPS)/src.sha
	rm -rf $(V14_SRC)
	mkdir -p $(V14_SRC)
	cp -r rtl tb $(V14_SRC)/
	for patch in $(V14_PATCHES); do \
	    echo "v1_4: applying $$patch"; \
	    patch -d $(V14_SRC) -p1 --forward --no-backup-if-mismatch < $$patch; \
	done
	touch $@

v14-src: $(V14_SRC)/applied

V14_MAKE := $(MAKE) --no-print-directory V12_SUBMAKE=1 ECO_SUBMAKE=1 \
    SYNTH_DIR=$(V14_SYNTH_DIR) SYNTH_WORK=$(V14_DIR)/synthwork STAMPS=$(V14_STAMPS) \
    RTL="$(V14_RTL)" NETLIST=$(V14_NETLIST) FLOW_DIR=$(V14_FLOW) \
    SHIFT_SDC=$(V13_SHIFT_SDC) SIGNOFF_CONFIG=$(V14_SIGNOFF_CONFIG) \
    FINAL_MODES="func=$(FUNC_SDC) shift=$(V13_SHIFT_SDC)" \
    FLOW_SETTINGS=$(V14_SETTINGS) SCAN_CHAIN_SCRIPT=v1_2/scan_chains.py \
    SCAN_CHAIN_OPTIONS="--netlist $(V14_NETLIST) --liberty $(STDCELL_SLOW_LIB)" \
    FLOW_PICTURE=doc/images/calamine_pex_1_4_placed.png \
    ROUTE_PICTURE=doc/images/calamine_pex_1_4_routed.png

# Synthesis and its equivalence
v14-synth: $(V14_SRC)/applied
	$(V14_MAKE) synth

v14-equiv: v14-synth
	$(V14_MAKE) equiv

# Layout from the floorplan to GDS
v14-place: v14-synth
	$(V14_MAKE) place

v14: v14-synth
	$(V14_MAKE) place route gds
	test -s $(V14_FLOW)/final.def && test -s $(V14_FINAL_NETLIST) && test -s $(V14_FLOW)/final.gds

# Equivalence of the routed netlist with the RTL of version 1.4
v14-equiv-final: $(V14_SRC)/applied
	$(V14_MAKE) equiv-final FINAL_NETLIST=$(V14_FINAL_NETLIST) FINAL_EQUIV_DIR=$(V14_DIR)/flowwork/equiv

# Floorplan, scan and spare rules on the placed and routed DEFs
v14-floorplan:
	$(V14_MAKE) check-floorplan check-floorplan-final

# Schedule fanout with scan inputs counted like other loads
v14-fanout:
	$(MAKE) --no-print-directory check-fanout NETLIST=$(V14_NETLIST) CHECKS_DIR=$(V14_CHECKS)/synth
	$(MAKE) --no-print-directory check-fanout NETLIST=$(V14_FINAL_NETLIST) CHECKS_DIR=$(V14_CHECKS)/final \
	    FANOUT_OPTIONS=--count-scan

# Scan shift and reset from X on the routed netlist
v14-netsim:
	$(MAKE) --no-print-directory scan-shift NETLIST=$(V14_FINAL_NETLIST) NETSIM_ROOT=$(V14_CHECKS)/sim
	$(MAKE) --no-print-directory xcheck NETLIST=$(V14_FINAL_NETLIST) NETSIM_ROOT=$(V14_CHECKS)/sim

# Hand-off views of version 1.4, checked against its sign-off run
v14-handoff:
	$(MAKE) --no-print-directory handoff FLOW_DIR=$(V14_FLOW) HANDOFF_DIR=$(V14_HANDOFF) \
	    SHIFT_SDC=$(V13_SHIFT_SDC) STAMPS=$(V14_STAMPS)/handoff HANDOFF_SIGNOFF=$(BUILD)/signoff/$(TOP)_1_4

# Scan chain table of version 1.4
v14-scan-table:
	python3 scripts/scan_table.py --chains $(V14_FLOW)/scan_chains.csv --flops $(V14_FLOW)/4_scan_flops.csv \
	    --netlist $(V14_FINAL_NETLIST) --def $(V14_FLOW)/final.def \
	    --sdc $(FUNC_SDC) --shift-sdc $(V13_SHIFT_SDC) --make-target v14-scan-table --out doc/scan_chains_1_4.rst

# Spare cell list of version 1.4, for the integration notes
v14-spare-table:
	FLOW_SETTINGS=$(V14_SETTINGS) python3 scripts/spare_table.py --def $(V14_FLOW)/final.def \
	    --make-target v14-spare-table --out doc/spares_1_4.rst

# Placed and routed pictures of version 1.4
v14-pictures:
	$(V14_MAKE) place-picture route-picture

v14-checks: v14-floorplan v14-fanout v14-netsim v14-equiv-final

endif
