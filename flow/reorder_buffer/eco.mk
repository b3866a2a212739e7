# ============================================================================
# eco.mk : functional ECO of the routed top
# ============================================================================

# Patched sources: a copy of rtl/ and tb/ with each patch of eco/ applied
ECO_PATCHES    = $(sort $(wildcard $(CURDIR)/eco/*.patch))
ECO_SOURCE_DIR = $(DESIGN_DIR)/source
ECO_ORIGINALS  = $(sort $(shell find $(CURDIR)/rtl $(CURDIR)/tb -type f))
RTL_FILES     := $(patsubst $(CURDIR)/%,$(ECO_SOURCE_DIR)/%,$(RTL_FILES))

# Start: the routed top of the release and the netlist it was placed from
ECO_START_DIR   = $(BUILD)/$(DESIGN)/final
ECO_START_SYNTH = $(BUILD)/$(DESIGN)/synth/$(DESIGN).v

FINAL_SOURCE = eco_route
CI_STAGE     = final

# Functions of the cells, for the comparison of the two netlists' cones
ECO_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach kind,SEQ_$(vt)_SS_nldm_220123.lib \
             INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
             AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz, \
             $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(kind))) $(MACRO_LIBS_SS)
