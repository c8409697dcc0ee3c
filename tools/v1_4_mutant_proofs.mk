# Mutant proofs on the RTL of version 1.4 and of S3.1

# The vectoring module of both is that of 1.2 and 1.3, and its proof is
# made again on each. The input buffer carries the writer's repair, so the
# proof of the unreset read_wait is tried again on it, with the patch of
# 1.3 on 1.4 and that of 1.2 on S3.1.
V14_MUTANT_DIR := $(V14_DIR)/mutants
S31_MUTANT_DIR := $(S31_DIR)/mutants
V14_INPUT_MUTANT ?= $(V13_MUTANTS)/read-wait-unreset.patch
S31_INPUT_MUTANT ?= $(V12_MUTANTS)/read-wait-unreset.patch
V14_INPUT_WALL_S := 900

# Prove a mutant of the input buffer from reset, behind the reset synchronizer
# $(1) patched source folder, $(2) patch, $(3) work folder
define V14_INPUT_PROOF
@echo "mutants: $(2) on $(1) in $(3)"
rm -rf $(3)
$(call MUTANT_COPY,$(3)/copy,$(2),$(1))
@echo "mutants: original netlist against the original RTL"
$(call V12_MUTANT_NETLIST,$(INPUT_TOP),$(1),$(V12_INPUT_SOURCES),$(3)/original)
@echo "mutants: mutant netlist against the mutant RTL"
$(call V12_MUTANT_NETLIST,$(INPUT_TOP),$(3)/copy,$(V12_INPUT_SOURCES),$(3)/mutant)
@echo "mutants: mutant netlist against the original netlist, from reset"
mkdir -p $(3)/proof/in/golden $(3)/proof/in/mutant
cp $(3)/original/in/$(INPUT_TOP).v $(3)/proof/in/golden/
cp $(3)/mutant/in/$(INPUT_TOP).v $(3)/proof/in/mutant/
$(call MUTANT_CHECK,$(MUTANT_RESET_JOB),$(3)/proof,$(INPUT_TOP))
endef

# Prove the vectoring mutant from any state
# $(1) patched source folder, $(2) work folder
define V14_VECTOR_PROOF
@echo "mutants: $(V13_VECTOR_MUTANT) on $(1) in $(2)"
rm -rf $(2)
$(call MUTANT_COPY,$(2)/copy,$(V13_VECTOR_MUTANT),$(1))
@echo "mutants: mutant netlist against the mutant RTL"
$(call V12_MUTANT_NETLIST,$(VECTOR_TOP),$(2)/copy,$(VECTOR_SOURCES),$(2)/mutant)
@echo "mutants: mutant netlist against the original RTL"
mkdir -p $(2)/proof/in
cp -r $(2)/mutant/in/$(VECTOR_TOP).v $(2)/mutant/in/stages $(2)/proof/in/
$(call MUTANT_REF,$(VECTOR_TOP),$(1),$(VECTOR_SOURCES),$(2)/proof/in/ref.v)
$(call MUTANT_CHECK,$(MUTANT_STRICT_JOB),$(2)/proof,$(VECTOR_TOP))
endef

.PHONY: v14-mutant-proofs s31-mutant-proofs v14-mutant-attempt-input s31-mutant-attempt-input

v14-mutant-proofs: $(V14_SRC)/applied
	$(call V14_VECTOR_PROOF,$(V14_SRC),$(V14_MUTANT_DIR)/vector)
	@echo "mutants: the vectoring mutant proved equivalent on version 1.4"

s31-mutant-proofs: $(S31_SRC)/applied
	$(call V14_VECTOR_PROOF,$(S31_SRC),$(S31_MUTANT_DIR)/vector)
	@echo "mutants: the vectoring mutant proved equivalent on S3.1"

# Try the unreset read_wait from reset on the repaired input buffer
# On 1.2 and 1.3 the same proof passes in under a minute. With the repair
# the checker ends with no answer within its budget, so these fail.
v14-mutant-attempt-input s31-mutant-attempt-input: MUTANT_WALL_S := $(V14_INPUT_WALL_S)

v14-mutant-attempt-input: $(V14_SRC)/applied
	$(call V14_INPUT_PROOF,$(V14_SRC),$(V14_INPUT_MUTANT),$(V14_MUTANT_DIR)/input)

s31-mutant-attempt-input: $(S31_SRC)/applied
	$(call V14_INPUT_PROOF,$(S31_SRC),$(S31_INPUT_MUTANT),$(S31_MUTANT_DIR)/input)
