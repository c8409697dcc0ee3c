# Tool commands

SYNTH_TOOL := gatesyn
EQUIV_TOOL := eqcheck
PNR_TOOL := laypnr

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_SLOW_LIB := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_SLOW_LIBS := $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# Synthesis
SYNTH_SETUP_FILES := tools/synth.tcl
SYNTH_SDC_DIR := /opt/signoff

define SYNTH_RUN
rm -rf $(SYNTH_DIR)/stages
mkdir -p $(SYNTH_DIR)
SYNTH_TOP=$(TOP) SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) \
SYNTH_SOURCES="$(RTL)" SYNTH_SDC=$(FUNC_SDC) SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
$(SYNTH_TOOL) tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log
endef

# Equivalence
# The checker refuses paths through links and inputs beside its job, so it
# runs in the real folder behind build/, with its inputs in in/ below it.
# $(1) is the netlist, $(2) the work folder and $(3) the inputs held
# constant, as NAME=VALUE words.
EQUIV_SETUP_FILES := tools/eqcheck/job.yaml.in
EQUIV_WALL_S := 3600
EQUIV_DROPPED_PORTS := scan_out
EQUIV_LIBERTY := $(STDCELL_SLOW_LIB) $(MACRO_SLOW_LIBS)
EQUIV_CLOCKS := clk apb_pclk
comma := ,
empty :=
space := $(empty) $(empty)
equiv_list = $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(1)))
equiv_map = $(subst =,: ,$(subst $(space),$(comma)$(space),$(1)))

define EQUIV_RUN
rm -rf $(2)
mkdir -p $(2)/in
$(SYNTH_TOOL) ref --top $(TOP) $(foreach lib,$(EQUIV_LIBERTY),--lib $(lib)) \
    $(foreach port,$(EQUIV_DROPPED_PORTS),--remove-port $(port)) --threads $(THREADS) \
    --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(RTL) 2>&1 | tee $(2)/ref.log
python3 scripts/drop_ports.py $(1) $(2)/in/$(TOP).v $(EQUIV_DROPPED_PORTS)
cp -r $(SYNTH_DIR)/stages $(2)/in/stages
sed -e 's|@TOP@|$(TOP)|g' -e 's|@THREADS@|$(THREADS)|' -e 's|@WALL@|$(EQUIV_WALL_S)|' \
    -e "s|@LIBERTY@|$(call equiv_list,$(EQUIV_LIBERTY))|" \
    -e "s|@CLOCKS@|$(call equiv_list,$(EQUIV_CLOCKS))|" \
    $(if $(3),-e 's|@CONSTANTS@|$(call equiv_map,$(3))|',-e '/@CONSTANTS@/d') \
    tools/eqcheck/job.yaml.in > $(2)/job.yaml
real=$$(cd $(2) && pwd -P) && cd $$real && /usr/bin/time -f "equiv: wall %e s" \
    $(EQUIV_TOOL) --config job.yaml 2>&1 | tee run.log
endef

# Place and route
# The layout stages in flow/ run as batch scripts of OpenROAD commands,
# with the thread count pinned so that runs repeat.
PNR_THREADS := 8
PNR_BATCH := $(PNR_TOOL) -threads $(PNR_THREADS) -no_splash -exit

# Let the equivalence target go by the checker's name too
.PHONY: eqcheck
eqcheck: equiv
