# ============================================================================
# Makefile : build driver for the reorder buffer
# ============================================================================

DESIGN   ?= stack_channel
THREADS  ?= 4
BUILD    := $(CURDIR)/build
FLOW_LIB := $(CURDIR)/flow/lib
PYTHON   ?= python3

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
DESIGN_DIR   := $(BUILD)/$(DESIGN)

include tools/tools.mk
include flow/$(DESIGN)/config.mk

# The stage that the final database comes from: the routing stage, or on
# a level that sets it, an ECO stage after it. Each
# level's config.mk sets it, so that an exported value of the other level
# is not taken.
ifeq ($(origin FINAL_SOURCE),environment)
FINAL_SOURCE := route
endif
FINAL_SOURCE ?= route

LEVEL_DIR  := $(CURDIR)/flow/$(DESIGN)

# Functional constraints, and those of the timing views where a level has
# its own. They follow DESIGN alone: exported by a make of one level, they
# would otherwise reach a make of the other level started beneath it (make
# check from the default level once gave the top the partition's
# constraints). The command line still overrides them.
SDC_FILE      := $(CURDIR)/flow/constraints/$(DESIGN).func.sdc
VIEW_SDC_FILE := $(firstword $(wildcard $(CURDIR)/flow/constraints/$(DESIGN).view.sdc) $(SDC_FILE))

export DESIGN THREADS PLATFORM_DIR FLOW_LIB LEVEL_DIR DESIGN_DIR SDC_FILE VIEW_SDC_FILE FINAL_SOURCE
export RTL_FILES MACRO_LEFS MACRO_LIBS_SS MACRO_LIBS_FF MACRO_LIBS_TT RESET_PORTS

# ---------------------------------------------------------------------------
# Stage inputs
# ---------------------------------------------------------------------------
# A stage is redone only when the content of its inputs changes. Each
# stamp file is rewritten only when the hash of its inputs differs.
# Library files that the stage scripts source; checks and reports are left
# out, so that editing them redoes no stage
LIB_TCL         := $(addprefix flow/lib/,platform.tcl stage.tcl utilization.tcl floorplan.tcl \
                     scan.tcl corners.tcl clock.tcl)

