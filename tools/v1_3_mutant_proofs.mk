# Mutant proofs on the RTL of version 1.3

# The patches in tests/mutants/v1_3/ apply to a copy of $(V13_SRC)/rtl. The
# vectoring module of 1.3 is that of 1.2, so its patch is reused.
V13_MUTANTS := tests/mutants/v1_3
V13_MUTANT_DIR := $(V13_DIR)/mutants

V13_VECTOR_MUTANT ?= $(V12_MUTANTS)/vector-y15-stuck.patch
V13_VECTOR_WORK := $(V13_MUTANT_DIR)/vector

V13_INPUT_MUTANT ?= $(V13_MUTANTS)/read-wait-unreset.patch
V13_INPUT_SOURCES := $(V12_INPUT_SOURCES)
V13_INPUT_WORK := $(V13_MUTANT_DIR)/input

V13_RESULT_MUTANT ?= $(V13_MUTANTS)/result-gate-inverted.patch
V13_RESULT_TOP := pex_output_slots
V13_RESULT_SOURCES := rtl/pex_pkg.sv rtl/pex_coeff_pkg.sv rtl/pex_reset_sync.sv rtl/pex_clock_gate.sv \
    rtl/pex_cordic_vector.sv rtl/pex_sched.sv rtl/pex_output.sv $(V13_MUTANTS)/pex_output_slots.sv
V13_RESULT_WORK := $(V13_MUTANT_DIR)/result
V13_RESULT_WALL_S := 600
MUTANT_RESET_RTL_JOB := tools/eqcheck/mutant_reset_rtl.yaml.in

# Prove a mutant from reset, behind the reset synchronizer
# $(1) top, $(2) sources, $(3) patch, $(4) work folder
define V13_RESET_PROOF
@echo "mutants: $(3) on version 1.3 in $(4)"
rm -rf $(4)
$(call MUTANT_COPY,$(4)/copy,$(3),$(V13_SRC))
@echo "mutants: original netlist against the original RTL"
$(call V12_MUTANT_NETLIST,$(1),$(V13_SRC),$(2),$(4)/original)
@echo "mutants: mutant netlist against the mutant RTL"
$(call V12_MUTANT_NETLIST,$(1),$(4)/copy,$(2),$(4)/mutant)
@echo "mutants: mutant netlist against the original netlist, from reset"
mkdir -p $(4)/proof/in/golden $(4)/proof/in/mutant
cp $(4)/original/in/$(1).v $(4)/proof/in/golden/
cp $(4)/mutant/in/$(1).v $(4)/proof/in/mutant/
$(call MUTANT_CHECK,$(MUTANT_RESET_JOB),$(4)/proof,$(1))
endef

.PHONY: v13-mutant-proofs v13-mutant-proof-vector v13-mutant-proof-input v13-mutant-attempt-result

v13-mutant-proofs: $(V13_SRC)/applied v13-mutant-proof-vector v13-mutant-proof-input
	@echo "mutants: $(V13_VECTOR_MUTANT) and $(V13_INPUT_MUTANT) proved equivalent on version 1.3"

# Prove the vectoring mutant from any state
v13-mutant-proof-vector: $(V13_SRC)/applied
	@echo "mutants: $(V13_VECTOR_MUTANT) on version 1.3 in $(V13_VECTOR_WORK)"
	rm -rf $(V13_VECTOR_WORK)
	$(call MUTANT_COPY,$(V13_VECTOR_WORK)/copy,$(V13_VECTOR_MUTANT),$(V13_SRC))
	@echo "mutants: mutant netlist against the mutant RTL"
	$(call V12_MUTANT_NETLIST,$(VECTOR_TOP),$(V13_VECTOR_WORK)/copy,$(VECTOR_SOURCES),$(V13_VECTOR_WORK)/mutant)
	@echo "mutants: mutant netlist against the original RTL"
	mkdir -p $(V13_VECTOR_WORK)/proof/in
	cp -r $(V13_VECTOR_WORK)/mutant/in/$(VECTOR_TOP).v $(V13_VECTOR_WORK)/mutant/in/stages $(V13_VECTOR_WORK)/proof/in/
	$(call MUTANT_REF,$(VECTOR_TOP),$(V13_SRC),$(VECTOR_SOURCES),$(V13_VECTOR_WORK)/proof/in/ref.v)
	$(call MUTANT_CHECK,$(MUTANT_STRICT_JOB),$(V13_VECTOR_WORK)/proof,$(VECTOR_TOP))

# Prove the input buffer mutant from reset
v13-mutant-proof-input: $(V13_SRC)/applied
	$(call V13_RESET_PROOF,$(INPUT_TOP),$(V13_INPUT_SOURCES),$(V13_INPUT_MUTANT),$(V13_INPUT_WORK))

# Try the result gate mutant from reset, on the output unit behind the
# schedule and one register for each stage column
# The wrapper leaves the schedule's taps and coefficients unread, so
# synthesis drops them and a register by register check of the netlist
# against its RTL can't pair them. The mutant netlist is compared with the
# original RTL instead.
v13-mutant-attempt-result: MUTANT_WALL_S := $(V13_RESULT_WALL_S)
v13-mutant-attempt-result: $(V13_SRC)/applied
	@echo "mutants: $(V13_RESULT_MUTANT) on version 1.3 in $(V13_RESULT_WORK)"
	rm -rf $(V13_RESULT_WORK)
	$(call MUTANT_COPY,$(V13_RESULT_WORK)/copy,$(V13_RESULT_MUTANT),$(V13_SRC))
	@echo "mutants: mutant netlist"
	mkdir -p $(V13_RESULT_WORK)/proof/in/mutant
	MUTANT_TOP=$(V13_RESULT_TOP) MUTANT_SOURCES="$(call mutant_files,$(V13_RESULT_WORK)/copy,$(V13_RESULT_SOURCES))" \
	MUTANT_PARAMETERS="" MUTANT_LIBERTY="$(EQUIV_LIBERTY)" MUTANT_THREADS=$(MUTANT_THREADS) \
	MUTANT_PERIOD_NS=$(V12_MUTANT_PERIOD_NS) MUTANT_STAGES=$(V13_RESULT_WORK)/proof/in/mutant/stages \
	MUTANT_NETLIST=$(V13_RESULT_WORK)/proof/in/mutant/$(V13_RESULT_TOP).v \
	$(SYNTH_TOOL) $(V12_MUTANT_SYNTH) 2>&1 | tee $(V13_RESULT_WORK)/synth.log
	@echo "mutants: mutant netlist against the original RTL, from reset"
	$(call MUTANT_REF,$(V13_RESULT_TOP),$(V13_SRC),$(V13_RESULT_SOURCES),$(V13_RESULT_WORK)/proof/in/ref.v)
	$(call MUTANT_CHECK,$(MUTANT_RESET_RTL_JOB),$(V13_RESULT_WORK)/proof,$(V13_RESULT_TOP))
