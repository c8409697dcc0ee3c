# Version 1.1, an ECO on the routed database of version 1.0

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_DESIGN := eco/design.json
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL))
ECO_BENCH_FILES := $(wildcard tb/*.sv)

.PHONY: eco-src

# The synthesis and equivalence of the patched RTL run in a make of their
# own, which sets ECO_SUBMAKE and takes only the rules of version 1.0.
ifndef ECO_SUBMAKE

# Patched copy of the RTL and the bench
# The patches apply to a copy in the build folder, so that rtl/ and tb/
# stay those of version 1.0.
$(ECO_STAMPS)/src.sha: FORCE
	@$(STAMP) $@ $(RTL) $(ECO_BENCH_FILES) $(ECO_PATCHES)

$(ECO_SRC)/applied: $(ECO_STAMPS)/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    echo "eco: applying $$patch"; \
	    patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch < $$patch; \
	done
	touch $@

eco-src: $(ECO_SRC)/applied

# Synthesis of the patched RTL
# The same script and settings as version 1.0, in a make of its own that
# reads the patched copy and keeps its stamps apart.
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_MAKE := $(MAKE) --no-print-directory ECO_SUBMAKE=1 SYNTH_DIR=$(ECO_SYNTH_DIR) \
    SYNTH_WORK=$(ECO_DIR)/synthwork STAMPS=$(ECO_STAMPS) RTL="$(ECO_RTL)"

.PHONY: eco-synth eco-equiv

eco-synth: $(ECO_SRC)/applied
	$(ECO_MAKE) synth

# Equivalence of the patched netlist with the patched RTL
eco-equiv: eco-synth
	$(ECO_MAKE) equiv

# Layout of version 1.1, edited from the routed database of version 1.0
ECO_FLOW := $(ECO_DIR)/flow
ECO_EDITS := $(ECO_FLOW)/eco_edits.tcl
ECO_LIB_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
ECO_SCAN_MAP := {"sg13g2_dfrbp_1": "sg13g2_sdfrbp_1", "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", \
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}
ECO_ENV = FLOW_DIR=$(ECO_FLOW) ECO_START=$(FLOW_DIR)/final.odb ECO_EDITS=$(ECO_EDITS) \
    ECO_CHAINS=$(FLOW_DIR)/scan_chains.csv ECO_SCAN_FLOPS=$(FLOW_DIR)/4_scan_flops.csv \
    ECO_FILL_RULES=$(FLOW_DIR)/fill_rules.json

.PHONY: eco eco-route eco-gds

eco: $(ECO_FLOW)/final.gds

$(ECO_NETLIST): $(ECO_SRC)/applied FORCE
	$(ECO_MAKE) synth

$(ECO_STAMPS)/netlist.sha: $(ECO_NETLIST) FORCE
	@$(STAMP) $@ $(ECO_NETLIST)

$(ECO_STAMPS)/cones.sha: FORCE
	@$(STAMP) $@ eco/cones.py scripts/gate_netlist.py

# The start must be the released layout of version 1.0, whose DEF and
# netlist eco/start.sha256 holds.
ECO_START_SUMS := eco/start.sha256

$(ECO_STAMPS)/start.sha: $(FLOW_DIR)/final.odb FORCE
	@echo "eco: checking the start against $(ECO_START_SUMS)"
	@sed 's|build/flow/|$(FLOW_DIR)/|' $(ECO_START_SUMS) | sha256sum --check --strict \
	    || { echo "eco: FAIL the routed layout in $(FLOW_DIR) is not the released version 1.0"; exit 1; }
	@$(STAMP) $@ $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.v $(FLOW_DIR)/scan_chains.csv \
	    $(FLOW_DIR)/4_scan_flops.csv $(FLOW_DIR)/fill_rules.json

$(ECO_STAMPS)/eco-%.sha: FORCE
	@$(STAMP) $@ eco/$*.tcl eco/settings.tcl $(ROUTE_COMMON)

# Changed cones, from the two synthesized netlists and the routed one
$(ECO_EDITS): $(ECO_STAMPS)/cones.sha $(NETLIST_STAMP) $(ECO_STAMPS)/netlist.sha $(ECO_STAMPS)/start.sha
	@mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	python3 eco/cones.py --old $(NETLIST) --new $(ECO_NETLIST) --routed $(FLOW_DIR)/final.v \
	    --liberty $(ECO_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
	    $(foreach macro,$(MACROS),--macro-liberty $(ECO_LIB_DIR)/$(macro)_slow_1p08V_125C.lib) \
	    --scan-map '$(ECO_SCAN_MAP)' --tcl $@ --report $(ECO_FLOW)/reports/eco_cones.rpt \
	    2>&1 | tee $(ECO_FLOW)/logs/1_cones.log

# Edits, placement of the new cells, and incremental routing
$(ECO_FLOW)/eco_routed.odb: $(ECO_STAMPS)/eco-eco.sha $(ECO_EDITS) $(ECO_STAMPS)/start.sha
	@mkdir -p $(ECO_FLOW)/logs
	$(ECO_ENV) $(PNR_BATCH) eco/eco.tcl 2>&1 | tee $(ECO_FLOW)/logs/2_eco.log

eco-route: $(ECO_FLOW)/eco_routed.odb

# Refill, checks, final views and timing on extracted wires
$(ECO_FLOW)/final.odb: $(ECO_STAMPS)/eco-finish.sha $(ECO_FLOW)/eco_routed.odb
	$(ECO_ENV) $(PNR_BATCH) eco/finish.tcl 2>&1 | tee $(ECO_FLOW)/logs/3_finish.log

$(ECO_FLOW)/final.def $(ECO_FLOW)/final.v: $(ECO_FLOW)/final.odb

# GDS of the final DEF, as for version 1.0
# The DEF is written in the same session as the database, whose date make
# follows.
$(ECO_FLOW)/final.gds: $(STAMPS)/route-gds.sha $(ECO_FLOW)/final.odb
	python3 flow/gds.py --def $(ECO_FLOW)/final.def --tech-lef $(KIT_LEF_DIR)/sg13g2_tech.lef \
	    --lef $(KIT_LEF_DIR)/sg13g2_stdcell.lef $(foreach macro,$(MACROS),--lef $(KIT_LEF_DIR)/$(macro).lef) \
	    --layer-map $(KIT_LAYER_MAP) $(foreach gds,$(KIT_GDS),--gds $(gds)) \
	    --out $@ 2>&1 | tee $(ECO_FLOW)/logs/4_gds.log

eco-gds: $(ECO_FLOW)/final.gds

# Project checks on the layout of version 1.1
ECO_FINAL_NETLIST := $(ECO_FLOW)/final.v
ECO_CHECKS := $(ECO_DIR)/checks
ECO_HANDOFF := $(ECO_DIR)/handoff
ECO_SIGNOFF_CONFIG := signoff/$(TOP)_1_1.toml

.PHONY: eco-equiv-final eco-floorplan eco-fanout eco-netsim eco-handoff eco-scan-table eco-checks

# Equivalence of the routed netlist with the patched RTL
eco-equiv-final: $(ECO_SRC)/applied
	$(ECO_MAKE) equiv-final FINAL_NETLIST=$(ECO_FINAL_NETLIST) FINAL_EQUIV_DIR=$(ECO_DIR)/flowwork/equiv

# Floorplan and scan rules on the routed DEF, against the placement start of 1.0
eco-floorplan:
	test -s $(ECO_FLOW)/final.def
	python3 scripts/check_floorplan.py --def $(ECO_FLOW)/final.def --start-def $(FLOW_DIR)/2_scan.def

# Schedule fanout on the patched netlist and the routed one
eco-fanout:
	$(MAKE) --no-print-directory check-fanout NETLIST=$(ECO_NETLIST) CHECKS_DIR=$(ECO_CHECKS)/synth
	$(MAKE) --no-print-directory check-fanout NETLIST=$(ECO_FINAL_NETLIST) CHECKS_DIR=$(ECO_CHECKS)/final

# Scan shift and reset from X on the routed netlist
eco-netsim:
	$(MAKE) --no-print-directory scan-shift NETLIST=$(ECO_FINAL_NETLIST) NETSIM_ROOT=$(ECO_CHECKS)/sim
	$(MAKE) --no-print-directory xcheck NETLIST=$(ECO_FINAL_NETLIST) NETSIM_ROOT=$(ECO_CHECKS)/sim

# Hand-off views of version 1.1, checked against its sign-off run
eco-handoff:
	$(MAKE) --no-print-directory handoff FLOW_DIR=$(ECO_FLOW) HANDOFF_DIR=$(ECO_HANDOFF) \
	    STAMPS=$(ECO_STAMPS)/handoff HANDOFF_SIGNOFF=$(BUILD)/signoff/$(TOP)_1_1

# Scan chain table of version 1.1, with the new flop's place in its chain
eco-scan-table:
	python3 scripts/scan_table.py --chains $(ECO_FLOW)/scan_chains.csv --flops $(ECO_FLOW)/4_scan_flops.csv \
	    --netlist $(ECO_FINAL_NETLIST) --def $(ECO_FLOW)/final.def --since $(FLOW_DIR)/scan_chains.csv \
	    --sdc $(FUNC_SDC) --shift-sdc $(SHIFT_SDC) --make-target eco-scan-table --out doc/scan_chains_1_1.rst

# Every functional flop of both clocks on a chain
eco-scan-coverage:
	$(MAKE) --no-print-directory check-scan-coverage NETLIST=$(ECO_FINAL_NETLIST) CHECKS_DIR=$(ECO_CHECKS)

eco-checks: eco-floorplan eco-fanout eco-netsim eco-scan-coverage eco-equiv-final
# Pictures of the changed area before and after the ECO
# Both show the area around the new cells, with the APB registers in one
# colour and the new cells in another.
ECO_PICTURES := doc/images/calamine_pex_eco_before.png doc/images/calamine_pex_eco_after.png
ECO_PICTURE_MARGIN := 60

.PHONY: eco-pictures
eco-pictures: $(ECO_FLOW)/final.odb
	@mkdir -p $(ECO_FLOW)/logs doc/images
	box=$$(awk -F'\t' -v margin=$(ECO_PICTURE_MARGIN) 'NR > 1 { \
	    if (NR == 2 || $$3 < x0) x0 = $$3; if (NR == 2 || $$3 > x1) x1 = $$3; \
	    if (NR == 2 || $$4 < y0) y0 = $$4; if (NR == 2 || $$4 > y1) y1 = $$4 } \
	    END { printf "%.0f %.0f %.0f %.0f", x0 - margin, y0 - margin, x1 + margin, y1 + margin }' \
	    $(ECO_FLOW)/reports/eco_cells.tsv); \
	for side in before after; do \
	    def=$(FLOW_DIR)/final.def; [ $$side = after ] && def=$(ECO_FLOW)/final.def; \
	    ECO_PICTURE=$(ECO_FLOW)/eco_$$side.png ECO_PICTURE_DEF=$$def ECO_PICTURE_BOX="$$box" \
	        QT_QPA_PLATFORM=offscreen openroad -no_splash -exit eco/picture.tcl \
	        > $(ECO_FLOW)/logs/5_picture_$$side.log 2>&1 || { tail -5 $(ECO_FLOW)/logs/5_picture_$$side.log; exit 1; }; \
	    python3 flow/png_palette.py $(ECO_FLOW)/eco_$$side.png doc/images/calamine_pex_eco_$$side.png; \
	done

endif