# A stage's script: the level's own where it has one, else the library's
stage_script = $(firstword $(wildcard $(LEVEL_DIR)/$(1).tcl) $(FLOW_LIB)/$(1).tcl)
CONSTRAINTS      = $(SDC_FILE) $(wildcard $(CURDIR)/flow/constraints/$(DESIGN).*.sdc)
# The macros' and partition's views are read by every stage, so a new
# partition layout redoes the top from synthesis
MACRO_VIEWS      = $(sort $(MACRO_LEFS) $(MACRO_LIBS_SS) $(MACRO_LIBS_FF) $(MACRO_LIBS_TT))
LAYOUT_COMMON    = $(LIB_TCL) $(LEVEL_DIR)/setup.tcl $(CONSTRAINTS) $(wildcard $(HOOK_DIR)/*.tcl) $(MACRO_VIEWS)
SYNTH_INPUTS     = $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl flow/$(DESIGN)/config.mk $(MACRO_VIEWS)
FLOORPLAN_INPUTS = $(DESIGN_DIR)/synth/$(DESIGN).v $(LAYOUT_COMMON) $(LEVEL_DIR)/floorplan.tcl
PDN_INPUTS       = $(DESIGN_DIR)/floorplan/$(DESIGN).odb $(LAYOUT_COMMON) $(LEVEL_DIR)/pdn.tcl
SCAN_INPUTS      = $(DESIGN_DIR)/pdn/$(DESIGN).odb $(LAYOUT_COMMON) $(LEVEL_DIR)/scan.tcl
PLACE_INPUTS     = $(DESIGN_DIR)/scan/$(DESIGN).odb $(LAYOUT_COMMON) $(LEVEL_DIR)/place.tcl \
                   $(wildcard tools/hooks/place*.tcl) tools/hooks/scan_enable_tree.tcl
ABSTRACT_INPUTS  = $(DESIGN_DIR)/place/$(DESIGN).odb $(LAYOUT_COMMON) $(FLOW_LIB)/abstract.tcl
CTS_INPUTS       = $(DESIGN_DIR)/place/$(DESIGN).odb $(LAYOUT_COMMON) $(LEVEL_DIR)/cts.tcl
GRT_INPUTS       = $(DESIGN_DIR)/cts/$(DESIGN).odb $(LAYOUT_COMMON) $(call stage_script,grt) \
                   tools/hooks/scan_enable_tree.tcl
ROUTE_INPUTS     = $(DESIGN_DIR)/grt/$(DESIGN).odb $(LAYOUT_COMMON) $(call stage_script,route) \
                   $(wildcard tools/hooks/route*.tcl)
ROUTE_ECO_INPUTS = $(DESIGN_DIR)/route/$(DESIGN).odb $(DESIGN_DIR)/route/drc.rpt $(LAYOUT_COMMON) \
                   $(call stage_script,route_eco)
TIMING_ECO_INPUTS = $(DESIGN_DIR)/route_eco/$(DESIGN).odb $(DESIGN_DIR)/route_eco/$(DESIGN).spef \
                   $(LAYOUT_COMMON) $(call stage_script,timing_eco) $(wildcard tools/hooks/route*.tcl)
GRID_ECO_INPUTS  = $(DESIGN_DIR)/timing_eco/$(DESIGN).odb $(LAYOUT_COMMON) $(call stage_script,grid_eco)
FINAL_INPUTS     = $(DESIGN_DIR)/$(FINAL_SOURCE)/$(DESIGN).odb $(LAYOUT_COMMON) $(call stage_script,final) \
                   $(FLOW_LIB)/port_nets.tcl
ECO_INPUTS       = $(DESIGN_DIR)/final/$(DESIGN).odb $(DESIGN_DIR)/final/$(DESIGN).spef \
                   $(LAYOUT_COMMON) $(LEVEL_DIR)/eco.tcl
GDS_INPUTS       = $(DESIGN_DIR)/final/$(DESIGN).def $(FLOW_LIB)/gds_merge.py $(MACRO_GDS)
VIEWS_INPUTS     = $(DESIGN_DIR)/final/$(DESIGN).odb $(DESIGN_DIR)/final/$(DESIGN).spef \
                   $(VIEW_SDC_FILE) $(LAYOUT_COMMON) $(FLOW_LIB)/views.tcl

STAMP = $(PYTHON) $(FLOW_LIB)/stamp.py

# Wall time of a stage's tool run, in its folder
TIMED = /usr/bin/time -o $(@D)/runtime.txt -f '%e s wall, %M kB peak'

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
.PHONY: all synth floorplan pdn scan place abstract abstract-early image flow-check check ci-flow \
        cts grt route route_eco timing_eco grid_eco final gds views eco route-check scan-shift signoff clean FORCE

all: abstract-early abstract image flow-check

synth:          $(DESIGN_DIR)/synth/done
floorplan:      $(DESIGN_DIR)/floorplan/done
pdn:            $(DESIGN_DIR)/pdn/done
scan:           $(DESIGN_DIR)/scan/done
place:          $(DESIGN_DIR)/place/done
abstract:       $(DESIGN_DIR)/abstract/done
abstract-early: $(DESIGN_DIR)/abstract/early/done
cts:            $(DESIGN_DIR)/cts/done
grt:            $(DESIGN_DIR)/grt/done
route:          $(DESIGN_DIR)/route/done
route_eco:      $(DESIGN_DIR)/route_eco/done
timing_eco:     $(DESIGN_DIR)/timing_eco/done
grid_eco:       $(DESIGN_DIR)/grid_eco/done
final:          $(DESIGN_DIR)/final/done
gds:            $(DESIGN_DIR)/gds/done
views:          $(DESIGN_DIR)/views/done
eco:            $(DESIGN_DIR)/eco/done

$(DESIGN_DIR)/%/inputs.sha: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(INPUTS_$*)

INPUTS_synth     = $(SYNTH_INPUTS)
INPUTS_floorplan = $(FLOORPLAN_INPUTS)
INPUTS_pdn       = $(PDN_INPUTS)
INPUTS_scan      = $(SCAN_INPUTS)
INPUTS_place     = $(PLACE_INPUTS)
INPUTS_abstract  = $(ABSTRACT_INPUTS)
INPUTS_cts       = $(CTS_INPUTS)
INPUTS_grt       = $(GRT_INPUTS)
INPUTS_route     = $(ROUTE_INPUTS)
INPUTS_route_eco = $(ROUTE_ECO_INPUTS)
INPUTS_timing_eco = $(TIMING_ECO_INPUTS)
INPUTS_grid_eco  = $(GRID_ECO_INPUTS)
INPUTS_final     = $(FINAL_INPUTS)
INPUTS_gds       = $(GDS_INPUTS)
INPUTS_views     = $(VIEWS_INPUTS)
INPUTS_eco       = $(ECO_INPUTS)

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
	STAGE_DIR=$$(@D) $$(TIMED) $(LAYOUT_RUN) $(call stage_script,$(1)) > $$(@D)/$(1).log 2>&1
	$(PYTHON) $(FLOW_LIB)/cell_count.py $$(@D)/$(DESIGN).def > $$(@D)/counts.rpt
	@touch $$@
endef

$(eval $(call layout_stage,floorplan,synth))
$(eval $(call layout_stage,pdn,floorplan))
$(eval $(call layout_stage,scan,pdn))
$(eval $(call layout_stage,place,scan))
$(eval $(call layout_stage,cts,place))
$(eval $(call layout_stage,grt,cts))
$(eval $(call layout_stage,route,grt))
$(eval $(call layout_stage,route_eco,route))
$(eval $(call layout_stage,timing_eco,route_eco))
$(eval $(call layout_stage,grid_eco,timing_eco))
$(eval $(call layout_stage,final,$(FINAL_SOURCE)))

# Timing repair on the routed database, run only when sign-off asks for it
$(eval $(call layout_stage,eco,final))

# ---------------------------------------------------------------------------
# GDS of the final layout
# ---------------------------------------------------------------------------
# The cells' layouts replace their LEF views. The register files have no
# layout in the platform, so their cells stay empty.
KLAYOUT         ?= klayout
GDS_ALLOW_EMPTY ?= fake.*
GDS_LEFS  = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS)
CELL_GDS  = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(MACRO_GDS)

$(DESIGN_DIR)/gds/inputs.sha: | $(DESIGN_DIR)/final/done
$(DESIGN_DIR)/gds/done: $(DESIGN_DIR)/gds/inputs.sha
	$(TIMED) $(KLAYOUT) -zz -r $(FLOW_LIB)/gds_merge.py -rd design=$(DESIGN) \
	  -rd def_file=$(DESIGN_DIR)/final/$(DESIGN).def -rd out_file=$(DESIGN_DIR)/final/$(DESIGN).gds \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(GDS_LEFS)" \
	  -rd gds_files="$(CELL_GDS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(@D)/gds.log 2>&1
	@grep -q '^gds_merge: wrote' $(@D)/gds.log || { cat $(@D)/gds.log; echo "gds: no GDS written"; exit 1; }
	@touch $@

# ---------------------------------------------------------------------------
# Views of the routed level, one session per corner
# ---------------------------------------------------------------------------
# Written into the final folder, beside the layout they come from. The top
# reads the partition's from there.
VIEW_CORNERS ?= SS FF TT

$(DESIGN_DIR)/views/inputs.sha: | $(DESIGN_DIR)/final/done
$(DESIGN_DIR)/views/done: $(DESIGN_DIR)/views/inputs.sha
	$(foreach corner,$(VIEW_CORNERS),STAGE_DIR=$(DESIGN_DIR)/final VIEW_LOG_DIR=$(@D) CORNER=$(corner) \
	  /usr/bin/time -o $(@D)/runtime_$(corner).txt -f '%e s wall, %M kB peak' \
	  $(LAYOUT_RUN) $(FLOW_LIB)/views.tcl > $(@D)/views_$(corner).log 2>&1 &&) true
	@touch $@

# ---------------------------------------------------------------------------
# Hand-off of the routed level
# ---------------------------------------------------------------------------
# One folder a level: database, GDS, netlist, LEF, Liberty and SPEF of each
# corner, and each mode's constraints written out resolved. The platform
# has one set of extraction rules, so each corner's SPEF is the final
# stage's extraction under the corner's name.
HANDOFF_DIR     = $(DESIGN_DIR)/handoff
HANDOFF_LOG_DIR = $(HANDOFF_DIR)/log
HANDOFF_MODES  ?= func shift
HANDOFF_VIEWS   = $(addprefix $(DESIGN_DIR)/final/$(DESIGN),.odb .gds .v .lef $(VIEW_CORNERS:%=.%.lib))
HANDOFF_INPUTS  = $(HANDOFF_VIEWS) $(DESIGN_DIR)/final/$(DESIGN).spef $(CONSTRAINTS) \
                  $(FLOW_LIB)/handoff_sdc.tcl $(FLOW_LIB)/handoff_check.tcl
OPEN_TIMER     ?= sta -threads $(THREADS) -no_splash -exit

# One session: log name, tool, script and settings. It fails without a
# verdict line of its own.
define handoff_session
MODE=$(3) STAGE_DIR=$(DESIGN_DIR)/final HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_LOG_DIR=$(HANDOFF_LOG_DIR) $(5) \
  $(2) $(FLOW_LIB)/$(4) > $(HANDOFF_LOG_DIR)/$(1).log 2>&1 && \
  grep '^PASS ' $(HANDOFF_LOG_DIR)/$(1).log || { tail -n 5 $(HANDOFF_LOG_DIR)/$(1).log; exit 1; }
endef

.PHONY: handoff
handoff: $(HANDOFF_LOG_DIR)/done

$(HANDOFF_LOG_DIR)/inputs.sha: FORCE | $(DESIGN_DIR)/views/done $(DESIGN_DIR)/gds/done
	@mkdir -p $(@D)
	@$(STAMP) $@ $(HANDOFF_INPUTS)

# Each mode's file is read back from the netlist in a fresh session of the
# router's timer, which must time it as the writing session did, and in the
# open timer at each corner alone, which must read it without the helper.
$(HANDOFF_LOG_DIR)/done: $(HANDOFF_LOG_DIR)/inputs.sha
	cp $(HANDOFF_VIEWS) $(HANDOFF_DIR)/
	$(foreach corner,$(VIEW_CORNERS),cp $(DESIGN_DIR)/final/$(DESIGN).spef $(HANDOFF_DIR)/$(DESIGN).$(corner).spef &&) true
	@$(foreach mode,$(HANDOFF_MODES), \
	  $(call handoff_session,sdc_$(mode),$(LAYOUT_RUN),$(mode),handoff_sdc.tcl,) && \
	  $(call handoff_session,check_$(mode),$(LAYOUT_RUN),$(mode),handoff_check.tcl,CHECK_CORNERS="SS FF" CHECK_COMPARE=1) && \
	  $(foreach corner,SS FF,\
	    $(call handoff_session,check_$(mode)_$(corner),$(OPEN_TIMER),$(mode),handoff_check.tcl,CHECK_CORNERS=$(corner) CHECK_COMPARE=0) &&)) true
	cd $(HANDOFF_DIR) && sha256sum $(DESIGN).* > SHA256SUMS
	@touch $@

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

# The placed design against its floorplan
FLOW_CHECK_STAGE ?= place

flow-check: $(DESIGN_DIR)/$(FLOW_CHECK_STAGE)/done
	STAGE_DIR=$(DESIGN_DIR)/$(FLOW_CHECK_STAGE) $(VIEW_RUN) $(FLOW_LIB)/check_layout.tcl

# Route gate on the final layout: one session for the layout and one for
# the timing of each mode, side by side, each with THREADS threads. It has
# no prerequisite, so a missing layout fails rather than starting a build.
# A session fails without its closing verdict line.
ROUTE_CHECK_MODES ?= func shift
ROUTE_CHECK_DIR    = $(DESIGN_DIR)/route_check

route-check:
	@rm -rf $(ROUTE_CHECK_DIR)
	@mkdir -p $(ROUTE_CHECK_DIR)
	@status=0; \
	pids=; \
	for session in layout $(ROUTE_CHECK_MODES); do \
	  part=timing; \
	  mode=$$session; \
	  if [ $$session = layout ]; then part=layout; mode=; fi; \
	  STAGE_DIR=$(DESIGN_DIR)/final CHECK_PART=$$part MODE=$$mode \
	    /usr/bin/time -o $(ROUTE_CHECK_DIR)/runtime_$$session.txt -f '%e s wall, %M kB peak' \
	    env $(VIEW_RUN) $(FLOW_LIB)/check_route.tcl > $(ROUTE_CHECK_DIR)/$$session.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do \
	  wait $$pid || status=1; \
	done; \
	for session in layout $(ROUTE_CHECK_MODES); do \
	  echo "route check $$session ($$(tail -n 1 $(ROUTE_CHECK_DIR)/runtime_$$session.txt 2>/dev/null)):"; \
	  grep -E '^(ok|FAIL) ' $(ROUTE_CHECK_DIR)/$$session.log; \
	  grep -q '^route check passed$$' $(ROUTE_CHECK_DIR)/$$session.log || { \
	    echo "route check $$session FAILED, last lines of $(ROUTE_CHECK_DIR)/$$session.log:"; \
	    tail -n 5 $(ROUTE_CHECK_DIR)/$$session.log; \
	    status=1; \
	  }; \
	done; \
	exit $$status

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
# Each level's config.mk names the last stage that its flow reaches
# (CI_STAGE), so CI runs every level as far as it goes at full size.
CI_STAGE ?= final

ci-flow: $(DESIGN_DIR)/$(CI_STAGE)/done $(CI_EXTRA)

# One testbench run outside sign-off (make bench-run BENCH_TEST=NAME).
# BENCH_BANKS=4 runs it on a copy of the package with four window banks.
BENCH_TEST  ?= workload
BENCH_SEED  ?= 1
BENCH_BANKS ?= 8

.PHONY: bench-run
bench-run:
	BENCH_BANKS=$(BENCH_BANKS) $(BENCH_RUN) $(BENCH_TEST) $(BENCH_SEED)

# The project's test suite, both levels
check:
	tests/run_all.sh

# ---------------------------------------------------------------------------
# Sign-off from a clean checkout, outside CI
# ---------------------------------------------------------------------------
# The partition and then the top are each built to GDS from rtl/, proven
# equal to their RTL, run whole through the sign-off command and then
# through the project's own scripts, and the top is timed flat last. The
# partition's run must finish first and stay in build/signoff, because the
# top's levels and IR checks read it there. Every step runs, and the target
# fails if any of them failed.
SIGNOFF_OUT  = $(BUILD)/signoff
# Sign-off checks run side by side; the layouts keep THREADS
SIGNOFF_JOBS ?= $(THREADS)
OWN_SCRIPTS  = flow-check route-check clock-report scan-shift

# One level: make arguments, configuration name
define signoff_level
$(MAKE) $(1) THREADS=$(THREADS) final gds equivalence || status=1; \
$(MAKE) $(1) THREADS=$(THREADS) handoff || status=1; \
signoff run signoff/$(2).toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/$(2) \
  > $(SIGNOFF_OUT)/$(2).log 2>&1; \
tail -n 1 $(SIGNOFF_OUT)/$(2).log | grep -q '^SIGNOFF PASS' || status=1; \
for target in $(OWN_SCRIPTS) gray-report; do \
  $(MAKE) $(1) THREADS=$(THREADS) $$target || status=1; \
done;
endef

signoff:
	@status=0; \
	mkdir -p $(SIGNOFF_OUT); \
	$(call signoff_level,DESIGN=stack_channel,stack_channel) \
	$(call signoff_level,DESIGN=reorder_buffer,reorder_buffer) \
	$(MAKE) DESIGN=reorder_buffer THREADS=$(THREADS) flat-timing || status=1; \
	exit $$status

include model/model.mk

# ---------------------------------------------------------------------------
# Equivalence of the final netlist with the RTL
# ---------------------------------------------------------------------------
include tools/equivalence.mk

# ---------------------------------------------------------------------------
# Flat timing, clock and Gray-bus reports, and the scan shift
# ---------------------------------------------------------------------------
include flow/lib/reports.mk

SCAN_NETLIST ?= $(DESIGN_DIR)/final/$(DESIGN).v

scan-shift:
	tools/scan_shift.sh $(DESIGN) $(SCAN_NETLIST)

clean:
	rm -rf $(DESIGN_DIR)

FORCE:
