# Version 1.4, a metal-only change of version 1.3's routed layout that
# repairs the writer's restart after an input error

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

.PHONY: v14-src v14-synth v14-equiv v14 v14-route v14-equiv-final v14-floorplan v14-fanout \
    v14-netsim v14-handoff v14-pictures v14-checks v14-scan-coverage

# The synthesis of version 1.4 runs in a make of its own, with its RTL.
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
    SHIFT_SDC=$(V13_SHIFT_SDC) SIGNOFF_CONFIG=$(V14_SIGNOFF_CONFIG) FLOW_SETTINGS=$(V14_SETTINGS)

# Synthesis of the repaired RTL and its equivalence
# Sign-off proves the routed netlist against this netlist and the RTL.
v14-synth: $(V14_SRC)/applied
	$(V14_MAKE) synth

v14-equiv: v14-synth
	$(V14_MAKE) equiv

# Metal-only change of the routed layout of version 1.3
# The start must be the released layout of 1.3, whose DEF and netlist
# v1_4/start.sha256 holds.
V14_ENV = FLOW_DIR=$(V14_FLOW) FLOW_SETTINGS=$(V14_SETTINGS) ECO_START=$(V13_FLOW)/final.odb \
    ECO_EDITS=v1_4/edits.tcl ECO_FILL_RULES=$(V13_FLOW)/fill_rules.json

$(V14_STAMPS)/start.sha: $(V13_FLOW)/final.odb FORCE
	@echo "v1_4: checking the start against v1_4/start.sha256"
	@sha256sum --check --strict v1_4/start.sha256 \
	    || { echo "v1_4: FAIL the routed layout in $(V13_FLOW) is not the released version 1.3"; exit 1; }
	@$(STAMP) $@ $(V13_FLOW)/final.odb $(V13_FLOW)/final.v $(V13_FLOW)/fill_rules.json

$(V14_STAMPS)/eco.sha: FORCE
	@$(STAMP) $@ v1_4/eco.tcl v1_4/edits.tcl eco/settings.tcl $(V14_SETTINGS) $(ROUTE_COMMON)

$(V14_STAMPS)/finish.sha: FORCE
	@$(STAMP) $@ eco/finish.tcl flow/mode_timing.tcl eco/settings.tcl $(V14_SETTINGS) $(ROUTE_COMMON)

# Edits on the spare cells and incremental routing
$(V14_FLOW)/eco_routed.odb: $(V14_STAMPS)/eco.sha $(V14_STAMPS)/start.sha
	@mkdir -p $(V14_FLOW)/logs $(V14_FLOW)/reports
	$(V14_ENV) $(PNR_BATCH) v1_4/eco.tcl 2>&1 | tee $(V14_FLOW)/logs/2_eco.log

v14-route: $(V14_FLOW)/eco_routed.odb

# Refill, checks, final views, and both modes timed on extracted wires
$(V14_FLOW)/final.odb: $(V14_STAMPS)/finish.sha $(V14_FLOW)/eco_routed.odb
	$(V14_ENV) $(PNR_BATCH) eco/finish.tcl 2>&1 | tee $(V14_FLOW)/logs/3_finish.log
	$(V14_ENV) FLOW_MODE=func FLOW_MODE_SDC=$(FUNC_SDC) \
	    $(PNR_BATCH) flow/mode_timing.tcl 2>&1 | tee $(V14_FLOW)/logs/4_timing_func.log
	$(V14_ENV) FLOW_MODE=shift FLOW_MODE_SDC=$(V13_SHIFT_SDC) \
	    $(PNR_BATCH) flow/mode_timing.tcl 2>&1 | tee $(V14_FLOW)/logs/4_timing_shift.log

$(V14_FLOW)/final.def $(V14_FLOW)/final.v: $(V14_FLOW)/final.odb

# GDS of the final DEF, as for version 1.3
$(V14_FLOW)/final.gds: $(STAMPS)/route-gds.sha $(V14_FLOW)/final.odb
	python3 flow/gds.py --def $(V14_FLOW)/final.def --tech-lef $(KIT_LEF_DIR)/sg13g2_tech.lef \
	    --lef $(KIT_LEF_DIR)/sg13g2_stdcell.lef $(foreach macro,$(MACROS),--lef $(KIT_LEF_DIR)/$(macro).lef) \
	    --layer-map $(KIT_LAYER_MAP) $(foreach gds,$(KIT_GDS),--gds $(gds)) \
	    --out $@ 2>&1 | tee $(V14_FLOW)/logs/5_gds.log

v14: $(V14_FLOW)/final.gds v14-synth
	test -s $(V14_FLOW)/final.def && test -s $(V14_FINAL_NETLIST) && test -s $(V14_FLOW)/final.gds

# Equivalence of the routed netlist with the RTL of version 1.4
v14-equiv-final: $(V14_SRC)/applied
	$(V14_MAKE) equiv-final FINAL_NETLIST=$(V14_FINAL_NETLIST) FINAL_EQUIV_DIR=$(V14_DIR)/flowwork/equiv

