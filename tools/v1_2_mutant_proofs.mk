# Mutant proofs on the RTL of version 1.2

# The patches in tests/mutants/v1_2/ apply to a copy of $(V12_SRC)/rtl, and
# the jobs are those of version 1.0.
V12_MUTANTS := tests/mutants/v1_2
V12_MUTANT_DIR := $(V12_DIR)/mutants
V12_MUTANT_SYNTH := tools/mutant_synth.tcl
V12_MUTANT_PERIOD_NS := 6.45

V12_VECTOR_MUTANT ?= $(V12_MUTANTS)/vector-y15-stuck.patch
V12_VECTOR_SOURCES := $(VECTOR_SOURCES)
V12_VECTOR_WORK := $(V12_MUTANT_DIR)/vector

V12_INPUT_MUTANT ?= $(V12_MUTANTS)/read-wait-unreset.patch
V12_INPUT_SOURCES := rtl/pex_pkg.sv rtl/pex_reset_sync.sv rtl/pex_clock_gate.sv rtl/pex_sram_256x64.sv \
    rtl/pex_input.sv $(V12_MUTANTS)/pex_input_reset.sv
V12_INPUT_WORK := $(V12_MUTANT_DIR)/input

V12_STAGE_TOP := pex_stage_reset
V12_STAGE_SOURCES := rtl/pex_pkg.sv rtl/pex_reset_sync.sv rtl/pex_clock_gate.sv rtl/pex_sram_256x48.sv \
    rtl/pex_cordic_vector.sv rtl/pex_cordic_rotate.sv rtl/pex_stage_mac.sv rtl/pex_stage.sv \
    $(V12_MUTANTS)/pex_stage_reset.sv

V12_LEVELS_MUTANT ?= $(V12_MUTANTS)/floor-level-unreset.patch
V12_LEVELS_WORK := $(V12_MUTANT_DIR)/levels
V12_LEVELS_WALL_S := 600

V12_POINTER_MUTANT ?= $(V12_MUTANTS)/pointer-unreset.patch
V12_POINTER_WORK := $(V12_MUTANT_DIR)/pointer
V12_POINTER_WALL_S := 600

# Synthesize a copy by script and prove the netlist equal to its RTL
# The script keeps registers that are equal to others, which synthesis by
# flags joins in a stage. $(1) top, $(2) copy folder, $(3) sources, $(4)
# work folder, $(5) top parameters as NAME=VALUE words
define V12_MUTANT_NETLIST
mkdir -p $(4)/in
MUTANT_TOP=$(1) MUTANT_SOURCES="$(call mutant_files,$(2),$(3))" MUTANT_PARAMETERS="$(5)" \
MUTANT_LIBERTY="$(EQUIV_LIBERTY)" MUTANT_THREADS=$(MUTANT_THREADS) MUTANT_PERIOD_NS=$(V12_MUTANT_PERIOD_NS) \
MUTANT_STAGES=$(4)/in/stages MUTANT_NETLIST=$(4)/in/$(1).v \
$(SYNTH_TOOL) $(V12_MUTANT_SYNTH) 2>&1 | tee $(4)/synth.log
$(call MUTANT_REF,$(1),$(2),$(3),$(4)/in/ref.v,$(addprefix -G ,$(5)))
$(call MUTANT_CHECK,$(MUTANT_STRICT_JOB),$(4),$(1))
endef

# Prove a reset mutant from reset, behind the reset synchronizer
# $(1) top, $(2) sources, $(3) patch, $(4) work folder, $(5) top parameters
define V12_RESET_PROOF
@echo "mutants: $(3) on version 1.2 in $(4)"
rm -rf $(4)
$(call MUTANT_COPY,$(4)/copy,$(3),$(V12_SRC))
@echo "mutants: original netlist against the original RTL"
$(call V12_MUTANT_NETLIST,$(1),$(V12_SRC),$(2),$(4)/original,$(5))
@echo "mutants: mutant netlist against the mutant RTL"
$(call V12_MUTANT_NETLIST,$(1),$(4)/copy,$(2),$(4)/mutant,$(5))
@echo "mutants: mutant netlist against the original netlist, from reset"
mkdir -p $(4)/proof/in/golden $(4)/proof/in/mutant
cp $(4)/original/in/$(1).v $(4)/proof/in/golden/
cp $(4)/mutant/in/$(1).v $(4)/proof/in/mutant/
$(call MUTANT_CHECK,$(MUTANT_RESET_JOB),$(4)/proof,$(1))
endef

