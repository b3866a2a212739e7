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

# The ECO has no placement stage of its own: its final layout is held to
# the release top's floorplan, and its picture is drawn from it
FLOW_CHECK_STAGE     = final
FLOW_CHECK_FLOORPLAN = $(BUILD)/$(DESIGN)/floorplan
IMAGE_STAGE          = final

# Registers that synthesis of the patched sources names after another kind
# of flop keep their routed names; the equivalence proof's copy of the
# netlist takes the new ones, so that the new synthesis's hints pair them
EQUIV_RENAMES = $(DESIGN_DIR)/eco_place/register_names.sed
