# Mutant proofs

# Each patch in tests/mutants/ is applied to a copy of rtl/. The checker
# takes no word-level candidate, so every copy is synthesized on its own and
# its netlist is first proved equal to its own RTL, register by register.
MUTANT_DIR ?= $(BUILD)/mutants
MUTANT_THREADS := 1
MUTANT_WALL_S := 120
MUTANT_PERIOD_PS := 6450
MUTANT_STRICT_JOB := tools/eqcheck/mutant_strict.yaml.in
MUTANT_RESET_JOB := tools/eqcheck/mutant_reset.yaml.in

VECTOR_MUTANT ?= tests/mutants/vector-y15-stuck.patch
VECTOR_TOP := pex_cordic_vector
VECTOR_SOURCES := rtl/pex_pkg.sv rtl/pex_clock_gate.sv rtl/pex_cordic_vector.sv
VECTOR_WORK := $(MUTANT_DIR)/vector

INPUT_MUTANT ?= tests/mutants/read-wait-unreset.patch
INPUT_TOP := pex_input_reset
INPUT_SOURCES := rtl/pex_pkg.sv rtl/pex_reset_sync.sv rtl/pex_sram_256x64.sv rtl/pex_input.sv \
    tests/mutants/pex_input_reset.sv
INPUT_WORK := $(MUTANT_DIR)/input

# Sources under rtl/ come from the copy $(1), the others from the project
mutant_files = $(addprefix $(1)/,$(filter rtl/%,$(2))) $(filter-out rtl/%,$(2))

# $(1) copy folder, $(2) patch or nothing, $(3) folder that holds the RTL
# to copy, the project if empty
define MUTANT_COPY
mkdir -p $(1)
cp -r $(if $(3),$(3)/)rtl $(1)/rtl
$(if $(2),patch -p1 -d $(1) < $(2))
endef

# $(1) job template, $(2) work folder, $(3) top
define MUTANT_CHECK
sed -e 's|@TOP@|$(3)|g' -e 's|@THREADS@|$(MUTANT_THREADS)|' -e 's|@WALL@|$(MUTANT_WALL_S)|' \
    -e "s|@LIBERTY@|$(call equiv_list,$(EQUIV_LIBERTY))|" $(1) > $(2)/job.yaml
real=$$(cd $(2) && pwd -P) && cd $$real && /usr/bin/time -f "mutants: wall %e s" \
    $(EQUIV_TOOL) --config job.yaml 2>&1 | tee run.log
endef

# $(1) top, $(2) copy folder, $(3) sources, $(4) reference file, $(5) top
# parameters as -G words
define MUTANT_REF
$(SYNTH_TOOL) ref --top $(1)$(if $(5), $(5)) $(foreach lib,$(EQUIV_LIBERTY),--lib $(lib)) --threads $(MUTANT_THREADS) \
    --findings $(4).findings -o $(4) $(call mutant_files,$(2),$(3)) 2>&1 | tee $(4).log
endef

# Synthesize a copy and prove the netlist equal to its RTL
# $(1) top, $(2) copy folder, $(3) sources, $(4) work folder
define MUTANT_NETLIST
mkdir -p $(4)/in
$(SYNTH_TOOL) --top $(1) $(foreach lib,$(EQUIV_LIBERTY),--lib $(lib)) --same-polarity --registers keep \
    --reset rst_n --period $(MUTANT_PERIOD_PS) --threads $(MUTANT_THREADS) --stages $(4)/in/stages \
    -o $(4)/in/$(1).v $(call mutant_files,$(2),$(3)) 2>&1 | tee $(4)/synth.log
$(call MUTANT_REF,$(1),$(2),$(3),$(4)/in/ref.v)
$(call MUTANT_CHECK,$(MUTANT_STRICT_JOB),$(4),$(1))
endef

.PHONY: mutant-proofs mutant-proof-vector mutant-proof-input
mutant-proofs: mutant-proof-vector mutant-proof-input
	@echo "mutants: $(VECTOR_MUTANT) and $(INPUT_MUTANT) proved equivalent"

# Prove the vectoring mutant register by register
# Its netlist is proved equal to the mutant's RTL and then to the original
# RTL, both from any state.
mutant-proof-vector:
	@echo "mutants: $(VECTOR_MUTANT) in $(VECTOR_WORK)"
	rm -rf $(VECTOR_WORK)
	$(call MUTANT_COPY,$(VECTOR_WORK)/copy,$(VECTOR_MUTANT))
	@echo "mutants: mutant netlist against the mutant RTL"
	$(call MUTANT_NETLIST,$(VECTOR_TOP),$(VECTOR_WORK)/copy,$(VECTOR_SOURCES),$(VECTOR_WORK)/mutant)
	@echo "mutants: mutant netlist against the original RTL"
	mkdir -p $(VECTOR_WORK)/proof/in
	cp -r $(VECTOR_WORK)/mutant/in/$(VECTOR_TOP).v $(VECTOR_WORK)/mutant/in/stages $(VECTOR_WORK)/proof/in/
	$(call MUTANT_REF,$(VECTOR_TOP),.,$(VECTOR_SOURCES),$(VECTOR_WORK)/proof/in/ref.v)
	$(call MUTANT_CHECK,$(MUTANT_STRICT_JOB),$(VECTOR_WORK)/proof,$(VECTOR_TOP))

# Prove the input buffer mutant from reset, behind the reset synchronizer
# The checker's own reset mode leaves pulses on rst_n that span no clock
# edge and finds no relation. Clears are taken at the clock edge instead,
# which needs netlists on both sides, and the synchronizer in front keeps
# every reset of the buffer over at least two edges.
mutant-proof-input:
	@echo "mutants: $(INPUT_MUTANT) in $(INPUT_WORK)"
	rm -rf $(INPUT_WORK)
	$(call MUTANT_COPY,$(INPUT_WORK)/copy,$(INPUT_MUTANT))
	@echo "mutants: original netlist against the original RTL"
	$(call MUTANT_NETLIST,$(INPUT_TOP),.,$(INPUT_SOURCES),$(INPUT_WORK)/original)
	@echo "mutants: mutant netlist against the mutant RTL"
	$(call MUTANT_NETLIST,$(INPUT_TOP),$(INPUT_WORK)/copy,$(INPUT_SOURCES),$(INPUT_WORK)/mutant)
	@echo "mutants: mutant netlist against the original netlist, from reset"
	mkdir -p $(INPUT_WORK)/proof/in/golden $(INPUT_WORK)/proof/in/mutant
	cp $(INPUT_WORK)/original/in/$(INPUT_TOP).v $(INPUT_WORK)/proof/in/golden/
	cp $(INPUT_WORK)/mutant/in/$(INPUT_TOP).v $(INPUT_WORK)/proof/in/mutant/
	$(call MUTANT_CHECK,$(MUTANT_RESET_JOB),$(INPUT_WORK)/proof,$(INPUT_TOP))
