# Derivative S3, version 1.2 at three stages on an outline of its own

S3_DIR := $(BUILD)/s3
S3_SRC := $(S3_DIR)/src
S3_STAMPS := $(S3_DIR)/stamps
S3_DESIGN := s3/design.json
S3_SETTINGS := s3/settings.tcl
S3_PATCHES := $(V12_PATCHES) s3/rtl.patch s3/tb.patch
S3_RTL := $(addprefix $(S3_SRC)/,$(RTL))
S3_SIGNOFF_CONFIG := signoff/$(TOP)_s3.toml
S3_SYNTH_DIR := $(S3_DIR)/synth
S3_NETLIST := $(S3_SYNTH_DIR)/$(TOP).v
S3_FLOW := $(S3_DIR)/flow
S3_FINAL_NETLIST := $(S3_FLOW)/final.v
S3_CHECKS := $(S3_DIR)/checks
S3_HANDOFF := $(S3_DIR)/handoff

.PHONY: s3-src s3-synth s3-equiv s3-place s3 s3-equiv-final s3-floorplan s3-fanout \
    s3-netsim s3-handoff s3-scan-table s3-pin-order s3-pictures s3-checks

# The synthesis and layout of S3 run in a make of their own, as those of
# version 1.2 do, with S3's RTL, settings and outline.
ifndef V12_SUBMAKE

# Patched copy of the RTL and the bench
# The patches of versions 1.1 and 1.2 apply first, so S3 differs from 1.2
# only in the default stage count and in how its bench builds the dut.
$(S3_STAMPS)/src.sha: FORCE
	@$(STAMP) $@ $(RTL) $(wildcard tb/*.sv) $(S3_PATCHES)

$(S3_SRC)/applied: $(S3_STAMPS)/src.sha
	rm -rf $(S3_SRC)
	mkdir -p $(S3_SRC)
	cp -r rtl tb $(S3_SRC)/
	for patch in $(S3_PATCHES); do \
	    echo "s3: applying $$patch"; \
	    patch -d $(S3_SRC) -p1 --forward --no-backup-if-mismatch < $$patch; \
	done
	touch $@

s3-src: $(S3_SRC)/applied

S3_MAKE := $(MAKE) --no-print-directory V12_SUBMAKE=1 ECO_SUBMAKE=1 \
    SYNTH_DIR=$(S3_SYNTH_DIR) SYNTH_WORK=$(S3_DIR)/synthwork STAMPS=$(S3_STAMPS) \
    RTL="$(S3_RTL)" NETLIST=$(S3_NETLIST) FLOW_DIR=$(S3_FLOW) \
    FLOW_SETTINGS=$(S3_SETTINGS) SCAN_CHAIN_SCRIPT=v1_2/scan_chains.py \
    SCAN_CHAIN_OPTIONS="--netlist $(S3_NETLIST) --liberty $(STDCELL_SLOW_LIB)" \
    FLOW_PICTURE=doc/images/calamine_pex_s3_placed.png \
    ROUTE_PICTURE=doc/images/calamine_pex_s3_routed.png

# Synthesis and its equivalence
s3-synth: $(S3_SRC)/applied
	$(S3_MAKE) synth

s3-equiv: s3-synth
	$(S3_MAKE) equiv

# Layout from the floorplan to GDS
s3-place: s3-synth
	$(S3_MAKE) place

s3: s3-synth
	$(S3_MAKE) place route gds
	test -s $(S3_FLOW)/final.def && test -s $(S3_FINAL_NETLIST) && test -s $(S3_FLOW)/final.gds

# Equivalence of the routed netlist with S3's RTL
s3-equiv-final: $(S3_SRC)/applied
	$(S3_MAKE) equiv-final FINAL_NETLIST=$(S3_FINAL_NETLIST) FINAL_EQUIV_DIR=$(S3_DIR)/flowwork/equiv

# Floorplan and scan rules on the placed and routed DEFs
s3-floorplan:
	$(S3_MAKE) check-floorplan check-floorplan-final

# Schedule fanout with scan inputs counted like other loads
s3-fanout:
	$(MAKE) --no-print-directory check-fanout NETLIST=$(S3_NETLIST) CHECKS_DIR=$(S3_CHECKS)/synth
	$(MAKE) --no-print-directory check-fanout NETLIST=$(S3_FINAL_NETLIST) CHECKS_DIR=$(S3_CHECKS)/final \
	    FANOUT_OPTIONS=--count-scan

# Scan shift and reset from X on the routed netlist
s3-netsim:
	$(MAKE) --no-print-directory scan-shift NETLIST=$(S3_FINAL_NETLIST) NETSIM_ROOT=$(S3_CHECKS)/sim
	$(MAKE) --no-print-directory xcheck NETLIST=$(S3_FINAL_NETLIST) NETSIM_ROOT=$(S3_CHECKS)/sim

# Hand-off views of S3, checked against its sign-off run
s3-handoff:
	$(MAKE) --no-print-directory handoff FLOW_DIR=$(S3_FLOW) HANDOFF_DIR=$(S3_HANDOFF) \
	    STAMPS=$(S3_STAMPS)/handoff HANDOFF_SIGNOFF=$(BUILD)/signoff/$(TOP)_s3

# Scan chain table of S3
s3-scan-table:
	python3 scripts/scan_table.py --chains $(S3_FLOW)/scan_chains.csv --flops $(S3_FLOW)/4_scan_flops.csv \
	    --netlist $(S3_FINAL_NETLIST) --def $(S3_FLOW)/final.def \
	    --sdc $(FUNC_SDC) --shift-sdc $(SHIFT_SDC) --make-target s3-scan-table --out doc/scan_chains_s3.rst

# Pin order of S3
s3-pin-order:
	FLOW_SETTINGS=$(S3_SETTINGS) python3 scripts/pin_order.py --def $(S3_FLOW)/final.def \
	    --netlist $(S3_FINAL_NETLIST) --sdc $(FUNC_SDC) --shift-sdc $(SHIFT_SDC) \
	    --title "Calamine-PEX S3 pin order" --make-target s3-pin-order --out doc/pin_order_s3.rst

# Placed and routed pictures of S3
s3-pictures:
	$(S3_MAKE) place-picture route-picture

# Every functional flop of both clocks on a chain
s3-scan-coverage:
	$(MAKE) --no-print-directory check-scan-coverage NETLIST=$(S3_FINAL_NETLIST) CHECKS_DIR=$(S3_CHECKS)

s3-checks: s3-floorplan s3-fanout s3-netsim s3-scan-coverage s3-equiv-final

endif
