# Version 1.3, a new layout of version 1.2 with spare cells, its load
# enables behind clock gates taken off where they cost, and scan_en timed

V13_DIR := $(BUILD)/v1_3
V13_SRC := $(V13_DIR)/src
V13_STAMPS := $(V13_DIR)/stamps
V13_DESIGN := v1_3/design.json
V13_SETTINGS := v1_3/settings.tcl
V13_PATCHES := $(V12_PATCHES) v1_3/rtl.patch $(wildcard v1_3/tb.patch)
V13_RTL := $(addprefix $(V13_SRC)/,$(RTL))
V13_SIGNOFF_CONFIG := signoff/$(TOP)_1_3.toml
V13_SHIFT_SDC := constraints/$(TOP)_1_3_shift.sdc
V13_SYNTH_DIR := $(V13_DIR)/synth
V13_NETLIST := $(V13_SYNTH_DIR)/$(TOP).v
V13_FLOW := $(V13_DIR)/flow
V13_FINAL_NETLIST := $(V13_FLOW)/final.v
V13_CHECKS := $(V13_DIR)/checks
V13_HANDOFF := $(V13_DIR)/handoff
V13_BANKS := $(V13_DIR)/banks
V13_BANKS_SIGNOFF ?= $(BUILD)/signoff/$(TOP)_1_2

.PHONY: v13-src v13-synth v13-equiv v13-place v13 v13-equiv-final v13-floorplan v13-fanout \
    v13-netsim v13-handoff v13-scan-table v13-spare-table v13-spare-broken v13-pictures v13-unit-table \
    v13-checks v13-gated-banks

# The synthesis and layout of version 1.3 run in a make of their own, as
# those of version 1.2 do, with its RTL, settings and shift-mode file, and
# its final stage times both modes.
ifndef V12_SUBMAKE

