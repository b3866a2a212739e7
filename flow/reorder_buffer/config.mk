# ============================================================================
# config.mk : sources, macros and partition views of the top
# ============================================================================

RTL_FILES = $(CURDIR)/rtl/pkg/reorder_pkg.sv \
            $(sort $(wildcard $(CURDIR)/rtl/common/*.sv)) \
            $(sort $(wildcard $(CURDIR)/rtl/regs/*.sv)) \
            $(sort $(wildcard $(CURDIR)/rtl/top/*.sv)) \
            $(CURDIR)/rtl/channel/stack_channel.sv

# The partition is hardened on its own and placed four times
BLACKBOXES = stack_channel

RESET_PORTS = rst_core_n rst_stk0_n rst_stk1_n rst_stk2_n rst_stk3_n ahb_hresetn

# Window and header macros, typical view only, and the routed partition's views
PARTITION_DIR  = $(BUILD)/stack_channel/final
PARTITION_LEF  = $(PARTITION_DIR)/stack_channel.lef
MACRO_LEFS     = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                 $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                 $(PARTITION_LEF)
MACRO_LIBS_SS  = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                 $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                 $(PARTITION_DIR)/stack_channel.SS.lib
MACRO_LIBS_FF  = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                 $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                 $(PARTITION_DIR)/stack_channel.FF.lib
MACRO_LIBS_TT  = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                 $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                 $(PARTITION_DIR)/stack_channel.TT.lib

# The partition's own layout goes into the top's GDS
MACRO_GDS      = $(PARTITION_DIR)/stack_channel.gds

export BLACKBOXES PARTITION_LEF

# Clocks and held scan enable of the equivalence proof
EQUIV_CLOCKS = clk_core hclk clk_stk0 clk_stk1 clk_stk2 clk_stk3

CI_STAGE = final

# The routing stage's last violations are mended by an ECO stage, its setup
# misses by a second one, and a third adds the supply straps over the
# partitions, before the final database is written
FINAL_SOURCE = grid_eco
