# ============================================================================
# Makefile : build driver for the reorder buffer
# ============================================================================

DESIGN   ?= stack_channel
THREADS  ?= 4
BUILD    := $(CURDIR)/build
FLOW_LIB := $(CURDIR)/flow/lib
PYTHON   ?= python3

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

include tools/tools.mk
include flow/$(DESIGN)/config.mk

LEVEL_DIR  := $(CURDIR)/flow/$(DESIGN)
DESIGN_DIR := $(BUILD)/$(DESIGN)

# Functional constraints, and those of the timing views without drivers
SDC_FILE      ?= $(CURDIR)/flow/constraints/$(DESIGN).func.sdc
VIEW_SDC_FILE ?= $(CURDIR)/flow/constraints/$(DESIGN).view.sdc

export DESIGN THREADS PLATFORM_DIR FLOW_LIB LEVEL_DIR DESIGN_DIR SDC_FILE VIEW_SDC_FILE
export RTL_FILES MACRO_LEFS MACRO_LIBS_SS MACRO_LIBS_FF MACRO_LIBS_TT RESET_PORTS

# ---------------------------------------------------------------------------
# Stage inputs
# ---------------------------------------------------------------------------
# A stage is redone only when the content of its inputs changes. Each
# stamp file is rewritten only when the hash of its inputs differs.
LIB_TCL         := $(wildcard flow/lib/*.tcl)
CONSTRAINTS      = $(SDC_FILE) $(wildcard $(CURDIR)/flow/constraints/$(DESIGN).*.sdc)
LAYOUT_COMMON    = $(LIB_TCL) $(LEVEL_DIR)/setup.tcl $(CONSTRAINTS)
SYNTH_INPUTS     = $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl flow/$(DESIGN)/config.mk
FLOORPLAN_INPUTS = $(DESIGN_DIR)/synth/$(DESIGN).v $(LAYOUT_COMMON) $(LEVEL_DIR)/floorplan.tcl
PDN_INPUTS       = $(DESIGN_DIR)/floorplan/$(DESIGN).odb $(LAYOUT_COMMON) $(LEVEL_DIR)/pdn.tcl
SCAN_INPUTS      = $(DESIGN_DIR)/pdn/$(DESIGN).odb $(LAYOUT_COMMON) $(LEVEL_DIR)/scan.tcl
PLACE_INPUTS     = $(DESIGN_DIR)/scan/$(DESIGN).odb $(LAYOUT_COMMON) $(LEVEL_DIR)/place.tcl \
                   $(wildcard tools/hooks/place*.tcl)
ABSTRACT_INPUTS  = $(DESIGN_DIR)/place/$(DESIGN).odb $(LAYOUT_COMMON)

STAMP = $(PYTHON) $(FLOW_LIB)/stamp.py

# Wall time of a stage's tool run, in its folder
TIMED = /usr/bin/time -o $(@D)/runtime.txt -f '%e s wall, %M kB peak'

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
.PHONY: all synth floorplan pdn scan place abstract abstract-early image flow-check check \
        clean FORCE

all: abstract-early abstract image flow-check

synth:          $(DESIGN_DIR)/synth/done
floorplan:      $(DESIGN_DIR)/floorplan/done
pdn:            $(DESIGN_DIR)/pdn/done
scan:           $(DESIGN_DIR)/scan/done
place:          $(DESIGN_DIR)/place/done
abstract:       $(DESIGN_DIR)/abstract/done
abstract-early: $(DESIGN_DIR)/abstract/early/done

$(DESIGN_DIR)/%/inputs.sha: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(INPUTS_$*)

INPUTS_synth     = $(SYNTH_INPUTS)
INPUTS_floorplan = $(FLOORPLAN_INPUTS)
INPUTS_pdn       = $(PDN_INPUTS)
INPUTS_scan      = $(SCAN_INPUTS)
INPUTS_place     = $(PLACE_INPUTS)
INPUTS_abstract  = $(ABSTRACT_INPUTS)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
$(DESIGN_DIR)/synth/done: $(DESIGN_DIR)/synth/inputs.sha
	STAGE_DIR=$(@D) $(TIMED) $(SYNTH_RUN) > $(@D)/synth.log 2>&1
	$(PYTHON) $(FLOW_LIB)/cell_count.py $(@D)/$(DESIGN).v > $(@D)/counts.rpt
	@cat $(@D)/counts.rpt
	@touch $@

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------
define layout_stage
$(DESIGN_DIR)/$(1)/inputs.sha: | $(DESIGN_DIR)/$(2)/done
$(DESIGN_DIR)/$(1)/done: $(DESIGN_DIR)/$(1)/inputs.sha
	STAGE_DIR=$$(@D) $$(TIMED) $(LAYOUT_RUN) $(LEVEL_DIR)/$(1).tcl > $$(@D)/$(1).log 2>&1
	$(PYTHON) $(FLOW_LIB)/cell_count.py $$(@D)/$(DESIGN).def > $$(@D)/counts.rpt
	@touch $$@
endef

$(eval $(call layout_stage,floorplan,synth))
$(eval $(call layout_stage,pdn,floorplan))
$(eval $(call layout_stage,scan,pdn))
$(eval $(call layout_stage,place,scan))

# ---------------------------------------------------------------------------
# Abstract for the level above, one session per corner
# ---------------------------------------------------------------------------
ABSTRACT_CORNERS ?= SS FF TT

$(DESIGN_DIR)/abstract/inputs.sha: | $(DESIGN_DIR)/place/done
$(DESIGN_DIR)/abstract/done: $(DESIGN_DIR)/abstract/inputs.sha
	$(foreach corner,$(ABSTRACT_CORNERS),STAGE_DIR=$(@D) SOURCE_STAGE=place CORNER=$(corner) \
	  /usr/bin/time -o $(@D)/runtime_$(corner).txt -f '%e s wall, %M kB peak' \
	  $(LAYOUT_RUN) $(FLOW_LIB)/abstract.tcl > $(@D)/abstract_$(corner).log 2>&1 &&) true
	@touch $@

# Early LEF from the power grid stage, for the top's floorplan
$(DESIGN_DIR)/abstract/early/done: $(DESIGN_DIR)/pdn/done
	@mkdir -p $(@D)
	STAGE_DIR=$(@D) SOURCE_STAGE=pdn CORNER=SS ABSTRACT_LEF_ONLY=1 \
	  $(LAYOUT_RUN) $(FLOW_LIB)/abstract.tcl > $(@D)/abstract.log 2>&1
	@touch $@

# ---------------------------------------------------------------------------
# Picture and layout check
# ---------------------------------------------------------------------------
IMAGE_STAGE ?= place

image: $(DESIGN_DIR)/$(IMAGE_STAGE)/done
	STAGE_DIR=$(DESIGN_DIR)/$(IMAGE_STAGE) $(VIEW_RUN) $(FLOW_LIB)/image.tcl \
	  > $(DESIGN_DIR)/$(IMAGE_STAGE)/image.log 2>&1

flow-check: $(DESIGN_DIR)/place/done
	STAGE_DIR=$(DESIGN_DIR)/place $(VIEW_RUN) $(FLOW_LIB)/check_layout.tcl

check: flow-check

clean:
	rm -rf $(DESIGN_DIR)

FORCE:
