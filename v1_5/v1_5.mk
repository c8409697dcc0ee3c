# Version 1.5, a metal-only change of version 1.4's routed layout that puts
# the two spare flops that carry function since 1.4 on the scan chains

V15_DIR := $(BUILD)/v1_5
V15_STAMPS := $(V15_DIR)/stamps
V15_SETTINGS := v1_5/settings.tcl
V15_SIGNOFF_CONFIG := signoff/$(TOP)_1_5.toml
V15_FLOW := $(V15_DIR)/flow
V15_FINAL_NETLIST := $(V15_FLOW)/final.v
V15_CHECKS := $(V15_DIR)/checks
V15_HANDOFF := $(V15_DIR)/handoff
V15_USED_SPARES := $(V15_FLOW)/reports/used_spares.tsv

.PHONY: v15 v15-route v15-chains v15-equiv-final v15-floorplan v15-fanout v15-netsim \
    v15-scan-coverage v15-handoff v15-scan-table v15-pictures v15-checks

ifndef V12_SUBMAKE

# The RTL, bench and synthesized netlist are those of version 1.4, whose
# function 1.5 keeps. The equivalence of the routed netlist runs in 1.4's
# make, with stamps of its own.
V15_MAKE := $(MAKE) --no-print-directory V12_SUBMAKE=1 ECO_SUBMAKE=1 \
    SYNTH_DIR=$(V14_SYNTH_DIR) SYNTH_WORK=$(V14_DIR)/synthwork STAMPS=$(V15_STAMPS) \
    RTL="$(V14_RTL)" NETLIST=$(V14_NETLIST) FLOW_DIR=$(V15_FLOW) \
    SHIFT_SDC=$(V13_SHIFT_SDC) SIGNOFF_CONFIG=$(V15_SIGNOFF_CONFIG) FLOW_SETTINGS=$(V15_SETTINGS)

# Metal-only change of the routed layout of version 1.4
# The start must be the released layout of 1.4, whose DEF and netlist
# v1_5/start.sha256 holds. The edits and incremental routing are those of
# 1.4's change, with the edit list of 1.5.
V15_ENV = FLOW_DIR=$(V15_FLOW) FLOW_SETTINGS=$(V15_SETTINGS) ECO_START=$(V14_FLOW)/final.odb \
    ECO_EDITS=v1_5/edits.tcl ECO_FILL_RULES=$(V13_FLOW)/fill_rules.json

$(V15_STAMPS)/start.sha: $(V14_FLOW)/final.odb FORCE
	@mkdir -p $(V15_STAMPS)
	@echo "v1_5: checking the start against v1_5/start.sha256"
	@sha256sum --check --strict v1_5/start.sha256 \
	    || { echo "v1_5: FAIL the routed layout in $(V14_FLOW) is not the released version 1.4"; exit 1; }
	@$(STAMP) $@ $(V14_FLOW)/final.odb $(V14_FLOW)/final.v $(V13_FLOW)/fill_rules.json

$(V15_STAMPS)/eco.sha: FORCE
	@$(STAMP) $@ v1_4/eco.tcl v1_5/edits.tcl v1_5/scan_links.tsv eco/settings.tcl $(V15_SETTINGS) \
	    $(ROUTE_COMMON)

$(V15_STAMPS)/finish.sha: FORCE
	@$(STAMP) $@ eco/finish.tcl flow/mode_timing.tcl eco/settings.tcl $(V15_SETTINGS) $(ROUTE_COMMON)

# Edits on the spare cells and incremental routing
$(V15_FLOW)/eco_routed.odb: $(V15_STAMPS)/eco.sha $(V15_STAMPS)/start.sha
	@mkdir -p $(V15_FLOW)/logs $(V15_FLOW)/reports
	$(V15_ENV) $(PNR_BATCH) v1_4/eco.tcl 2>&1 | tee $(V15_FLOW)/logs/2_eco.log

v15-route: $(V15_FLOW)/eco_routed.odb

