# ============================================================================
# reports.mk : flat timing, clock and Gray-bus reports
# ============================================================================

REPORTS_DIR ?= $(DESIGN_DIR)/reports
ROUTED_DIR  ?= $(DESIGN_DIR)/final

# The top is read from its final netlist and parasitics. FLAT_STAGE=place
# with FLAT_ESTIMATED=1 reads the placed top with estimated parasitics.
FLAT_STAGE     ?= final
FLAT_ESTIMATED ?=
FLAT_CORNERS   ?= SS FF
FLAT_MODES     ?= func shift
CLOCK_CORNERS  ?= SS FF
GRAY_CORNERS   ?= SS FF

# Libraries of the partition's own macros, read once from its configuration
partition_libs = $(if $(BLACKBOXES),$(shell MAKEFLAGS= $(MAKE) -s --no-print-directory DESIGN=$(BLACKBOXES) FLOW_VARIANT= \
  --eval='partition-libs-$(1): ; @echo $$(MACRO_LIBS_$(1))' partition-libs-$(1)))
PARTITION_MACRO_LIBS_SS = $(eval PARTITION_MACRO_LIBS_SS := $(call partition_libs,SS))$(PARTITION_MACRO_LIBS_SS)
PARTITION_MACRO_LIBS_FF = $(eval PARTITION_MACRO_LIBS_FF := $(call partition_libs,FF))$(PARTITION_MACRO_LIBS_FF)

REPORT_ENV = FLAT_STAGE=$(FLAT_STAGE) FLAT_ESTIMATED=$(FLAT_ESTIMATED) ROUTED_DIR=$(ROUTED_DIR) \
             ESTIMATED_SPEF=$(REPORTS_DIR)/$(DESIGN).estimated.spef \
             ESTIMATED_NETLIST=$(REPORTS_DIR)/$(DESIGN).estimated.v \
             PARTITION_DIR=$(PARTITION_DIR) PARTITION_MACRO_LIBS_SS="$(PARTITION_MACRO_LIBS_SS)" \
             PARTITION_MACRO_LIBS_FF="$(PARTITION_MACRO_LIBS_FF)"

# One session: folder, report name, corner, mode, script. The log keeps
# the whole session, and its verdict line is printed. A session that ends
# without a verdict or with a non-zero status fails.
define report_session
CORNER=$(3) MODE=$(4) REPORT_DIR=$(1) $(REPORT_ENV) \
  /usr/bin/time -o $(1)/runtime_$(2).txt -f '%e s wall, %M kB peak' \
  $(LAYOUT_RUN) $(FLOW_LIB)/$(5) > $(1)/$(2).log 2>&1 || status=1; \
grep -E '^(PASS|FAIL) ' $(1)/$(2).log || { echo "FAIL $(2): no verdict, see $(1)/$(2).log"; status=1; };
endef

# Parasitics of the placed top, for a flat run before the top is routed
estimate_session = $(if $(filter place,$(FLAT_STAGE)),FLAT_STEP=estimate $(call report_session,$(1),estimate,SS,func,flat_timing.tcl))

FLAT_DIR  = $(REPORTS_DIR)/flat_timing
CLOCK_DIR = $(REPORTS_DIR)/clocks
GRAY_DIR  = $(REPORTS_DIR)/gray

.PHONY: flat-timing clock-report gray-report

# ---------------------------------------------------------------------------
# Setup and hold across the hierarchy, one session per corner and mode
# ---------------------------------------------------------------------------
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	$(call estimate_session,$(FLAT_DIR)) \
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),\
	  $(call report_session,$(FLAT_DIR),flat_$(corner)_$(mode),$(corner),$(mode),flat_timing.tcl))) \
	exit $$status

# ---------------------------------------------------------------------------
# Clock skew and insertion delay, one session per corner
# ---------------------------------------------------------------------------
clock-report:
	@mkdir -p $(CLOCK_DIR)
	@status=0; \
	$(call estimate_session,$(CLOCK_DIR)) \
	$(foreach corner,$(CLOCK_CORNERS),$(call report_session,$(CLOCK_DIR),clocks_$(corner),$(corner),func,clock_report.tcl)) \
	exit $$status

# ---------------------------------------------------------------------------
# Gray pointer buses, one session per corner
# ---------------------------------------------------------------------------
# The partition is read alone, and the top linked flat with its partitions,
# so that each copy's buses are timed under the top's trees.
gray-report:
	@mkdir -p $(GRAY_DIR)
	@status=0; \
	$(foreach corner,$(GRAY_CORNERS),$(call report_session,$(GRAY_DIR),gray_$(corner),$(corner),func,gray_report.tcl)) \
	exit $$status
