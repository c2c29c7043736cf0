# ECO 1: OFFSET-BINARY DAC WORDS
# The released sources stay as they are. The change is a set of patches that make applies to a copy of the sources
# under ECO_DIR, and a metal-only stage on the base level's final database.
ECO_DIR ?= build/eco1
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = eco/rtl.patch $(wildcard eco/bench.patch)
ECO_BASE_SOURCES = $(RTL) $(sort $(wildcard tb/*.sv tb/*.v model/*.py tests/cases/*.* tests/cases/*/*))
ECO_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))

.PHONY: eco-sources eco-synth

eco-sources: $(ECO_SRC)/applied

$(ECO_DIR)/sources.stamp: $(ECO_PATCHES) $(ECO_BASE_SOURCES) FORCE
	$(stamp)
$(ECO_SRC)/applied: $(ECO_DIR)/sources.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch --quiet --forward --fuzz=0 -p1 -d $(ECO_SRC) < $$patch; done
	touch $@

# SYNTHESIS
# The patched sources, synthesized as the base level is, give sign-off's equivalence reference for the ECO.
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
           WORK_HOME=$(CURDIR)/$(ECO_DIR)/orfs NUM_CORES=$(THREADS) VERILOG_FILES="$(ECO_RTL)"
ECO_ORFS_RESULTS = $(CURDIR)/$(ECO_DIR)/orfs/results/ihp-sg13g2

eco-synth: $(ECO_DIR)/synth.v

$(ECO_DIR)/synth.stamp: $(ECO_SRC)/applied flow/config.mk FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(ECO_RTL) flow/config.mk | sed 's/ .*//' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.stamp
	$(ECO_ORFS) FLOW_VARIANT=eco1 clean_synth
	/usr/bin/time -f "%e s, %M kB" $(ECO_ORFS) FLOW_VARIANT=eco1 $(ECO_ORFS_RESULTS)/tfb_chip/eco1/1_2_yosys.v \
	    > $(ECO_DIR)/synth.log 2>&1
	sed -E 's/\$$func\$$[^ :]*:[0-9]+\$$([0-9]+)\.\$$/_func\1_/g' $(ECO_ORFS_RESULTS)/tfb_chip/eco1/1_2_yosys.v > $@
	tail -1 $(ECO_DIR)/synth.log

# CHECKSUMS
# make rebuilds release 2.1's four databases from the released sources, and each final.odb and final.gds must equal
# the release's byte for byte (runs record 28). The base is rebuilt and compared in build/flow alone, with its own
# sources and level, whatever FLOW_DIR, LEVEL or RTL say: in another folder the base's stages would overwrite that
# folder's level. make signoff gives the base's OpenROAD sessions 10 threads on their command line, which the
# database records from the timing pass of global routing on, so the check passes THREADS=10 whatever THREADS says
# (runs record 20). ECO 1 and ECO 2 are then rebuilt on it at 8 threads and the derivative at 6, as make signoff
# builds them and as release 2.1 was built (ECO 2's own stage always takes 14).
BASE_DIR = build/flow
.PHONY: check-base
check-base:
	@if [ "$(FLOW_DIR)" != "$(BASE_DIR)" ]; then \
	    echo "check-base: FLOW_DIR=$(FLOW_DIR) ignored, the base level is rebuilt and compared in $(BASE_DIR)"; \
	fi
	$(MAKE) --no-print-directory FLOW_DIR=$(BASE_DIR) LEVEL=tfb_chip RTL="$(sort $(wildcard rtl/*.v))" THREADS=10 \
	    $(BASE_DIR)/final.odb $(BASE_DIR)/final.gds
	sha256sum --check runs/release_2_1.sha256
	$(MAKE) --no-print-directory FLOW_DIR=$(BASE_DIR) ECO_DIR=build/eco1 THREADS=8 build/eco1/final.odb build/eco1/final.gds
	sha256sum --check runs/release_2_1_eco1.sha256
	$(MAKE) --no-print-directory FLOW_DIR=$(BASE_DIR) ECO_DIR=build/eco1 ECO2_DIR=build/eco2 THREADS=8 \
	    build/eco2/final.odb build/eco2/final.gds
	sha256sum --check runs/release_2_1_eco2.sha256
	$(MAKE) --no-print-directory THREADS=6 t16-gds
	sha256sum --check runs/release_2_1_t16.sha256

# METAL-ONLY STAGE
# The stage reads the base level's final database, place-stage SDC and last extraction, and writes its own database,
# DEF and netlist into ECO_DIR as a flow folder of its own, so that the extraction, GDS, hand-off and check scripts
# serve it with FLOW_DIR=$(ECO_DIR).
ECO_SRAM_LEFS = $(foreach master,$(SRAM_MASTERS),$(ECO_DIR)/sram_lef/$(master).lef)
ECO_RUN = FLOW_DIR=$(ECO_DIR) ECO_BASE_DIR=$(FLOW_DIR) $(OPENROAD)

