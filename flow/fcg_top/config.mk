# ORFS configuration of the top, used for synthesis only

export DESIGN_NAME = fcg_top
export PLATFORM = ihp-sg13g2

# Sources
# The top's own modules only. The partition comes from its Liberty view, and
# slang would otherwise elaborate its body down to the kit SRAMs.
TOP_MODULES = fcg_top fcg_ring_node fcg_cfg_bridge fcg_cfg_master fcg_sequencer \
	fcg_rx_fifo fcg_merge fcg_gain fcg_out fcg_sync fcg_reset_sync fcg_clock_gate
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(foreach module,$(TOP_MODULES),$(FCG_TOP_RTL_DIR)/$(module).sv)
export SDC_FILE = $(FCG_TOP_SDC)

# Partition as a hard macro
# Its Liberty view makes it a black box in Yosys. The kit SRAMs sit inside it,
# so their views are not given here.
export ADDITIONAL_LEFS = $(FCG_PARTITION_VIEWS)/fcg_partition.lef
export ADDITIONAL_LIBS = $(FCG_PARTITION_VIEWS)/fcg_partition_typ.lib
export ADDITIONAL_TYP_LIBS = $(FCG_PARTITION_VIEWS)/fcg_partition_typ.lib

# Mapping
# ABC's area script is the one that maps for delay. The default script gives
# slower logic on this kit.
export ABC_AREA = 1
