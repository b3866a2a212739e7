# ============================================================================
# config.mk : sources and macros of the stack channel
# ============================================================================

RTL_FILES = $(CURDIR)/rtl/pkg/reorder_pkg.sv \
            $(sort $(wildcard $(CURDIR)/rtl/common/*.sv)) \
            $(sort $(wildcard $(CURDIR)/rtl/channel/*.sv))

RESET_PORTS = rst_stk_n rst_core_n

# Elastic buffer register files, typical view only
MACRO_LEFS    = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
MACRO_LIBS_SS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
MACRO_LIBS_FF = $(MACRO_LIBS_SS)
MACRO_LIBS_TT = $(MACRO_LIBS_SS)

# The top reads the routed partition's views, so CI makes them too
CI_EXTRA = $(DESIGN_DIR)/views/done
