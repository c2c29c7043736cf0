# The chip is synthesized whole. The sizing runs synthesize the core alone, because FIR_TAPS is a parameter of
# tfb_core and the pad ring passes none.
SYNTH_TOP ?= tfb_chip
export DESIGN_NAME = $(SYNTH_TOP)
export DESIGN_NICKNAME = $(SYNTH_TOP)
export PLATFORM = ihp-sg13g2

# SOURCES
TFB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export VERILOG_FILES ?= $(sort $(wildcard $(TFB_ROOT)/rtl/*.v))
export SDC_FILE = $(TFB_ROOT)/constraints/func.sdc
ifeq ($(SYNTH_TOP),tfb_core)
FIR_TAPS ?= 12
export VERILOG_TOP_PARAMS = FIR_TAPS $(FIR_TAPS)
endif

# LIBRARIES
# Synthesis maps against the slow corner, where timing is judged.
SRAM_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
SRAM_MASTERS = RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
               RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                   $(foreach master,$(SRAM_MASTERS),$(SRAM_LIB_DIR)/$(master)_slow_1p08V_125C.lib)

# The clock gates are instantiated by the RTL, so sg13g2_slgcp_1 must stay usable. The pad cells are kept out of
# ABC, which otherwise uses input pads as buffers. override stops the platform from appending its own list.
override export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*

# SYNTHESIS
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7273
export SYNTH_HIERARCHICAL = 1