.PHONY: v12-mutant-proofs v12-mutant-proof-vector v12-mutant-proof-input v12-mutant-attempts \
    v12-mutant-attempt-levels v12-mutant-attempt-pointer

v12-mutant-proofs: $(V12_SRC)/applied v12-mutant-proof-vector v12-mutant-proof-input
	@echo "mutants: $(V12_VECTOR_MUTANT) and $(V12_INPUT_MUTANT) proved equivalent on version 1.2"

# Prove the vectoring mutant of version 1.2 from any state
v12-mutant-proof-vector: $(V12_SRC)/applied
	@echo "mutants: $(V12_VECTOR_MUTANT) on version 1.2 in $(V12_VECTOR_WORK)"
	rm -rf $(V12_VECTOR_WORK)
	$(call MUTANT_COPY,$(V12_VECTOR_WORK)/copy,$(V12_VECTOR_MUTANT),$(V12_SRC))
	@echo "mutants: mutant netlist against the mutant RTL"
	$(call V12_MUTANT_NETLIST,$(VECTOR_TOP),$(V12_VECTOR_WORK)/copy,$(V12_VECTOR_SOURCES),$(V12_VECTOR_WORK)/mutant)
	@echo "mutants: mutant netlist against the original RTL"
	mkdir -p $(V12_VECTOR_WORK)/proof/in
	cp -r $(V12_VECTOR_WORK)/mutant/in/$(VECTOR_TOP).v $(V12_VECTOR_WORK)/mutant/in/stages $(V12_VECTOR_WORK)/proof/in/
	$(call MUTANT_REF,$(VECTOR_TOP),$(V12_SRC),$(V12_VECTOR_SOURCES),$(V12_VECTOR_WORK)/proof/in/ref.v)
	$(call MUTANT_CHECK,$(MUTANT_STRICT_JOB),$(V12_VECTOR_WORK)/proof,$(VECTOR_TOP))

# Prove the input buffer mutant of version 1.2 from reset
v12-mutant-proof-input: $(V12_SRC)/applied
	$(call V12_RESET_PROOF,$(INPUT_TOP),$(V12_INPUT_SOURCES),$(V12_INPUT_MUTANT),$(V12_INPUT_WORK))

# Try the stage mutants from reset, each on one stage
# Neither is proved, so the target runs both and then fails.
v12-mutant-attempts: $(V12_SRC)/applied
	@status=0; \
	for attempt in levels pointer; do \
	    $(MAKE) --no-print-directory v12-mutant-attempt-$$attempt || { echo "mutants: $$attempt not proved"; status=1; }; \
	done; \
	exit $$status

v12-mutant-attempt-levels: MUTANT_WALL_S := $(V12_LEVELS_WALL_S)
v12-mutant-attempt-levels: $(V12_SRC)/applied
	$(call V12_RESET_PROOF,$(V12_STAGE_TOP),$(V12_STAGE_SOURCES),$(V12_LEVELS_MUTANT),$(V12_LEVELS_WORK),STAGE=2)

v12-mutant-attempt-pointer: MUTANT_WALL_S := $(V12_POINTER_WALL_S)
v12-mutant-attempt-pointer: $(V12_SRC)/applied
	$(call V12_RESET_PROOF,$(V12_STAGE_TOP),$(V12_STAGE_SOURCES),$(V12_POINTER_MUTANT),$(V12_POINTER_WORK),STAGE=5)
