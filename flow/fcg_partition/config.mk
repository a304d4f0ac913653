# ORFS settings for the synthesis of fcg_partition

export DESIGN_NAME = fcg_partition
export PLATFORM = ihp-sg13g2

# Sources
export VERILOG_FILES = $(sort $(wildcard $(PARTITION_RTL)/fcg_*.sv))
export SDC_FILE = $(PARTITION_SDC)
export SYNTH_HDL_FRONTEND = slang

# SRAM views
export SRAM_MASTERS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
export ADDITIONAL_TYP_LIBS = $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/$(master)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/$(master)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/$(master)_fast_1p32V_m55C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

# Mapping
# ABC's area script maps for delay, and on this kit it gives faster logic
# than the speed script.
export ABC_AREA = 1
export SYNTH_ARGS = -noabc
# The hierarchy is kept so that the floorplan can size each band from the
# cells of the units that it holds.
export SYNTH_HIERARCHICAL = 1
export ABC_CLOCK_PERIOD_IN_PS = 7140
