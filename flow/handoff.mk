# HAND-OFF
# The views that chip integration and the board take, all from the final database and sign-off's own extraction.
# The inputs are checked and hashed here rather than named as prerequisites, so that a missing database stops the
# hand-off instead of starting the flow again.
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/h_handoff
SIGNOFF_DIR ?= build/signoff/tfb_chip
FLOW_DIR ?= build/flow
THREADS ?= 8
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func shift
HANDOFF_RUN = FLOW_THREADS=$(THREADS) /usr/bin/time -f "%e s, %M kB" openroad -no_init -threads $(THREADS) -exit

HANDOFF_VIEWS := $(HANDOFF_DIR)/tfb_chip.gds $(HANDOFF_DIR)/tfb_chip.lef $(HANDOFF_DIR)/tfb_chip.v \
    $(HANDOFF_DIR)/tfb_chip.pwr.v \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/tfb_chip_$(corner).lib $(HANDOFF_DIR)/tfb_chip_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/tfb_chip_$(mode).sdc)

.PHONY: handoff board-docs handoff-check FORCE

handoff: $(HANDOFF_VIEWS)

# INPUT STAMPS
# A stamp holds the hash of its inputs and changes only when one of them does.
define input_stamp
	@mkdir -p $(dir $@)
	@for file in $(INPUTS); do \
	    if [ ! -s $$file ]; then echo "ERROR: $$file is missing, needed for $@" >&2; exit 1; fi; \
	done
	@sha256sum $(INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(HANDOFF_WORK)/database.stamp: INPUTS = $(FLOW_DIR)/final.odb
$(HANDOFF_WORK)/gds.stamp: INPUTS = $(FLOW_DIR)/final.gds
$(HANDOFF_WORK)/parasitics.stamp: INPUTS = $(foreach corner,$(HANDOFF_CORNERS),$(SIGNOFF_DIR)/parasitics/$(corner).spef)
$(HANDOFF_WORK)/database.stamp $(HANDOFF_WORK)/gds.stamp $(HANDOFF_WORK)/parasitics.stamp: FORCE
	$(input_stamp)

# LAYOUT
# The GDS is the one that sign-off judged, with seal ring and fill.
$(HANDOFF_DIR)/tfb_chip.gds: $(HANDOFF_WORK)/gds.stamp
	@mkdir -p $(dir $@)
	cp $(FLOW_DIR)/final.gds $@

# The abstract and both netlists come from one session.
$(HANDOFF_DIR)/tfb_chip.lef $(HANDOFF_DIR)/tfb_chip.v $(HANDOFF_DIR)/tfb_chip.pwr.v &: $(HANDOFF_WORK)/database.stamp \
        flow/handoff.tcl
	@mkdir -p $(HANDOFF_DIR)
	DB=$(FLOW_DIR)/final.odb OUT_DIR=$(HANDOFF_DIR) $(HANDOFF_RUN) flow/handoff.tcl > $(HANDOFF_WORK)/abstract.log 2>&1
	tail -2 $(HANDOFF_WORK)/abstract.log

# TIMING
# One session for each corner, with only that corner's cells, pads and SRAMs loaded.
$(HANDOFF_DIR)/tfb_chip_%.lib: $(HANDOFF_WORK)/database.stamp $(HANDOFF_WORK)/parasitics.stamp constraints/func.sdc \
        flow/handoff_liberty.tcl flow/handoff_corner.tcl flow/libraries.tcl
	@mkdir -p $(HANDOFF_DIR)
	CORNER=$* DB=$(FLOW_DIR)/final.odb SPEF=$(SIGNOFF_DIR)/parasitics/$*.spef SDC=constraints/func.sdc OUT=$@ \
	    $(HANDOFF_RUN) flow/handoff_liberty.tcl > $(HANDOFF_WORK)/liberty_$*.log 2>&1
	tail -1 $(HANDOFF_WORK)/liberty_$*.log

$(HANDOFF_DIR)/tfb_chip_%.spef: $(HANDOFF_WORK)/parasitics.stamp
	@mkdir -p $(HANDOFF_DIR)
	cp $(SIGNOFF_DIR)/parasitics/$*.spef $@

$(HANDOFF_DIR)/tfb_chip_%.sdc: $(HANDOFF_WORK)/database.stamp constraints/%.sdc flow/handoff_sdc.tcl \
        flow/handoff_corner.tcl flow/libraries.tcl
	@mkdir -p $(HANDOFF_DIR)
	CORNER=slow DB=$(FLOW_DIR)/final.odb SDC=constraints/$*.sdc OUT=$@ \
	    $(HANDOFF_RUN) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1
	tail -1 $(HANDOFF_WORK)/sdc_$*.log

# BOARD DOCUMENTS
# The pad order, board timing and clock report in doc/ are written from the final database. handoff-check writes
# them again into a scratch folder and fails on any difference.
BOARD_DOCS_DIR ?= doc
HOLD_DIR ?= $(FLOW_DIR)
BOARD_DOCS_ENV = DB=$(FLOW_DIR)/final.odb SIGNOFF_DIR=$(SIGNOFF_DIR) FLOW_DIR=$(FLOW_DIR) HOLD_DIR=$(HOLD_DIR) \
                 FLOW_THREADS=$(THREADS)

board-docs:
	@mkdir -p $(BOARD_DOCS_DIR)
	$(BOARD_DOCS_ENV) WORK=$(HANDOFF_WORK)/pad_order scripts/make_pad_order.sh $(BOARD_DOCS_DIR)/pad_order.rst
	$(BOARD_DOCS_ENV) WORK=$(HANDOFF_WORK)/board_timing scripts/make_board_timing.sh $(BOARD_DOCS_DIR)/board_timing.rst
	$(BOARD_DOCS_ENV) WORK=$(HANDOFF_WORK)/clock_report scripts/make_clock_report.sh $(BOARD_DOCS_DIR)/clock_report.rst

handoff-check:
	$(BOARD_DOCS_ENV) WORK=$(HANDOFF_WORK)/check scripts/check_board_docs.sh $(BOARD_DOCS_DIR)
