# ECO 2: THE BLANK COUNT FIR_TAPS + 3 AND ID 0x7FB3
# The second metal-only change stands on ECO 1's routed database. Its sources are ECO 1's patches and its own, applied
# in that order to a copy of the released sources under ECO2_DIR; the released sources and ECO 1's copy stay as they
# are.
ECO2_DIR ?= build/eco2
ECO2_SRC = $(ECO2_DIR)/src
ECO2_PATCHES = $(ECO_PATCHES) eco/eco2_rtl.patch $(wildcard eco/eco2_bench.patch)
ECO2_RTL = $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(RTL))

.PHONY: eco2-sources eco2-synth eco2 eco2-gds eco2-image eco2-handoff eco2-board-docs eco2-handoff-check

eco2-sources: $(ECO2_SRC)/applied

$(ECO2_DIR)/sources.stamp: $(ECO2_PATCHES) $(ECO_BASE_SOURCES) FORCE
	$(stamp)
$(ECO2_SRC)/applied: $(ECO2_DIR)/sources.stamp
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb model tests $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do patch --quiet --forward --fuzz=0 -p1 -d $(ECO2_SRC) < $$patch; done
	touch $@

# SYNTHESIS
# The patched sources, synthesized as the base level is, give sign-off's equivalence reference and the early run's
# netlist.
ECO2_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
            WORK_HOME=$(CURDIR)/$(ECO2_DIR)/orfs NUM_CORES=$(THREADS) VERILOG_FILES="$(ECO2_RTL)"
ECO2_ORFS_RESULTS = $(CURDIR)/$(ECO2_DIR)/orfs/results/ihp-sg13g2

eco2-synth: $(ECO2_DIR)/synth.v

$(ECO2_DIR)/synth.stamp: $(ECO2_SRC)/applied flow/config.mk FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(ECO2_RTL) flow/config.mk | sed 's/ .*//' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO2_DIR)/synth.v: $(ECO2_DIR)/synth.stamp
	$(ECO2_ORFS) FLOW_VARIANT=eco2 clean_synth
	/usr/bin/time -f "%e s, %M kB" $(ECO2_ORFS) FLOW_VARIANT=eco2 $(ECO2_ORFS_RESULTS)/tfb_chip/eco2/1_2_yosys.v \
	    > $(ECO2_DIR)/synth.log 2>&1
	sed -E 's/\$$func\$$[^ :]*:[0-9]+\$$([0-9]+)\.\$$/_func\1_/g' $(ECO2_ORFS_RESULTS)/tfb_chip/eco2/1_2_yosys.v > $@
	tail -1 $(ECO2_DIR)/synth.log
