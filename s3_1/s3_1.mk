# Derivative S3.1, S3 with the writer's restart after an input error
# repaired, on a new layout

S31_DIR := $(BUILD)/s3_1
S31_SRC := $(S31_DIR)/src
S31_STAMPS := $(S31_DIR)/stamps
S31_DESIGN := s3_1/design.json
S31_SETTINGS := s3_1/settings.tcl
S31_PATCHES := $(S3_PATCHES) v1_4/rtl.patch $(wildcard v1_4/tb.patch)
S31_RTL := $(addprefix $(S31_SRC)/,$(RTL))
S31_SIGNOFF_CONFIG := signoff/$(TOP)_s3_1.toml
S31_SYNTH_DIR := $(S31_DIR)/synth
S31_NETLIST := $(S31_SYNTH_DIR)/$(TOP).v
S31_FLOW := $(S31_DIR)/flow
S31_FINAL_NETLIST := $(S31_FLOW)/final.v
S31_CHECKS := $(S31_DIR)/checks
S31_HANDOFF := $(S31_DIR)/handoff

.PHONY: s31-src s31-synth s31-equiv s31-place s31 s31-equiv-final s31-floorplan s31-fanout \
    s31-netsim s31-handoff s31-scan-table s31-pictures s31-checks

# The synthesis and layout of S3.1 run in a make of their own, with its
# RTL and S3's settings and outline.
ifndef V12_SUBMAKE

# Patched copy of the RTL and the bench
# The patches of S3 apply first, then the writer's repair and the bench
# runs of version 1.4.
$(S31_STAMPS)/src.sha: FORCE
	@$(STAMP) $@ $(RTL) $(wildcard tb/*.sv) $(S31_PATCHES)

$(S31_SRC)/applied: $(S31_STAMPS)/src.sha
	rm -rf $(S31_SRC)
	mkdir -p $(S31_SRC)
	cp -r rtl tb $(S31_SRC)/
	for patch in $(S31_PATCHES); do \
	    echo "s3_1: applying $$patch"; \
	    patch -d $(S31_SRC) -p1 --forward --no-backup-if-mismatch < $$patch; \
	done
	touch $@

s31-src: $(S31_SRC)/applied

S31_MAKE := $(MAKE) --no-print-directory V12_SUBMAKE=1 ECO_SUBMAKE=1 \
    SYNTH_DIR=$(S31_SYNTH_DIR) SYNTH_WORK=$(S31_DIR)/synthwork STAMPS=$(S31_STAMPS) \
    RTL="$(S31_RTL)" NETLIST=$(S31_NETLIST) FLOW_DIR=$(S31_FLOW) \
    SIGNOFF_CONFIG=$(S31_SIGNOFF_CONFIG) \
    FLOW_SETTINGS=$(S31_SETTINGS) SCAN_CHAIN_SCRIPT=v1_2/scan_chains.py \
    SCAN_CHAIN_OPTIONS="--netlist $(S31_NETLIST) --liberty $(STDCELL_SLOW_LIB)" \
    FLOW_PICTURE=doc/images/calamine_pex_s3_1_placed.png \
    ROUTE_PICTURE=doc/images/calamine_pex_s3_1_routed.png

# Synthesis and its equivalence
s31-synth: $(S31_SRC)/applied
	$(S31_MAKE) synth

s31-equiv: s31-synth
	$(S31_MAKE) equiv

# Layout from the floorplan to GDS
s31-place: s31-synth
	$(S31_MAKE) place

s31: s31-synth
	$(S31_MAKE) place route gds
	test -s $(S31_FLOW)/final.def && test -s $(S31_FINAL_NETLIST) && test -s $(S31_FLOW)/final.gds

# Equivalence of the routed netlist with the RTL of S3.1
s31-equiv-final: $(S31_SRC)/applied
	$(S31_MAKE) equiv-final FINAL_NETLIST=$(S31_FINAL_NETLIST) FINAL_EQUIV_DIR=$(S31_DIR)/flowwork/equiv

# Floorplan and scan rules on the placed and routed DEFs
s31-floorplan:
	$(S31_MAKE) check-floorplan check-floorplan-final

# Schedule fanout with scan inputs counted like other loads
s31-fanout:
	$(MAKE) --no-print-directory check-fanout NETLIST=$(S31_NETLIST) CHECKS_DIR=$(S31_CHECKS)/synth
	$(MAKE) --no-print-directory check-fanout NETLIST=$(S31_FINAL_NETLIST) CHECKS_DIR=$(S31_CHECKS)/final \
	    FANOUT_OPTIONS=--count-scan

# Scan shift and reset from X on the routed netlist
s31-netsim:
	$(MAKE) --no-print-directory scan-shift NETLIST=$(S31_FINAL_NETLIST) NETSIM_ROOT=$(S31_CHECKS)/sim
	$(MAKE) --no-print-directory xcheck NETLIST=$(S31_FINAL_NETLIST) NETSIM_ROOT=$(S31_CHECKS)/sim

# Hand-off views of S3.1, checked against its sign-off run
s31-handoff:
	$(MAKE) --no-print-directory handoff FLOW_DIR=$(S31_FLOW) HANDOFF_DIR=$(S31_HANDOFF) \
	    STAMPS=$(S31_STAMPS)/handoff HANDOFF_SIGNOFF=$(BUILD)/signoff/$(TOP)_s3_1

# Scan chain table of S3.1
s31-scan-table:
	python3 scripts/scan_table.py --chains $(S31_FLOW)/scan_chains.csv --flops $(S31_FLOW)/4_scan_flops.csv \
	    --netlist $(S31_FINAL_NETLIST) --def $(S31_FLOW)/final.def \
	    --sdc $(FUNC_SDC) --shift-sdc $(SHIFT_SDC) --make-target s31-scan-table --out doc/scan_chains_s3_1.rst

# Placed and routed pictures of S3.1
s31-pictures:
	$(S31_MAKE) place-picture route-picture

# Every functional flop of both clocks on a chain
s31-scan-coverage:
	$(MAKE) --no-print-directory check-scan-coverage NETLIST=$(S31_FINAL_NETLIST) CHECKS_DIR=$(S31_CHECKS)

s31-checks: s31-floorplan s31-fanout s31-netsim s31-scan-coverage s31-equiv-final

endif
