# DERIVATIVE tfb_chip_t16: 16 TURN TAPS, NINE SRAMS, ECO 1 IN RTL
# The base level's sources stay as they are. make copies them under T16_DIR/src and applies ECO 1's patches and the
# derivative's own (FIR_TAPS 16 and ID 0x7FB2 in the RTL; the bench, model and cases at 16 taps). The derivative then
# runs the base level's stages in a folder of its own, T16_DIR, with LEVEL=tfb_chip_t16, whose file under
# flow/levels/ gives its core size and macro table.
T16_DIR ?= build/t16
T16_SRC = $(T16_DIR)/src
T16_PATCHES = eco/rtl.patch eco/bench.patch t16/rtl.patch $(wildcard t16/bench.patch)
T16_RTL = $(patsubst rtl/%,$(T16_SRC)/rtl/%,$(RTL))
T16_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(T16_DIR) LEVEL=tfb_chip_t16 RTL="$(T16_RTL)" THREADS=$(THREADS)

.PHONY: t16-sources t16-synth t16-place t16-timing-place t16-cts t16-groute t16-droute t16-final t16-gds \
        t16-check-floorplan t16-congestion-image

t16-sources: $(T16_SRC)/applied

$(T16_DIR)/sources.stamp: $(T16_PATCHES) $(ECO_BASE_SOURCES) FORCE
	$(stamp)
$(T16_SRC)/applied: $(T16_DIR)/sources.stamp
	rm -rf $(T16_SRC)
	mkdir -p $(T16_SRC)
	cp -r rtl tb model tests $(T16_SRC)/
	for patch in $(T16_PATCHES); do patch --quiet --forward --fuzz=0 -p1 -d $(T16_SRC) < $$patch; done
	touch $@

# The base level's stage rules, pointed at the derivative's sources and folder.
t16-synth: t16-sources
	$(T16_MAKE) synth
t16-place: t16-sources
	$(T16_MAKE) place
t16-timing-place: t16-sources
	$(T16_MAKE) timing-place
t16-cts: t16-sources
	$(T16_MAKE) cts
t16-groute: t16-sources
	$(T16_MAKE) groute
t16-droute: t16-sources
	$(T16_MAKE) droute
t16-final: t16-sources
	$(T16_MAKE) final
t16-gds: t16-sources
	$(T16_MAKE) gds
t16-check-floorplan: t16-sources
	$(T16_MAKE) check-floorplan
t16-congestion-image: t16-sources
	$(T16_MAKE) congestion-image CONGESTION_PNG=doc/t16_congestion.png

# Hand-off, board documents, pictures and checks of the derivative
include $(wildcard t16/handoff.mk)
