# Equivalence of version 1.3 with the RTL of version 1.2

# The golden is a copy of the RTL of 1.2 and the candidate the synthesized
# netlist of 1.3. Both sides take every clock gate as the enable of its
# registers, so a bank that lost its inner condition behind a gate of the
# same enable matches the bank of 1.2. scan_en is held at 0, because a high
# test enable opens every gate, and 1.3 then loads where 1.2 holds. In the
# layout those flops shift instead. Both designs start with rst_n and
# apb_presetn low, because from an arbitrary power-up the checker relates
# no register of 1.3 to one of 1.2 and ends undecided.
V13_V12_EQUIV_DIR ?= $(V13_DIR)/synthwork/equiv-v12
V13_V12_EQUIV_JOB := tools/eqcheck/enables.yaml.in
V13_V12_HELD_INPUTS := scan_en=0
V13_V12_CANDIDATE ?= $(V13_NETLIST)
# a patch for the copy of 1.2, to see the proof fail
V13_V12_GOLDEN_PATCH ?=
V13_V12_GOLDEN := $(V13_V12_EQUIV_DIR)/golden
V13_V12_GOLDEN_RTL = $(addprefix $(V13_V12_GOLDEN)/,$(RTL))

.PHONY: v13-equiv-v12

ifndef V12_SUBMAKE

v13-equiv-v12: v13-synth $(V12_SRC)/applied
	rm -rf $(V13_V12_EQUIV_DIR)
	mkdir -p $(V13_V12_EQUIV_DIR)/in $(V13_V12_GOLDEN)
	cp -r $(V12_SRC)/rtl $(V13_V12_GOLDEN)/rtl
	$(if $(V13_V12_GOLDEN_PATCH),patch -p1 -d $(V13_V12_GOLDEN) < $(V13_V12_GOLDEN_PATCH))
	$(SYNTH_TOOL) ref --top $(TOP) $(foreach lib,$(EQUIV_LIBERTY),--lib $(lib)) \
	    $(foreach port,$(EQUIV_DROPPED_PORTS),--remove-port $(port)) --threads $(THREADS) \
	    --findings $(V13_V12_EQUIV_DIR)/in/ref.findings -o $(V13_V12_EQUIV_DIR)/in/ref.v \
	    $(V13_V12_GOLDEN_RTL) 2>&1 | tee $(V13_V12_EQUIV_DIR)/ref.log
	python3 scripts/drop_ports.py $(V13_V12_CANDIDATE) $(V13_V12_EQUIV_DIR)/in/$(TOP).v $(EQUIV_DROPPED_PORTS)
	cp -r $(V13_SYNTH_DIR)/stages $(V13_V12_EQUIV_DIR)/in/stages
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@THREADS@|$(THREADS)|' -e 's|@WALL@|$(EQUIV_WALL_S)|' \
	    -e "s|@LIBERTY@|$(call equiv_list,$(EQUIV_LIBERTY))|" \
	    -e "s|@CLOCKS@|$(call equiv_list,$(EQUIV_CLOCKS))|" \
	    -e 's|@CONSTANTS@|$(call equiv_map,$(V13_V12_HELD_INPUTS))|' \
	    $(V13_V12_EQUIV_JOB) > $(V13_V12_EQUIV_DIR)/job.yaml
	real=$$(cd $(V13_V12_EQUIV_DIR) && pwd -P) && cd $$real && /usr/bin/time -f "equiv: wall %e s" \
	    $(EQUIV_TOOL) --config job.yaml 2>&1 | tee run.log

endif
