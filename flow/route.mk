# Layout from clock tree to GDS

ROUTE_COMMON := $(FLOW_COMMON) flow/settings_route.tcl
ROUTE_PICTURE ?= doc/images/calamine_pex_routed.png
KIT_LEF_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
KIT_LAYER_MAP := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
KIT_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
    $(foreach macro,$(MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(macro).gds)

# Content stamps of each stage's script and the routing settings
$(STAMPS)/route-%.sha: FORCE
	@$(STAMP) $@ $(wildcard flow/$*.tcl flow/$*.py) $(ROUTE_COMMON)

.PHONY: cts route gds route-reports route-picture

cts: $(FLOW_DIR)/cts.odb
route: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds
route-reports: $(FLOW_DIR)/reports/final_timing.rpt
route-picture: $(ROUTE_PICTURE)

# Clock tree, repair at both corners and legalization
$(FLOW_DIR)/cts.odb: $(STAMPS)/route-cts.sha $(FLOW_DIR)/placed.odb
	$(call FLOW_STAGE,flow/cts.tcl,8_cts)

# Global routing, repair on the routes and antennas
$(FLOW_DIR)/global_route.odb: $(STAMPS)/route-global_route.sha $(FLOW_DIR)/cts.odb
	$(call FLOW_STAGE,flow/global_route.tcl,9_global_route)

# Detailed routing
$(FLOW_DIR)/detail_route.odb: $(STAMPS)/route-detail_route.sha $(FLOW_DIR)/global_route.odb
	$(call FLOW_STAGE,flow/detail_route.tcl,10_detail_route)

# Modes timed again on the routed layout
# A version that lists MODE=SDC pairs here has its final stage fail when
# any of those modes misses setup or hold. Each mode is timed in a session
# of its own, as sign-off times it.
FINAL_MODES ?=

# Time one mode, $(1) as MODE=SDC
define MODE_TIMING
$(FLOW_ENV) FLOW_MODE=$(word 1,$(subst =, ,$(1))) FLOW_MODE_SDC=$(word 2,$(subst =, ,$(1))) \
    $(PNR_BATCH) flow/mode_timing.tcl 2>&1 | tee $(FLOW_DIR)/logs/11_timing_$(word 1,$(subst =, ,$(1))).log

endef

# Fill, checks, final views and timing on extracted wires
$(FLOW_DIR)/final.odb: $(STAMPS)/route-finish.sha $(FLOW_DIR)/detail_route.odb \
        $(if $(FINAL_MODES),$(STAMPS)/route-mode_timing.sha)
	$(call FLOW_STAGE,flow/finish.tcl,11_finish)
	$(foreach mode,$(FINAL_MODES),$(call MODE_TIMING,$(mode)))

$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v $(FLOW_DIR)/reports/final_timing.rpt: $(FLOW_DIR)/final.odb

# GDS of the final DEF with the kit's cells and SRAMs
$(FLOW_DIR)/final.gds: $(STAMPS)/route-gds.sha $(FLOW_DIR)/final.def
	python3 flow/gds.py --def $(FLOW_DIR)/final.def --tech-lef $(KIT_LEF_DIR)/sg13g2_tech.lef \
	    --lef $(KIT_LEF_DIR)/sg13g2_stdcell.lef $(foreach macro,$(MACROS),--lef $(KIT_LEF_DIR)/$(macro).lef) \
	    --layer-map $(KIT_LAYER_MAP) $(foreach gds,$(KIT_GDS),--gds $(gds)) \
	    --out $@ 2>&1 | tee $(FLOW_DIR)/logs/12_gds.log

# Picture of the routed block
$(ROUTE_PICTURE): $(STAMPS)/route-route_picture.sha flow/spare_marks.tcl flow/png_palette.py $(FLOW_DIR)/final.def
	@mkdir -p $(FLOW_DIR)/logs $(dir $@)
	$(FLOW_ENV) FLOW_PICTURE=$(FLOW_DIR)/routed_full.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit flow/route_picture.tcl 2>&1 | tee $(FLOW_DIR)/logs/12_picture.log
	python3 flow/png_palette.py $(FLOW_DIR)/routed_full.png $@
