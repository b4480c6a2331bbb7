# Pipeline partition, synthesis settings

REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

export DESIGN_NAME = vrc_pipe
export DESIGN_NICKNAME = vrc_pipe
export PLATFORM = ihp-sg13g2

# Read every source of the design file and let the frontend keep what the top uses
RTL_FILES := $(addprefix $(REPO)/,$(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(REPO)/designs/vrc_pipe.json"))["files"]))'))
export VERILOG_FILES ?= $(RTL_FILES)
export SDC_FILE ?= $(REPO)/constraints/vrc_pipe.func.sdc
export SYNTH_HDL_FRONTEND = slang

# Keep the units as modules so that reports and placement guides can name them
export SYNTH_HIERARCHICAL = 1

# ABC's area script, which maps for delay, gives faster logic on this kit
export ABC_AREA = 1

# Buffers from ABC are removed at the floorplan, before any sizing
export REMOVE_ABC_BUFFERS = 1

# Macro views
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

# Map at the slow corner, where the targets are stated
export LIB_FILES = $(SLOW_LIB_FILES)