# Refill, checks, final views, and both modes timed on extracted wires
$(V15_FLOW)/final.odb: $(V15_STAMPS)/finish.sha $(V15_FLOW)/eco_routed.odb
	$(V15_ENV) $(PNR_BATCH) eco/finish.tcl 2>&1 | tee $(V15_FLOW)/logs/3_finish.log
	$(V15_ENV) FLOW_MODE=func FLOW_MODE_SDC=$(FUNC_SDC) \
	    $(PNR_BATCH) flow/mode_timing.tcl 2>&1 | tee $(V15_FLOW)/logs/4_timing_func.log
	$(V15_ENV) FLOW_MODE=shift FLOW_MODE_SDC=$(V13_SHIFT_SDC) \
	    $(PNR_BATCH) flow/mode_timing.tcl 2>&1 | tee $(V15_FLOW)/logs/4_timing_shift.log

$(V15_FLOW)/final.def $(V15_FLOW)/final.v: $(V15_FLOW)/final.odb

# GDS of the final DEF, as for version 1.4
$(V15_FLOW)/final.gds: $(STAMPS)/route-gds.sha $(V15_FLOW)/final.odb
	python3 flow/gds.py --def $(V15_FLOW)/final.def --tech-lef $(KIT_LEF_DIR)/sg13g2_tech.lef \
	    --lef $(KIT_LEF_DIR)/sg13g2_stdcell.lef $(foreach macro,$(MACROS),--lef $(KIT_LEF_DIR)/$(macro).lef) \
	    --layer-map $(KIT_LAYER_MAP) $(foreach gds,$(KIT_GDS),--gds $(gds)) \
	    --out $@ 2>&1 | tee $(V15_FLOW)/logs/5_gds.log

# Chain data with the two flops in place: 1.4's chains are those of 1.3
$(V15_FLOW)/scan_chains.csv: $(V15_FLOW)/final.odb v1_5/scan_links.tsv scripts/eco_scan_chains.py
	python3 scripts/eco_scan_chains.py --chains $(V13_FLOW)/scan_chains.csv \
	    --flops $(V13_FLOW)/4_scan_flops.csv --links v1_5/scan_links.tsv --def $(V15_FLOW)/final.def \
	    --lef $(KIT_LEF_DIR)/sg13g2_stdcell.lef --out-chains $@ --out-flops $(V15_FLOW)/4_scan_flops.csv

$(V15_FLOW)/4_scan_flops.csv: $(V15_FLOW)/scan_chains.csv

v15-chains: $(V15_FLOW)/scan_chains.csv

# Spares in use since 1.4, for the checks that group cells by unit
$(V15_USED_SPARES): $(V15_FLOW)/final.odb
	awk -F'\t' 'FNR == 1 && NR != 1 { next } !seen[$$1]++' $(V14_FLOW)/reports/eco_cells.tsv \
	    $(V15_FLOW)/reports/eco_cells.tsv > $@

v15: $(V15_FLOW)/final.gds $(V15_FLOW)/scan_chains.csv $(V15_USED_SPARES) v14-synth
	test -s $(V15_FLOW)/final.def && test -s $(V15_FINAL_NETLIST) && test -s $(V15_FLOW)/final.gds

# Equivalence of the routed netlist with the RTL of version 1.4
v15-equiv-final: $(V14_SRC)/applied
	$(V15_MAKE) equiv-final FINAL_NETLIST=$(V15_FINAL_NETLIST) FINAL_EQUIV_DIR=$(V15_DIR)/flowwork/equiv

# Floorplan, scan and spare rules on the routed DEF, against the placement
# start of 1.3, with the spares that 1.4 and 1.5 use named
v15-floorplan:
	test -s $(V15_FLOW)/final.def && test -s $(V15_USED_SPARES)
	FLOW_SETTINGS=$(V15_SETTINGS) python3 scripts/check_floorplan.py --def $(V15_FLOW)/final.def \
	    --start-def $(V13_FLOW)/2_scan.def --used-spares $(V15_USED_SPARES)

