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

# METAL-ONLY STAGE
# The stage reads ECO 1's final database, place-stage SDC and extraction, and writes its own into ECO2_DIR as a flow
# folder of its own. The thread count is fixed, since the command line's count reaches the database.
ECO2_SRAM_LEFS = $(foreach master,$(SRAM_MASTERS),$(ECO2_DIR)/sram_lef/$(master).lef)
ECO2_THREADS = 14
ECO2_RUN = FLOW_DIR=$(ECO2_DIR) ECO_BASE_DIR=$(ECO_DIR) scripts/stage_env.sh /usr/bin/time -f "%e s, %M kB" \
           openroad -no_init -threads $(ECO2_THREADS) -exit

eco2: $(ECO2_DIR)/final.odb
eco2-gds: $(ECO2_DIR)/final.gds

$(ECO2_DIR)/sram_lef/%.lef: $(FLOW_DIR)/sram_lef/%.lef
	@mkdir -p $(dir $@)
	cp $< $@
$(ECO2_DIR)/place.sdc: $(ECO_DIR)/place.sdc
	@mkdir -p $(dir $@)
	cp $< $@

$(ECO2_DIR)/eco2.stamp: $(ECO_DIR)/final.odb $(ECO_DIR)/final.spef $(ECO_DIR)/place.sdc eco/eco2.tcl eco/eco_lib.tcl \
        $(STAGE_SCRIPTS) $(ECO2_SRAM_LEFS) FORCE
	$(stamp)
$(ECO2_DIR)/final.odb: $(ECO2_DIR)/eco2.stamp $(ECO2_DIR)/place.sdc
	$(ECO2_RUN) eco/eco2.tcl > $(ECO2_DIR)/eco2.log 2>&1
	grep '^ECO ' $(ECO2_DIR)/eco2.log
	tail -1 $(ECO2_DIR)/eco2.log

# The ECO's extraction, and the changed gates' paths at both corners on ECO 1's extraction and on its own. The path
# sessions only report, so they run outside the stages' fixed environment.
$(ECO2_DIR)/final_spef.stamp: $(ECO2_DIR)/final.odb $(ECO2_DIR)/place.sdc flow/extract.tcl $(STAGE_SCRIPTS) FORCE
	$(stamp)
$(ECO2_DIR)/final.spef: $(ECO2_DIR)/final_spef.stamp
	EXTRACT_STAGE=final FLOW_DIR=$(ECO2_DIR) $(OPENROAD) flow/extract.tcl > $(ECO2_DIR)/extract_final.log 2>&1
	tail -1 $(ECO2_DIR)/extract_final.log
$(ECO2_DIR)/reports/eco2_paths.rpt: $(ECO_DIR)/final.spef $(ECO2_DIR)/final.spef eco/eco2_paths.tcl
	@mkdir -p $(dir $@)
	PATHS_LABEL=before FLOW_DIR=$(ECO_DIR) openroad -no_init -threads $(THREADS) -exit eco/eco2_paths.tcl \
	    > $(ECO2_DIR)/reports/eco2_paths_before.log 2>&1
	PATHS_LABEL=after FLOW_DIR=$(ECO2_DIR) openroad -no_init -threads $(THREADS) -exit eco/eco2_paths.tcl \
	    > $(ECO2_DIR)/reports/eco2_paths_after.log 2>&1
	grep -h '^ECO2 ' $(ECO2_DIR)/reports/eco2_paths_before.log $(ECO2_DIR)/reports/eco2_paths_after.log | tee $@

$(ECO2_DIR)/gds.stamp: $(ECO2_DIR)/final.odb flow/gds.py flow/settings.tcl FORCE
	$(stamp)
$(ECO2_DIR)/final.gds: $(ECO2_DIR)/gds.stamp
	$(GDS_ENV) /usr/bin/time -f "%e s, %M kB" klayout -n sg13g2 -zz -r flow/gds.py \
	    -rd def=$(ECO2_DIR)/final.def -rd out=$@ > $(ECO2_DIR)/gds.log 2>&1
	tail -1 $(ECO2_DIR)/gds.log

# The whole chip, and ECO 2's nets over the spare groups.
eco2-image: $(ECO2_DIR)/final.odb
	IMAGE_DB=$(ECO2_DIR)/final.odb IMAGE_PNG=$(ECO2_DIR)/final.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -gui -exit flow/image.tcl > $(ECO2_DIR)/image.log 2>&1
	ECO_DB=$(ECO2_DIR)/final.odb ECO_PNG=doc/eco2.png QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit \
	    eco/eco1_image.tcl > $(ECO2_DIR)/eco2_image.log 2>&1
	tail -1 $(ECO2_DIR)/eco2_image.log

# HAND-OFF OF ECO 2
# The base level's hand-off targets, pointed at ECO 2's database and sign-off, with views, work and board documents
# of their own.
ECO2_SIGNOFF_DIR = build/signoff/tfb_chip_eco2
ECO2_HANDOFF = $(MAKE) --no-print-directory -f flow/handoff.mk FLOW_DIR=$(ECO2_DIR) SIGNOFF_DIR=$(ECO2_SIGNOFF_DIR) \
               HANDOFF_DIR=build/handoff_eco2 HANDOFF_WORK=build/h_handoff_eco2 BOARD_DOCS_DIR=doc/eco2 \
               THREADS=$(THREADS) HOLD_DIR=$(FLOW_DIR)

eco2-handoff:
	$(ECO2_HANDOFF) handoff
eco2-board-docs:
	$(ECO2_HANDOFF) board-docs
eco2-handoff-check:
	$(ECO2_HANDOFF) handoff-check

handoff: eco2-handoff
board-docs: eco2-board-docs
handoff-check: eco2-handoff-check
image: eco2-image