# Patched copy of the RTL and the bench
# The patches of versions 1.1 and 1.2 apply first, so 1.3 differs from 1.2
# only by its own patch.
$(V13_STAMPS)/src.sha: FORCE
	@$(STAMP) $@ $(RTL) $(wildcard tb/*.sv) $(V13_PATCHES)

$(V13_SRC)/applied: $(V13_STAMPS)/src.sha
	rm -rf $(V13_SRC)
	mkdir -p $(V13_SRC)
	cp -r rtl tb $(V13_SRC)/
	for patch in $(V13_PATCHES); do \
	    echo "v1_3: applying $$patch"; \
	    patch -d $(V13_SRC) -p1 --forward --no-backup-if-mismatch < $$patch; \
	done
	touch $@

v13-src: $(V13_SRC)/applied

V13_MAKE := $(MAKE) --no-print-directory V12_SUBMAKE=1 ECO_SUBMAKE=1 \
    SYNTH_DIR=$(V13_SYNTH_DIR) SYNTH_WORK=$(V13_DIR)/synthwork STAMPS=$(V13_STAMPS) \
    RTL="$(V13_RTL)" NETLIST=$(V13_NETLIST) FLOW_DIR=$(V13_FLOW) \
    SHIFT_SDC=$(V13_SHIFT_SDC) SIGNOFF_CONFIG=$(V13_SIGNOFF_CONFIG) \
    FINAL_MODES="func=$(FUNC_SDC) shift=$(V13_SHIFT_SDC)" \
    FLOW_SETTINGS=$(V13_SETTINGS) SCAN_CHAIN_SCRIPT=v1_2/scan_chains.py \
    SCAN_CHAIN_OPTIONS="--netlist $(V13_NETLIST) --liberty $(STDCELL_SLOW_LIB)" \
    FLOW_PICTURE=doc/images/calamine_pex_1_3_placed.png \
    ROUTE_PICTURE=doc/images/calamine_pex_1_3_routed.png

# Synthesis and its equivalence
v13-synth: $(V13_SRC)/applied
	$(V13_MAKE) synth

v13-equiv: v13-synth
	$(V13_MAKE) equiv

# Layout from the floorplan to GDS
v13-place: v13-synth
	$(V13_MAKE) place

v13: v13-synth
	$(V13_MAKE) place route gds
	test -s $(V13_FLOW)/final.def && test -s $(V13_FINAL_NETLIST) && test -s $(V13_FLOW)/final.gds

# Equivalence of the routed netlist with the RTL of version 1.3
v13-equiv-final: $(V13_SRC)/applied
	$(V13_MAKE) equiv-final FINAL_NETLIST=$(V13_FINAL_NETLIST) FINAL_EQUIV_DIR=$(V13_DIR)/flowwork/equiv

# Floorplan, scan and spare rules on the placed and routed DEFs
v13-floorplan:
	$(V13_MAKE) check-floorplan check-floorplan-final

# Schedule fanout with scan inputs counted like other loads
v13-fanout:
	$(MAKE) --no-print-directory check-fanout NETLIST=$(V13_NETLIST) CHECKS_DIR=$(V13_CHECKS)/synth
	$(MAKE) --no-print-directory check-fanout NETLIST=$(V13_FINAL_NETLIST) CHECKS_DIR=$(V13_CHECKS)/final \
	    FANOUT_OPTIONS=--count-scan

# Scan shift and reset from X on the routed netlist
v13-netsim:
	$(MAKE) --no-print-directory scan-shift NETLIST=$(V13_FINAL_NETLIST) NETSIM_ROOT=$(V13_CHECKS)/sim
	$(MAKE) --no-print-directory xcheck NETLIST=$(V13_FINAL_NETLIST) NETSIM_ROOT=$(V13_CHECKS)/sim

# Hand-off views of version 1.3, checked against its sign-off run
v13-handoff:
	$(MAKE) --no-print-directory handoff FLOW_DIR=$(V13_FLOW) HANDOFF_DIR=$(V13_HANDOFF) \
	    SHIFT_SDC=$(V13_SHIFT_SDC) STAMPS=$(V13_STAMPS)/handoff HANDOFF_SIGNOFF=$(BUILD)/signoff/$(TOP)_1_3

# Scan chain table of version 1.3
v13-scan-table:
	python3 scripts/scan_table.py --chains $(V13_FLOW)/scan_chains.csv --flops $(V13_FLOW)/4_scan_flops.csv \
	    --netlist $(V13_FINAL_NETLIST) --def $(V13_FLOW)/final.def \
	    --sdc $(FUNC_SDC) --shift-sdc $(V13_SHIFT_SDC) --make-target v13-scan-table --out doc/scan_chains_1_3.rst

# Spare cell list of version 1.3, for the integration notes
v13-spare-table:
	FLOW_SETTINGS=$(V13_SETTINGS) python3 scripts/spare_table.py --def $(V13_FLOW)/final.def \
	    --make-target v13-spare-table --out doc/spares_1_3.rst

# Spare rules of the floorplan check against broken copies of the routed DEF
v13-spare-broken:
	python3 tests/broken/v1_3/spare_clusters.py $(V13_FLOW)/final.def --out $(V13_CHECKS)/broken

# Placed and routed pictures of version 1.3
v13-pictures:
	$(V13_MAKE) place-picture route-picture

# Synthesized cells and area of 1.2 and 1.3 by unit, for the run record
v13-unit-table: v12-synth v13-synth
	python3 scripts/unit_area.py --liberty $(STDCELL_SLOW_LIB) --before $(V12_NETLIST) \
	    --after $(V13_NETLIST) --rst runs/v1_3-units.rst

# Every functional flop of both clocks on a chain
v13-scan-coverage:
	$(MAKE) --no-print-directory check-scan-coverage NETLIST=$(V13_FINAL_NETLIST) CHECKS_DIR=$(V13_CHECKS)

v13-checks: v13-floorplan v13-fanout v13-netsim v13-scan-coverage v13-equiv-final

# Gated banks of version 1.2 and their choices, checked in the netlist of 1.3
# Run the power and slack checks of 1.2 first (signoff run
# signoff/calamine_pex_1_2.toml --only power,slack --out $(V13_BANKS_SIGNOFF)),
# because the choices rest on their activity and slack.
v13-gated-banks: v12-synth v13-synth
	mkdir -p $(V13_BANKS)
	python3 scripts/gated_banks.py --netlist $(V12_NETLIST) \
	    $(foreach lib,$(STDCELL_SLOW_LIB) $(MACRO_SLOW_LIBS),--liberty $(lib)) \
	    --activity $(V13_BANKS_SIGNOFF)/activity/activity.tcl \
	    $(foreach mode,func shift,$(foreach corner,$(notdir $(wildcard $(V13_BANKS_SIGNOFF)/timing/$(mode)/*)), \
	        --timing $(V13_BANKS_SIGNOFF)/timing/$(mode)/$(corner)/sta.tsv)) \
	    --rtl $(V12_RTL) --after $(V13_NETLIST) --tsv $(V13_BANKS)/banks.tsv --rst doc/gated_banks_1_3.rst

endif
