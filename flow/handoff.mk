# Hand-off views of the routed block

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODEL_SDC := $(HANDOFF_WORK)/$(TOP)_func_model.sdc
HANDOFF_SDC := $(addprefix $(HANDOFF_DIR)/,$(notdir $(FUNC_SDC) $(SHIFT_SDC)))
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef)
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(TOP),.gds .lef .v) $(HANDOFF_SPEF) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib) $(HANDOFF_SDC)
HANDOFF_ENV = FLOW_DIR=$(FLOW_DIR) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SDC=$(HANDOFF_MODEL_SDC)
HANDOFF_REFERENCES := $(patsubst %.sdc,$(HANDOFF_WORK)/%_references.txt,$(notdir $(FUNC_SDC) $(SHIFT_SDC)))
HANDOFF_REPORTS := $(HANDOFF_DIR)/reports
HANDOFF_SIGNOFF ?= $(BUILD)/signoff/$(TOP)
HANDOFF_TIMER := openroad -threads $(THREADS) -no_splash -exit
PIN_ORDER_DOC ?= doc/pin_order.rst

# Run one view's session and keep its log
# $(1) is the view, $(2) the corner, if any.
define HANDOFF_SESSION
@mkdir -p $(HANDOFF_WORK)
$(HANDOFF_ENV) HANDOFF_VIEW=$(1) HANDOFF_CORNER=$(2) $(PNR_BATCH) flow/handoff.tcl 2>&1 \
    | tee $(HANDOFF_WORK)/$(1)$(if $(2),_$(2)).log
@test -s $@
endef

.PHONY: handoff pin-order

# One layout session at a time
.NOTPARALLEL: $(HANDOFF_DIR)/checked

handoff: $(HANDOFF_DIR)/checked

# Content stamps of the routed layout, the scripts and the constraints
$(STAMPS)/handoff-odb.sha: FORCE
	@$(STAMP) $@ $(FLOW_DIR)/final.odb

$(STAMPS)/handoff-def.sha: FORCE
	@$(STAMP) $@ $(FLOW_DIR)/final.def

$(STAMPS)/handoff-gds.sha: FORCE
	@$(STAMP) $@ $(FLOW_DIR)/final.gds

$(STAMPS)/handoff-netlist.sha: FORCE
	@$(STAMP) $@ $(FLOW_DIR)/final.v

$(STAMPS)/handoff-script.sha: FORCE
	@$(STAMP) $@ flow/handoff.tcl $(FLOW_COMMON) flow/settings_route.tcl

$(STAMPS)/handoff-sdc.sha: FORCE
	@$(STAMP) $@ $(FUNC_SDC) $(SHIFT_SDC)

$(STAMPS)/handoff-generator.sha: FORCE
	@$(STAMP) $@ scripts/handoff_sdc.py

$(STAMPS)/handoff-check.sha: FORCE
	@$(STAMP) $@ scripts/check_views.py flow/settings.py flow/settings.tcl flow/settings_route.tcl

# Sign-off's report of the same layout, which the check compares with
$(STAMPS)/handoff-signoff.sha: FORCE
	@$(STAMP) $@ $(HANDOFF_SIGNOFF)/report.json

# Merged GDS and routed netlist as the flow wrote them
$(HANDOFF_DIR)/$(TOP).gds: $(STAMPS)/handoff-gds.sha
	@mkdir -p $(@D)
	cp $(FLOW_DIR)/final.gds $@

$(HANDOFF_DIR)/$(TOP).v: $(STAMPS)/handoff-netlist.sha
	@mkdir -p $(@D)
	cp $(FLOW_DIR)/final.v $@

# Clock references of each mode, as sign-off's helper picks them on the layout
# The helper is resolved in OpenROAD, where sign-off runs it. The mode is the
# last word of the file name, as sign-off names it (shift for
# calamine_pex_1_3_shift.sdc).
$(HANDOFF_REFERENCES): $(HANDOFF_WORK)/%_references.txt: $(HANDOFF_SPEF) \
        $(STAMPS)/handoff-def.sha $(STAMPS)/handoff-script.sha $(STAMPS)/handoff-sdc.sha
	@mkdir -p $(@D)
	$(HANDOFF_ENV) HANDOFF_VIEW=references HANDOFF_MODE=$(lastword $(subst _, ,$*)) \
	    HANDOFF_SOURCE_SDC=constraints/$*.sdc HANDOFF_REFERENCES=$@ $(HANDOFF_TIMER) flow/handoff.tcl 2>&1 \
	    | tee $(HANDOFF_WORK)/references_$(lastword $(subst _, ,$*)).log
	@test -s $@