.PHONY: eco1 eco1-gds eco1-signoff eco1-image

eco1: $(ECO_DIR)/final.odb
eco1-gds: $(ECO_DIR)/final.gds

$(ECO_DIR)/sram_lef/%.lef: $(FLOW_DIR)/sram_lef/%.lef
	@mkdir -p $(dir $@)
	cp $< $@
$(ECO_DIR)/place.sdc: $(FLOW_DIR)/place.sdc
	@mkdir -p $(dir $@)
	cp $< $@

$(ECO_DIR)/eco1.stamp: $(FLOW_DIR)/final.odb $(FLOW_DIR)/eco_close.spef $(FLOW_DIR)/place.sdc eco/eco1.tcl eco/eco_lib.tcl \
        $(STAGE_SCRIPTS) \
        $(ECO_SRAM_LEFS) FORCE
	$(stamp)
$(ECO_DIR)/final.odb: $(ECO_DIR)/eco1.stamp
	$(ECO_RUN) eco/eco1.tcl > $(ECO_DIR)/eco1.log 2>&1
	grep '^ECO ' $(ECO_DIR)/eco1.log
	tail -1 $(ECO_DIR)/eco1.log

# The ECO's extraction, and the new register's paths at both corners on it.
$(ECO_DIR)/final_spef.stamp: $(ECO_DIR)/final.odb $(ECO_DIR)/place.sdc flow/extract.tcl $(STAGE_SCRIPTS) FORCE
	$(stamp)
$(ECO_DIR)/final.spef: $(ECO_DIR)/final_spef.stamp
	EXTRACT_STAGE=final FLOW_DIR=$(ECO_DIR) $(OPENROAD) flow/extract.tcl > $(ECO_DIR)/extract_final.log 2>&1
	tail -1 $(ECO_DIR)/extract_final.log
$(ECO_DIR)/reports/eco1_paths.rpt: $(ECO_DIR)/final.spef eco/eco1_paths.tcl
	FLOW_DIR=$(ECO_DIR) ECO_BASE_DIR=$(FLOW_DIR) $(OPENROAD) eco/eco1_paths.tcl > $@.log 2>&1
	grep '^ECO ' $@.log | tee $@

$(ECO_DIR)/gds.stamp: $(ECO_DIR)/final.odb flow/gds.py flow/settings.tcl FORCE
	$(stamp)
$(ECO_DIR)/final.gds: $(ECO_DIR)/gds.stamp
	$(GDS_ENV) /usr/bin/time -f "%e s, %M kB" klayout -n sg13g2 -zz -r flow/gds.py \
	    -rd def=$(ECO_DIR)/final.def -rd out=$@ > $(ECO_DIR)/gds.log 2>&1
	tail -1 $(ECO_DIR)/gds.log

# The whole chip as the base level's picture shows it, and the ECO's nets over the spare groups.
eco1-image: $(ECO_DIR)/final.odb
	IMAGE_DB=$(ECO_DIR)/final.odb IMAGE_PNG=$(ECO_DIR)/final.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -gui -exit flow/image.tcl > $(ECO_DIR)/image.log 2>&1
	ECO_DB=$(ECO_DIR)/final.odb ECO_PNG=doc/eco1.png QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit \
	    eco/eco1_image.tcl > $(ECO_DIR)/eco1_image.log 2>&1
	tail -1 $(ECO_DIR)/eco1_image.log

# HAND-OFF OF THE ECO
# The base level's hand-off targets, pointed at the ECO's database and sign-off, with views, work and board
# documents apart from the base's. The ECO's folder is given as FLOW_DIR only to the hand-off rules.
ECO_SIGNOFF_DIR = build/signoff/tfb_chip_eco1
ECO_HANDOFF = $(MAKE) --no-print-directory -f flow/handoff.mk FLOW_DIR=$(ECO_DIR) SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) \
              HANDOFF_DIR=build/handoff_eco1 HANDOFF_WORK=build/h_handoff_eco1 BOARD_DOCS_DIR=doc/eco1 THREADS=$(THREADS) \
              HOLD_DIR=$(FLOW_DIR)

.PHONY: eco1-handoff eco1-board-docs eco1-handoff-check

eco1-handoff:
	$(ECO_HANDOFF) handoff
eco1-board-docs:
	$(ECO_HANDOFF) board-docs
eco1-handoff-check:
	$(ECO_HANDOFF) handoff-check

# The base level's hand-off, board documents, their check and its picture serve the ECO too.
handoff: eco1-handoff
board-docs: eco1-board-docs
handoff-check: eco1-handoff-check
image: eco1-image
