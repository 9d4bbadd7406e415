export DESIGN_NAME = mendoza_ace
export DESIGN_NICKNAME = mendoza_ace
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LAGS ?= 1

# synthesis
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export VERILOG_TOP_PARAMS = LAGS $(LAGS)
export SDC_FILE = $(PROJECT_DIR)/sdc/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 7140
export SYNTH_HIERARCHICAL = 0

# the stock delay script left the averaging loops about 1.25 ns slower on this kit
export ABC_AREA = 1

# the floorplan stage strips the buffers that abc leaves, and repair_design sizes the nets again
export REMOVE_ABC_BUFFERS = 1

# memories
SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_TYP_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds

# corners
export CORNERS = slow fast