# Schedule fanout with scan inputs counted like other loads
v15-fanout:
	$(MAKE) --no-print-directory check-fanout NETLIST=$(V15_FINAL_NETLIST) CHECKS_DIR=$(V15_CHECKS)/final \
	    FANOUT_OPTIONS="--count-scan --cell-units $(V15_USED_SPARES)"

# Scan shift through all 16 chains and reset from X on the routed netlist
v15-netsim:
	$(MAKE) --no-print-directory scan-shift NETLIST=$(V15_FINAL_NETLIST) NETSIM_ROOT=$(V15_CHECKS)/sim
	$(MAKE) --no-print-directory xcheck NETLIST=$(V15_FINAL_NETLIST) NETSIM_ROOT=$(V15_CHECKS)/sim

# Every functional flop of both clocks on a chain
v15-scan-coverage:
	$(MAKE) --no-print-directory check-scan-coverage NETLIST=$(V15_FINAL_NETLIST) CHECKS_DIR=$(V15_CHECKS)

# Hand-off views of version 1.5, checked against its sign-off run
v15-handoff:
	$(MAKE) --no-print-directory handoff FLOW_DIR=$(V15_FLOW) HANDOFF_DIR=$(V15_HANDOFF) \
	    SHIFT_SDC=$(V13_SHIFT_SDC) STAMPS=$(V15_STAMPS)/handoff HANDOFF_SIGNOFF=$(BUILD)/signoff/$(TOP)_1_5

# Scan chain table of version 1.5, with the flops new against 1.4's chains
v15-scan-table: $(V15_FLOW)/scan_chains.csv
	python3 scripts/scan_table.py --chains $(V15_FLOW)/scan_chains.csv --flops $(V15_FLOW)/4_scan_flops.csv \
	    --netlist $(V15_FINAL_NETLIST) --def $(V15_FLOW)/final.def --since $(V13_FLOW)/scan_chains.csv \
	    --sdc $(FUNC_SDC) --shift-sdc $(V13_SHIFT_SDC) --make-target v15-scan-table --out doc/scan_chains_1_5.rst

# Pictures of the changed area before and after the change, with 1.4's
# picture script, whose box holds both clusters
V15_PICTURE_MARGIN := 40
v15-pictures: $(V15_FLOW)/final.odb
	@mkdir -p doc/images
	box=$$(awk -F'\t' -v margin=$(V15_PICTURE_MARGIN) 'NR > 1 && $$1 ~ /_flop$$|_delay$$/ { \
	    if (!n || $$3 < x0) x0 = $$3; if (!n || $$3 > x1) x1 = $$3; \
	    if (!n || $$4 < y0) y0 = $$4; if (!n || $$4 > y1) y1 = $$4; n++ } \
	    END { printf "%.0f %.0f %.0f %.0f", x0 - margin, y0 - margin, x1 + margin, y1 + margin }' \
	    $(V15_FLOW)/reports/eco_cells.tsv); \
	for side in before after; do \
	    def=$(V14_FLOW)/final.def; [ $$side = after ] && def=$(V15_FLOW)/final.def; \
	    ECO_PICTURE=$(V15_FLOW)/eco_$$side.png ECO_PICTURE_DEF=$$def ECO_PICTURE_BOX="$$box" \
	        QT_QPA_PLATFORM=offscreen \
	        openroad -no_splash -exit v1_4/picture.tcl > $(V15_FLOW)/logs/6_picture_$$side.log 2>&1 \
	        || { tail -5 $(V15_FLOW)/logs/6_picture_$$side.log; exit 1; }; \
	    python3 flow/png_palette.py $(V15_FLOW)/eco_$$side.png doc/images/calamine_pex_1_5_$$side.png; \
	done

v15-checks: v15-floorplan v15-fanout v15-netsim v15-scan-coverage v15-equiv-final

endif
