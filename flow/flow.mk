# Layout through detailed placement

FLOW_DIR ?= $(BUILD)/flow
FLOW_NETLIST ?= $(NETLIST)
FLOW_SDC ?= $(FUNC_SDC)
FLOW_PICTURE ?= doc/images/calamine_pex_placed.png
FLOW_SETTINGS ?=
FLOW_COMMON := flow/settings.tcl flow/load.tcl $(FLOW_SETTINGS)
FLOW_ENV = FLOW_DIR=$(FLOW_DIR) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) FLOW_SETTINGS=$(FLOW_SETTINGS)
SCAN_CHAIN_SCRIPT ?= flow/scan_chains.py
SCAN_CHAIN_OPTIONS ?=

# Content stamps of each stage's script and the common settings
$(STAMPS)/flow-%.sha: FORCE
	@$(STAMP) $@ $(wildcard flow/$*.tcl flow/$*.py) $(FLOW_COMMON) flow/settings.py

# Run one stage and keep its log
# $(1) is the stage script, $(2) the log name.
define FLOW_STAGE
@mkdir -p $(FLOW_DIR)/logs
$(FLOW_ENV) $(PNR_BATCH) $(1) 2>&1 | tee $(FLOW_DIR)/logs/$(2).log
endef

.PHONY: floorplan place place-reports place-picture check-floorplan check-floorplan-final

floorplan: $(FLOW_DIR)/1_floorplan.odb
place: $(FLOW_DIR)/placed.odb
place-reports: $(FLOW_DIR)/reports/placed_worst_paths.tsv
place-picture: $(FLOW_PICTURE)

# Floorplan geometry from the netlist
$(FLOW_DIR)/floorplan_data.tcl: $(STAMPS)/flow-floorplan.sha $(NETLIST_STAMP)
	@mkdir -p $(FLOW_DIR)/logs
	$(FLOW_ENV) python3 flow/floorplan.py --netlist $(FLOW_NETLIST) --tcl $@ \
	    --json $(FLOW_DIR)/floorplan.json 2>&1 | tee $(FLOW_DIR)/logs/0_geometry.log

# Outline, SRAMs, channel blockages and pins
$(FLOW_DIR)/1_floorplan.odb: $(STAMPS)/flow-floorplan.sha $(FLOW_DIR)/floorplan_data.tcl $(STAMPS)/constraints.sha
	$(call FLOW_STAGE,flow/floorplan.tcl,1_floorplan)

# Scan flops in place of plain flops
$(FLOW_DIR)/2_scan.odb: $(STAMPS)/flow-scan_replace.sha $(FLOW_DIR)/1_floorplan.odb
	$(call FLOW_STAGE,flow/scan_replace.tcl,2_scan)

# Supply grid
$(FLOW_DIR)/3_grid.odb: $(STAMPS)/flow-power_grid.sha $(FLOW_DIR)/2_scan.odb
	$(call FLOW_STAGE,flow/power_grid.tcl,3_grid)

# First global placement, which places the flops for chain ordering
$(FLOW_DIR)/4_global.odb: $(STAMPS)/flow-global_place.sha $(FLOW_DIR)/3_grid.odb
	$(call FLOW_STAGE,flow/global_place.tcl,4_global)

# The chain planner is that of version 1.0 unless a version names its own.
$(STAMPS)/scan-chains.sha: FORCE
	@$(STAMP) $@ $(SCAN_CHAIN_SCRIPT) $(FLOW_COMMON) flow/settings.py

$(FLOW_DIR)/scan_chains.tcl: $(STAMPS)/scan-chains.sha $(FLOW_DIR)/4_global.odb
	$(FLOW_ENV) python3 $(SCAN_CHAIN_SCRIPT) --flops $(FLOW_DIR)/4_scan_flops.csv --tcl $@ \
	    --csv $(FLOW_DIR)/scan_chains.csv $(SCAN_CHAIN_OPTIONS) 2>&1 | tee $(FLOW_DIR)/logs/4_chains.log

# Chains stitched by location
$(FLOW_DIR)/5_stitch.odb: $(STAMPS)/flow-scan_stitch.sha $(FLOW_DIR)/scan_chains.tcl
	$(call FLOW_STAGE,flow/scan_stitch.tcl,5_stitch)

# Placement, spare cells, repair and legalization
$(FLOW_DIR)/placed.odb: $(STAMPS)/flow-detail_place.sha $(STAMPS)/flow-spares.sha $(FLOW_DIR)/5_stitch.odb
	$(call FLOW_STAGE,flow/detail_place.tcl,6_placed)

$(FLOW_DIR)/placed.def: $(FLOW_DIR)/placed.odb

# Timing, limits and scan enable tree at placement
$(FLOW_DIR)/reports/placed_worst_paths.tsv: $(STAMPS)/flow-report.sha $(FLOW_DIR)/placed.odb
	$(call FLOW_STAGE,flow/report.tcl,7_report)

# Picture of the placed block
$(FLOW_PICTURE): flow/picture.tcl flow/spare_marks.tcl flow/png_palette.py $(FLOW_DIR)/placed.def
	@mkdir -p $(FLOW_DIR)/logs $(dir $@)
	$(FLOW_ENV) FLOW_PICTURE=$(FLOW_DIR)/placed_full.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit flow/picture.tcl 2>&1 | tee $(FLOW_DIR)/logs/7_picture.log
	python3 flow/png_palette.py $(FLOW_DIR)/placed_full.png $@

# Floorplan and scan rules on the placed DEF
check-floorplan: $(FLOW_DIR)/placed.def
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/placed.def

# The same rules on the routed DEF, against the placement start
check-floorplan-final: $(FLOW_DIR)/final.def
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/final.def --start-def $(FLOW_DIR)/2_scan.def
