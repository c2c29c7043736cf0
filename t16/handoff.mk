# HAND-OFF OF THE DERIVATIVE
# The base level's hand-off targets, pointed at the derivative's database, hold-buffer lists and sign-off, with
# views, work and board documents apart from the other levels'. Like the base's, they read their inputs and start no
# stage, so a missing database stops them.
T16_SIGNOFF_DIR ?= build/signoff/tfb_chip_t16
T16_HANDOFF_DIR ?= build/handoff_t16
T16_HANDOFF_WORK ?= build/h_handoff_t16
T16_BOARD_DOCS_DIR ?= doc/t16
T16_IMAGE ?= doc/t16.png
T16_HANDOFF = $(MAKE) --no-print-directory -f flow/handoff.mk FLOW_DIR=$(T16_DIR) SIGNOFF_DIR=$(T16_SIGNOFF_DIR) \
              HANDOFF_DIR=$(T16_HANDOFF_DIR) HANDOFF_WORK=$(T16_HANDOFF_WORK) BOARD_DOCS_DIR=$(T16_BOARD_DOCS_DIR) \
              THREADS=$(THREADS) HOLD_DIR=$(T16_DIR)

.PHONY: t16-handoff t16-board-docs t16-handoff-check t16-image

t16-handoff:
	$(T16_HANDOFF) handoff
t16-board-docs:
	$(T16_HANDOFF) board-docs
t16-handoff-check:
	$(T16_HANDOFF) handoff-check

# The whole chip as the base level's picture shows it
t16-image:
	@if [ ! -s $(T16_DIR)/final.odb ]; then echo "ERROR: $(T16_DIR)/final.odb is missing" >&2; exit 1; fi
	@mkdir -p $(T16_HANDOFF_WORK)
	rm -f $(T16_IMAGE)
	IMAGE_DB=$(T16_DIR)/final.odb IMAGE_PNG=$(T16_IMAGE) QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -gui -exit flow/image.tcl > $(T16_HANDOFF_WORK)/image.log 2>&1
	@if [ ! -s $(T16_IMAGE) ]; then tail -5 $(T16_HANDOFF_WORK)/image.log; echo "ERROR: no $(T16_IMAGE) written" >&2; exit 1; fi
	@echo "$(T16_IMAGE) written from $(T16_DIR)/final.odb"

# The base level's hand-off, board documents, their check and its picture serve the derivative too.
handoff: t16-handoff
board-docs: t16-board-docs
handoff-check: t16-handoff-check
image: t16-image