# Constraints of both modes, with the references written out
$(HANDOFF_SDC): $(HANDOFF_DIR)/%.sdc: $(HANDOFF_WORK)/%_references.txt $(STAMPS)/handoff-sdc.sha \
        $(STAMPS)/handoff-generator.sha $(STAMPS)/handoff-odb.sha
	python3 scripts/handoff_sdc.py --source constraints/$*.sdc --references $< \
	    --layout $(FLOW_DIR)/final.odb --def $(FLOW_DIR)/final.def $(addprefix --spef ,$(HANDOFF_SPEF)) --out $@

# Functional constraints for the timing models, without input drivers
$(HANDOFF_MODEL_SDC): $(STAMPS)/handoff-sdc.sha
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $(FUNC_SDC) > $@

# Abstract with pins, blockages and supply straps
$(HANDOFF_DIR)/$(TOP).lef: $(STAMPS)/handoff-odb.sha $(STAMPS)/handoff-script.sha
	$(call HANDOFF_SESSION,abstract,)

# Extracted wires of each corner, from one extraction in OpenROAD
$(HANDOFF_SPEF) &: $(STAMPS)/handoff-def.sha $(STAMPS)/handoff-script.sha
	@mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ENV) HANDOFF_VIEW=parasitics $(HANDOFF_TIMER) flow/handoff.tcl 2>&1 | tee $(HANDOFF_WORK)/parasitics.log
	@for spef in $(HANDOFF_SPEF); do test -s $$spef; done

# Timing model of each corner, one session a corner
$(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_DIR)/$(TOP)_%.spef $(HANDOFF_MODEL_SDC) \
        $(STAMPS)/handoff-odb.sha $(STAMPS)/handoff-script.sha
	$(call HANDOFF_SESSION,timing,$*)

# Read every view back against the routed layout and sign-off's report
# The timer sessions also write the clock and leakage report.
$(HANDOFF_DIR)/checked: $(HANDOFF_VIEWS) $(HANDOFF_MODEL_SDC) $(STAMPS)/handoff-def.sha \
        $(STAMPS)/handoff-check.sha $(STAMPS)/handoff-signoff.sha
	python3 scripts/check_views.py --dir $(HANDOFF_DIR) --def $(FLOW_DIR)/final.def \
	    --model-sdc $(HANDOFF_MODEL_SDC) --sdc-source $(FUNC_SDC) --sdc-source $(SHIFT_SDC) \
	    --signoff $(HANDOFF_SIGNOFF) --reports $(HANDOFF_REPORTS) --jobs $(THREADS) \
	    --work $(HANDOFF_WORK) 2>&1 | tee $(HANDOFF_WORK)/check_views.log
	@touch $@

# Pin order and scan chain table of the routed block
# Both documents are written from whatever build FLOW_DIR names, for example
# make pin-order scan-table FLOW_DIR=/path/to/release/flow
ROUTED_DEF ?= $(FLOW_DIR)/final.def
ROUTED_NETLIST ?= $(FLOW_DIR)/final.v
SCAN_CHAINS_CSV ?= $(FLOW_DIR)/scan_chains.csv
SCAN_FLOPS_CSV ?= $(FLOW_DIR)/4_scan_flops.csv
SCAN_TABLE_DOC ?= doc/scan_chains.rst

.PHONY: scan-table

pin-order:
	python3 scripts/pin_order.py --def $(ROUTED_DEF) --netlist $(ROUTED_NETLIST) \
	    --sdc $(FUNC_SDC) --shift-sdc $(SHIFT_SDC) --out $(PIN_ORDER_DOC)

scan-table:
	python3 scripts/scan_table.py --chains $(SCAN_CHAINS_CSV) --flops $(SCAN_FLOPS_CSV) \
	    --netlist $(ROUTED_NETLIST) --def $(ROUTED_DEF) \
	    --sdc $(FUNC_SDC) --shift-sdc $(SHIFT_SDC) --out $(SCAN_TABLE_DOC)
