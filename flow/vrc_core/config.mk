# Top level, synthesis settings

REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

export DESIGN_NAME = vrc_core
export DESIGN_NICKNAME = vrc_core
export PLATFORM = ihp-sg13g2

RTL_FILES := $(addprefix $(REPO)/,$(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(REPO)/design.json"))["files"]))'))
export VERILOG_FILES ?= $(RTL_FILES)
export SDC_FILE ?= $(REPO)/constraints/vrc_core.func.sdc
export SYNTH_HDL_FRONTEND = slang

# Map the metal revision bits to kit tie cells
export VERILOG_DEFINES = -D VRC_KIT_TIES

# The partitions are hardened apart and enter the top as their abstracts. The
# frontend still resolves the SRAMs inside them, so their views are read too.
export SYNTH_BLACKBOXES = vrc_pipe
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# Keep the top's units as modules, so that the floorplan can place them by name
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)
