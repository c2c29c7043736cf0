SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

FLOW_DIR ?= build/flow
export FLOW_DIR
# THREADS reaches synthesis (NUM_CORES), the OpenROAD command line, sign-off (-j), the own checks and the hand-off.
# It does not reach the physical stages: flow/settings.tcl sets 8 threads in every stage session, and the ECO
# rounds of flow/eco.tcl route with 14, whatever THREADS says (FLOW_THREADS overrides both). Every release was built
# so, and the stages repeat exactly only at a fixed thread count. The command line's count still reaches the database
# from global routing's timing session on, with every geometry the same, so check-base passes THREADS=10 as run 30.
THREADS := 8
RTL ?= $(sort $(wildcard rtl/*.v))

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(CURDIR)/$(FLOW_DIR)/orfs NUM_CORES=$(THREADS) VERILOG_FILES="$(RTL)"
ORFS_RESULTS = $(CURDIR)/$(FLOW_DIR)/orfs/results/ihp-sg13g2
OPENROAD = scripts/stage_env.sh /usr/bin/time -f "%e s, %M kB" openroad -no_init -threads $(THREADS) -exit
SRAM_MASTERS = RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
               RM_IHPSG13_1P_64x64_c2_bm_bist
SRAM_LEFS = $(foreach master,$(SRAM_MASTERS),$(FLOW_DIR)/sram_lef/$(master).lef)
# LEVEL names the level whose figures and macro table the stages read (flow/levels/); the base level is the default.
LEVEL ?= tfb_chip
export LEVEL
STAGE_SCRIPTS = scripts/stage_env.sh flow/settings.tcl flow/levels/$(LEVEL).tcl flow/libraries.tcl flow/rc.tcl $(SRAM_LEFS)

.PHONY: test synth synth-sizes floorplan place timing-place cts groute droute eco trim final gds signoff check-floorplan image spares-image congestion-image clean FORCE

# TESTS
# The whole CI set: model checks, sign-off's function checks, the ECO's patches applied with its model checks and
# sign-off's lock, design and bench on the patched sources, the flow through global placement, the early sign-off run
# on the placed database, the floorplan check, and that check on a copy without one spare group, where it must fail.
test:
	THREADS=$(THREADS) scripts/run_tests.sh

synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/pdn.odb
place: $(FLOW_DIR)/place.odb
timing-place: $(FLOW_DIR)/reports/timing_place.rpt
cts: $(FLOW_DIR)/cts.odb
groute: $(FLOW_DIR)/grt.odb
droute: $(FLOW_DIR)/route.odb
eco: $(FLOW_DIR)/eco.odb
trim: $(FLOW_DIR)/trim.odb
final: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds

# CONTENT STAMPS
# A stage's stamp holds the hash of every input. It is rewritten only when one of them changes, so a stage reruns
# on a change of content and never on a bare touch.
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) | sed 's/ .*//' > $@.new
	@echo $(filter-out FORCE,$^) | sha256sum >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_DIR)/synth.stamp: $(RTL) flow/config.mk FORCE
	$(stamp)
$(FLOW_DIR)/floorplan.stamp: $(FLOW_DIR)/synth.v flow/floorplan.tcl constraints/func.sdc $(STAGE_SCRIPTS) FORCE
	$(stamp)
$(FLOW_DIR)/macros.stamp: $(FLOW_DIR)/floorplan.odb flow/macros.tcl $(STAGE_SCRIPTS) FORCE
	$(stamp)
$(FLOW_DIR)/scan.stamp: $(FLOW_DIR)/macros.odb flow/scan.tcl constraints/func.sdc $(STAGE_SCRIPTS) FORCE
	$(stamp)
$(FLOW_DIR)/pdn.stamp: $(FLOW_DIR)/scan.odb flow/pdn.tcl $(STAGE_SCRIPTS) FORCE
	$(stamp)
$(FLOW_DIR)/place.stamp: $(FLOW_DIR)/pdn.odb flow/place.tcl flow/stitch.tcl flow/spares.tcl flow/reset_tree.tcl constraints/func.sdc $(STAGE_SCRIPTS) FORCE
	$(stamp)
$(FLOW_DIR)/cts.stamp: $(FLOW_DIR)/place.odb flow/cts.tcl flow/clock_trunk.tcl $(STAGE_SCRIPTS) FORCE
	$(stamp)
$(FLOW_DIR)/grt.stamp: $(FLOW_DIR)/cts.odb flow/groute.tcl $(STAGE_SCRIPTS) FORCE
	$(stamp)
$(FLOW_DIR)/route.stamp: $(FLOW_DIR)/grt.odb flow/droute.tcl $(STAGE_SCRIPTS) FORCE
	$(stamp)
$(FLOW_DIR)/route_spef.stamp: $(FLOW_DIR)/route.odb flow/extract.tcl constraints/func.sdc $(STAGE_SCRIPTS) FORCE
	$(stamp)
$(FLOW_DIR)/eco_repair.stamp: $(FLOW_DIR)/route.odb $(FLOW_DIR)/route.spef flow/eco.tcl $(STAGE_SCRIPTS) FORCE
	$(stamp)
$(FLOW_DIR)/eco_repair_spef.stamp: $(FLOW_DIR)/eco_repair.odb flow/extract.tcl constraints/func.sdc $(STAGE_SCRIPTS) FORCE
	$(stamp)
$(FLOW_DIR)/eco.stamp: $(FLOW_DIR)/eco_repair.odb $(FLOW_DIR)/eco_repair.spef flow/eco.tcl $(STAGE_SCRIPTS) FORCE
	$(stamp)
$(FLOW_DIR)/eco_spef.stamp: $(FLOW_DIR)/eco.odb flow/extract.tcl constraints/func.sdc $(STAGE_SCRIPTS) FORCE
	$(stamp)
$(FLOW_DIR)/eco_close.stamp: $(FLOW_DIR)/eco.odb $(FLOW_DIR)/eco.spef flow/eco.tcl $(STAGE_SCRIPTS) FORCE
	$(stamp)
$(FLOW_DIR)/eco_close_spef.stamp: $(FLOW_DIR)/eco_close.odb flow/extract.tcl constraints/func.sdc $(STAGE_SCRIPTS) FORCE
	$(stamp)
$(FLOW_DIR)/trim.stamp: $(FLOW_DIR)/eco_close.odb $(FLOW_DIR)/eco_close.spef flow/trim.tcl flow/clock_trim.tcl flow/extract.tcl \
        constraints/func.sdc $(STAGE_SCRIPTS) FORCE
	$(stamp)
$(FLOW_DIR)/final.stamp: $(FLOW_DIR)/trim.odb flow/finish.tcl $(STAGE_SCRIPTS) FORCE
	$(stamp)
$(FLOW_DIR)/timing.stamp: $(FLOW_DIR)/place.odb flow/timing.tcl constraints/func.sdc $(STAGE_SCRIPTS) FORCE
	$(stamp)

# SYNTHESIS
# The sources are named relative to the project's root, so that no name or attribute of the netlist depends on the
# checkout's folder. Yosys names the results of inlined functions after their file and line, and those names are
# shortened to the function and its number, because SPEF annotation warns on them.
$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.stamp
	$(ORFS) FLOW_VARIANT=chip clean_synth
	/usr/bin/time -f "%e s, %M kB" $(ORFS) FLOW_VARIANT=chip $(ORFS_RESULTS)/tfb_chip/chip/1_2_yosys.v \
	    > $(FLOW_DIR)/synth.log 2>&1
	sed -E 's/\$$func\$$[^ :]*:[0-9]+\$$([0-9]+)\.\$$/_func\1_/g' $(ORFS_RESULTS)/tfb_chip/chip/1_2_yosys.v > $@
	tail -1 $(FLOW_DIR)/synth.log

# The core alone at each FIR_TAPS setting. The count without buffers is the one that matters, because the
# floorplan removes synthesis buffers again.
synth-sizes: $(RTL) flow/config.mk
	@mkdir -p $(FLOW_DIR)/reports
	@for taps in 8 12 16; do \
	    $(ORFS) SYNTH_TOP=tfb_core FIR_TAPS=$$taps FLOW_VARIANT=taps$$taps clean_synth; \
	    $(ORFS) SYNTH_TOP=tfb_core FIR_TAPS=$$taps FLOW_VARIANT=taps$$taps \
	        $(ORFS_RESULTS)/tfb_core/taps$$taps/1_2_yosys.v > $(FLOW_DIR)/synth_taps$$taps.log 2>&1; \
	done
	@printf "%-10s %10s %10s %12s %8s\n" FIR_TAPS cells buffers "w/o buffers" SRAMs > $(FLOW_DIR)/reports/synth_sizes.txt
	@for taps in 8 12 16; do \
	    awk -v taps=$$taps '/design hierarchy/ { found = 1 } \
	        found && /cells$$/ && !total { total = $$1 } \
	        found && /sg13g2_buf_/ { buffers += $$1 } \
	        found && /RM_IHPSG13/ { srams += $$1 } \
	        END { printf "%-10s %10d %10d %12d %8d\n", taps, total, buffers, total - buffers, srams }' \
	        $(FLOW_DIR)/orfs/reports/ihp-sg13g2/tfb_core/taps$$taps/synth_stat.txt; \
	done >> $(FLOW_DIR)/reports/synth_sizes.txt
	@cat $(FLOW_DIR)/reports/synth_sizes.txt

# SRAM ANTENNA VIEWS
# Every stage reads these copies of the SRAM LEFs in place of the kit's (flow/libraries.tcl says why).
$(FLOW_DIR)/sram_lef/%.lef: flow/sram_antenna.py $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/%.lef
	@mkdir -p $(dir $@)
	python3 flow/sram_antenna.py $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$*.lef \
	    $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $@

# PHYSICAL STAGES
$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.stamp
	$(OPENROAD) flow/floorplan.tcl > $(FLOW_DIR)/floorplan.log 2>&1
	tail -1 $(FLOW_DIR)/floorplan.log
$(FLOW_DIR)/macros.odb: $(FLOW_DIR)/macros.stamp
	$(OPENROAD) flow/macros.tcl > $(FLOW_DIR)/macros.log 2>&1
	tail -1 $(FLOW_DIR)/macros.log
$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/scan.stamp
	$(OPENROAD) flow/scan.tcl > $(FLOW_DIR)/scan.log 2>&1
	tail -1 $(FLOW_DIR)/scan.log
$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pdn.stamp
	$(OPENROAD) flow/pdn.tcl > $(FLOW_DIR)/pdn.log 2>&1
	tail -1 $(FLOW_DIR)/pdn.log
$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.stamp
	$(OPENROAD) flow/place.tcl > $(FLOW_DIR)/place.log 2>&1
	tail -1 $(FLOW_DIR)/place.log
$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.stamp
	$(OPENROAD) flow/cts.tcl > $(FLOW_DIR)/cts.log 2>&1
	tail -1 $(FLOW_DIR)/cts.log
# Global routing runs in three sessions (flow/groute.tcl says why).
$(FLOW_DIR)/grt.odb: $(FLOW_DIR)/grt.stamp
	for pass in design timing final; do \
	    GROUTE_PASS=$$pass $(OPENROAD) flow/groute.tcl > $(FLOW_DIR)/groute_$$pass.log 2>&1; \
	    tail -1 $(FLOW_DIR)/groute_$$pass.log; \
	done
$(FLOW_DIR)/route.odb: $(FLOW_DIR)/route.stamp
	$(OPENROAD) flow/droute.tcl > $(FLOW_DIR)/droute.log 2>&1
	tail -1 $(FLOW_DIR)/droute.log
# The extraction sessions write SPEF and reports only (flow/extract.tcl says why). The ECO's repair round reads the
# routed database's SPEF, its hold round the repair round's, its close round the hold round's, and the last
# extraction gives the flow's last timing reports.
$(FLOW_DIR)/route.spef: $(FLOW_DIR)/route_spef.stamp
	EXTRACT_STAGE=route $(OPENROAD) flow/extract.tcl > $(FLOW_DIR)/extract_route.log 2>&1
	tail -1 $(FLOW_DIR)/extract_route.log
$(FLOW_DIR)/eco_repair.odb: $(FLOW_DIR)/eco_repair.stamp
	ECO_ROUND=repair $(OPENROAD) flow/eco.tcl > $(FLOW_DIR)/eco_repair.log 2>&1
	tail -1 $(FLOW_DIR)/eco_repair.log
$(FLOW_DIR)/eco_repair.spef: $(FLOW_DIR)/eco_repair_spef.stamp
	EXTRACT_STAGE=eco_repair $(OPENROAD) flow/extract.tcl > $(FLOW_DIR)/extract_eco_repair.log 2>&1
	tail -1 $(FLOW_DIR)/extract_eco_repair.log
$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco.stamp
	ECO_ROUND=hold $(OPENROAD) flow/eco.tcl > $(FLOW_DIR)/eco.log 2>&1
	tail -1 $(FLOW_DIR)/eco.log
$(FLOW_DIR)/eco.spef: $(FLOW_DIR)/eco_spef.stamp
	EXTRACT_STAGE=eco $(OPENROAD) flow/extract.tcl > $(FLOW_DIR)/extract_eco.log 2>&1
	tail -1 $(FLOW_DIR)/extract_eco.log
$(FLOW_DIR)/eco_close.odb: $(FLOW_DIR)/eco_close.stamp
	ECO_ROUND=close $(OPENROAD) flow/eco.tcl > $(FLOW_DIR)/eco_close.log 2>&1
	tail -1 $(FLOW_DIR)/eco_close.log
$(FLOW_DIR)/eco_close.spef: $(FLOW_DIR)/eco_close_spef.stamp
	EXTRACT_STAGE=eco_close $(OPENROAD) flow/extract.tcl > $(FLOW_DIR)/extract_eco_close.log 2>&1
	tail -1 $(FLOW_DIR)/extract_eco_close.log
# The clock trim runs in rounds, each extracted before the next (flow/trim.tcl says why). A round that has nothing to
# change writes trim.odb; the last round always does.
$(FLOW_DIR)/trim.odb: $(FLOW_DIR)/trim.stamp
	rm -f $@
	for round in 1 2 3; do \
	    TRIM_ROUND=$$round $(OPENROAD) flow/trim.tcl > $(FLOW_DIR)/trim_$$round.log 2>&1; \
	    grep '^TRIM' $(FLOW_DIR)/trim_$$round.log; \
	    if [ -f $@ ]; then break; fi; \
	    EXTRACT_STAGE=trim_$$round $(OPENROAD) flow/extract.tcl > $(FLOW_DIR)/extract_trim_$$round.log 2>&1; \
	    tail -1 $(FLOW_DIR)/extract_trim_$$round.log; \
	done
	test -f $@
$(FLOW_DIR)/final.odb: $(FLOW_DIR)/final.stamp
	$(OPENROAD) flow/finish.tcl > $(FLOW_DIR)/finish.log 2>&1
	tail -1 $(FLOW_DIR)/finish.log

$(FLOW_DIR)/reports/timing_place.rpt: $(FLOW_DIR)/timing.stamp
	@mkdir -p $(FLOW_DIR)/reports
	$(OPENROAD) flow/timing.tcl > $(FLOW_DIR)/timing.log 2>&1
	grep -A20 "^core_clk " $(FLOW_DIR)/timing.log

# GDS
# The routed DEF is streamed with the kit's cell layouts, the seal ring and fill, into one GDS with top cell tfb_chip.
GDS_ENV = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
$(FLOW_DIR)/gds.stamp: $(FLOW_DIR)/final.odb flow/gds.py flow/settings.tcl FORCE
	$(stamp)
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/gds.stamp
	$(GDS_ENV) /usr/bin/time -f "%e s, %M kB" klayout -n sg13g2 -zz -r flow/gds.py \
	    -rd def=$(FLOW_DIR)/final.def -rd out=$@ > $(FLOW_DIR)/gds.log 2>&1
	tail -1 $(FLOW_DIR)/gds.log

include eco/eco.mk
include eco/eco2.mk
include t16/t16.mk

# SIGN-OFF
# Every level is built first, each at its own thread count, since the command line's count reaches the database: the
# base at 10, ECO 1 at 8 and the derivative at 6, as releases 2.0 and 2.1 were built (runs 51 and 52), and ECO 2's stage at its own
# fixed 14. The base and the derivative build side by side, and the ECOs follow
# the base. Then the whole sign-off and the project's own checks run on every level side by side, with THREADS shared
# out, a quarter each to the base and the ECOs and the rest to the derivative. Each level writes its own log and ends
# with its own verdict line, so an open or failed level leaves the others' verdicts as they are, and the target fails
# when any level fails. Before the sign-off, every level's database and GDS with checksums under runs/ are compared
# with them, and a difference fails the target after the sign-off.
BUILD_THREADS_BASE = 10
BUILD_THREADS_ECO = 8
BUILD_THREADS_T16 = 6
LEVELS = tfb_chip tfb_chip_eco1 tfb_chip_eco2 tfb_chip_t16
signoff:
	@mkdir -p build/checks
	@$(MAKE) --no-print-directory FLOW_DIR=build/flow LEVEL=tfb_chip RTL="$(sort $(wildcard rtl/*.v))" \
	    THREADS=$(BUILD_THREADS_BASE) build/flow/final.gds > build/checks/build_tfb_chip.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory THREADS=$(BUILD_THREADS_T16) t16-gds t16-synth \
	    > build/checks/build_tfb_chip_t16.log 2>&1 & t16=$$!; \
	failed=""; \
	wait $$base || failed="$$failed tfb_chip"; \
	if [ -z "$$failed" ]; then \
	    $(MAKE) --no-print-directory FLOW_DIR=build/flow THREADS=$(BUILD_THREADS_ECO) $(ECO_DIR)/final.gds \
	        $(ECO_DIR)/synth.v $(ECO_DIR)/reports/eco1_paths.rpt > build/checks/build_tfb_chip_eco1.log 2>&1 \
	        || failed="$$failed tfb_chip_eco1"; \
	fi; \
	if [ -z "$$failed" ]; then \
	    $(MAKE) --no-print-directory FLOW_DIR=build/flow THREADS=$(BUILD_THREADS_ECO) $(ECO2_DIR)/final.gds \
	        $(ECO2_DIR)/synth.v $(ECO2_DIR)/reports/eco2_paths.rpt > build/checks/build_tfb_chip_eco2.log 2>&1 \
	        || failed="$$failed tfb_chip_eco2"; \
	fi; \
	wait $$t16 || failed="$$failed tfb_chip_t16"; \
	for level in $(LEVELS); do \
	    echo "=== BUILD $$level"; tail -3 build/checks/build_$$level.log 2>/dev/null || echo "not built"; \
	done; \
	[ -z "$$failed" ] || { echo "builds failed:$$failed"; exit 1; }
	@echo "=== CHECKSUMS against $(wildcard runs/release_*.sha256)"; \
	sha256sum --check $(wildcard runs/release_*.sha256) > build/checks/checksums.out 2>&1 \
	    || echo "CHECKSUMS FAILED" >> build/checks/checksums.out; cat build/checks/checksums.out
	@share=$$(( $(THREADS) / 4 > 0 ? $(THREADS) / 4 : 1 )); \
	rest=$$(( $(THREADS) - 3 * share > 0 ? $(THREADS) - 3 * share : 1 )); \
	echo "threads: tfb_chip, tfb_chip_eco1 and tfb_chip_eco2 $$share each, tfb_chip_t16 $$rest"; \
	pids=""; \
	for level in $(LEVELS); do \
	    threads=$$share; [ $$level = tfb_chip_t16 ] && threads=$$rest; \
	    LEVEL=$$level THREADS=$$threads scripts/run_signoff.sh > build/checks/$$level.out 2>&1 & pids="$$pids $$!"; \
	done; \
	failed=""; set -- $(LEVELS); \
	for pid in $$pids; do wait $$pid || failed="$$failed $$1"; shift; done; \
	for level in $(LEVELS); do echo "=== LEVEL $$level"; cat build/checks/$$level.out; done; \
	echo "=== VERDICTS"; \
	for level in $(LEVELS); do \
	    grep "^VERDICT $$level:" build/checks/$$level.out || echo "VERDICT $$level: none, the run stopped early"; \
	done; \
	grep -q "CHECKSUMS FAILED" build/checks/checksums.out && failed="$$failed checksums"; \
	[ -z "$$failed" ] || { echo "failed levels:$$failed"; exit 1; }

image: $(FLOW_DIR)/final.odb
	QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit flow/image.tcl > $(FLOW_DIR)/image.log 2>&1

# The global-routing congestion map over the macros and pads, from the final global-routing session's database.
CONGESTION_PNG ?= doc/congestion.png
congestion-image: $(FLOW_DIR)/grt.odb
	CONGESTION_PNG=$(CONGESTION_PNG) QT_QPA_PLATFORM=offscreen openroad -no_init -gui -threads $(THREADS) -exit \
	    flow/congestion_image.tcl > $(FLOW_DIR)/congestion_image.log 2>&1
	magick $(CONGESTION_PNG) -resize 500x -colors 32 PNG8:$(CONGESTION_PNG)
	grep -E 'Total wire overflow|congestion picture' $(FLOW_DIR)/congestion_image.log

# The spare groups marked on the final database, or on the one that SPARES_DB names.
SPARES_DB ?= $(FLOW_DIR)/final.odb
spares-image: $(SPARES_DB)
	SPARES_DB=$(SPARES_DB) SPARES_PNG=doc/spares.png QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit \
	    flow/spares_image.tcl > $(FLOW_DIR)/spares_image.log 2>&1
	tail -1 $(FLOW_DIR)/spares_image.log

check-floorplan: $(FLOW_DIR)/place.odb
	CHECK_DB=$(FLOW_DIR)/place.odb CHECK_CHAINS=$(FLOW_DIR)/reports/scan_chains.txt \
	    openroad -no_init -threads $(THREADS) -exit scripts/check_floorplan.tcl

clean:
	rm -rf $(FLOW_DIR)

include flow/handoff.mk