# Floorplan, scan and spare rules on the routed DEF, against the placement
# start of 1.3, with the spares that the change uses named
v14-floorplan:
	test -s $(V14_FLOW)/final.def
	FLOW_SETTINGS=$(V14_SETTINGS) python3 scripts/check_floorplan.py --def $(V14_FLOW)/final.def \
	    --start-def $(V13_FLOW)/2_scan.def --used-spares $(V14_FLOW)/reports/eco_cells.tsv

# Schedule fanout with scan inputs counted like other loads, the used
# spares counted with the unit whose function they carry
v14-fanout:
	$(MAKE) --no-print-directory check-fanout NETLIST=$(V14_NETLIST) CHECKS_DIR=$(V14_CHECKS)/synth
	$(MAKE) --no-print-directory check-fanout NETLIST=$(V14_FINAL_NETLIST) CHECKS_DIR=$(V14_CHECKS)/final \
	    FANOUT_OPTIONS="--count-scan --cell-units $(V14_FLOW)/reports/eco_cells.tsv"

# Scan shift and reset from X on the routed netlist
v14-netsim:
	$(MAKE) --no-print-directory scan-shift NETLIST=$(V14_FINAL_NETLIST) NETSIM_ROOT=$(V14_CHECKS)/sim
	$(MAKE) --no-print-directory xcheck NETLIST=$(V14_FINAL_NETLIST) NETSIM_ROOT=$(V14_CHECKS)/sim

# Hand-off views of version 1.4, checked against its sign-off run
# The chains and scan flops are those of 1.3, which the change keeps.
v14-handoff:
	$(MAKE) --no-print-directory handoff FLOW_DIR=$(V14_FLOW) HANDOFF_DIR=$(V14_HANDOFF) \
	    SHIFT_SDC=$(V13_SHIFT_SDC) STAMPS=$(V14_STAMPS)/handoff HANDOFF_SIGNOFF=$(BUILD)/signoff/$(TOP)_1_4

# Pictures of the changed area before and after the change, and of the block
V14_PICTURE_MARGIN := 40
v14-pictures: $(V14_FLOW)/final.odb
	@mkdir -p doc/images
	box=$$(awk -F'\t' -v margin=$(V14_PICTURE_MARGIN) 'NR > 1 && $$1 ~ /input_01|gap1_01/ { \
	    if (!n || $$3 < x0) x0 = $$3; if (!n || $$3 > x1) x1 = $$3; \
	    if (!n || $$4 < y0) y0 = $$4; if (!n || $$4 > y1) y1 = $$4; n++ } \
	    END { printf "%.0f %.0f %.0f %.0f", x0 - margin, y0 - margin, x1 + margin, y1 + margin }' \
	    $(V14_FLOW)/reports/eco_cells.tsv); \
	for side in before after; do \
	    def=$(V13_FLOW)/final.def; [ $$side = after ] && def=$(V14_FLOW)/final.def; \
	    ECO_PICTURE=$(V14_FLOW)/eco_$$side.png ECO_PICTURE_DEF=$$def ECO_PICTURE_BOX="$$box" \
	        QT_QPA_PLATFORM=offscreen \
	        openroad -no_splash -exit v1_4/picture.tcl > $(V14_FLOW)/logs/6_picture_$$side.log 2>&1 \
	        || { tail -5 $(V14_FLOW)/logs/6_picture_$$side.log; exit 1; }; \
	    python3 flow/png_palette.py $(V14_FLOW)/eco_$$side.png doc/images/calamine_pex_1_4_$$side.png; \
	done

# Version 1.4 is not full scan: the check fails on it, and this target
# passes only while it fails on exactly the two flops that 1.5 puts on the
# chains, so that the listed miss stays as it is stated.
V14_SCAN_MISSES := spare_gap1_01_flop spare_input_01_flop
v14-scan-coverage:
	@mkdir -p $(V14_CHECKS)
	@status=0; $(MAKE) --no-print-directory check-scan-coverage NETLIST=$(V14_FINAL_NETLIST) \
	    CHECKS_DIR=$(V14_CHECKS) || status=$$?; \
	missed="$$(grep -v '^#' $(V14_CHECKS)/scan_coverage.tsv | cut -f1 | sort | tr '\n' ' ' | sed 's/ $$//')"; \
	if [ $$status -ne 0 ] && [ "$$missed" = "$(V14_SCAN_MISSES)" ]; then \
	    echo "v1_4: full scan fails as listed: $$missed on no chain (restored in version 1.5)"; \
	else \
	    echo "v1_4: FAIL the full scan check gave exit $$status with '$$missed' on no chain, listed: $(V14_SCAN_MISSES)"; \
	    exit 1; \
	fi

v14-checks: v14-floorplan v14-fanout v14-netsim v14-scan-coverage v14-equiv-final

endif
