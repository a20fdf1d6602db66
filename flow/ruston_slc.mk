# =============================================================================
# ruston_slc.mk: layout stages of the top level
# =============================================================================

RUSTON_SLC_LAYOUT_DIR := $(BUILD)/ruston_slc/layout
RUSTON_SLC_REPORT_DIR := $(BUILD)/ruston_slc/reports
RUSTON_SLC_LOG_DIR    := $(BUILD)/ruston_slc/logs
RUSTON_SLC_VIEW_DIR   := $(BUILD)/ruston_slc/partition

# -----------------------------------------------------------------------------
# Partition views
# -----------------------------------------------------------------------------
# The top is laid out against an abstract and a slow-corner timing model of
# slc_line, written from the partition's latest placed DEF. Typical and fast
# models follow for the sign-off command's early runs.
SLC_LINE_PLACED_DEF ?= $(BUILD)/slc_line/layout/results/5_place.def
RUSTON_SLC_ABSTRACT_LEF ?= $(RUSTON_SLC_VIEW_DIR)/slc_line.lef
RUSTON_SLC_ABSTRACT_LIB ?= $(RUSTON_SLC_VIEW_DIR)/slc_line_ss.lib

# One session a corner. The slow session also writes the abstract.
RUSTON_SLC_VIEW_INPUTS := flow/ruston_slc/partition_views.tcl $(SLC_LINE_PLACED_DEF) $(SLC_LINE_SDC_FUNC) $(KIT_STAMP)

# $(call partition_view,CORNER)
define partition_view
@mkdir -p $(RUSTON_SLC_VIEW_DIR) $(RUSTON_SLC_LOG_DIR)
THREADS=$(THREADS) KIT_DIR=$(KIT_DIR) VIEW_DIR=$(RUSTON_SLC_VIEW_DIR) PARTITION_DEF=$(SLC_LINE_PLACED_DEF) \
PARTITION_SDC=$(SLC_LINE_SDC_FUNC) CORNER=$(1) \
$(PNR) flow/ruston_slc/partition_views.tcl > $(RUSTON_SLC_LOG_DIR)/partition_views_$(1).log 2>&1 \
    || { grep -h "FLOW-FAIL\|ERROR" $(RUSTON_SLC_LOG_DIR)/partition_views_$(1).log; exit 1; }
endef

$(RUSTON_SLC_VIEW_DIR)/slc_line.lef: $(RUSTON_SLC_VIEW_INPUTS)
	$(call partition_view,SS)

$(RUSTON_SLC_VIEW_DIR)/slc_line_ss.lib: $(RUSTON_SLC_VIEW_DIR)/slc_line.lef

$(RUSTON_SLC_VIEW_DIR)/slc_line_tt.lib: $(RUSTON_SLC_VIEW_INPUTS)
	$(call partition_view,TT)

$(RUSTON_SLC_VIEW_DIR)/slc_line_ff.lib: $(RUSTON_SLC_VIEW_INPUTS)
	$(call partition_view,FF)

.PHONY: ruston_slc-partition-views
ruston_slc-partition-views: $(addprefix $(RUSTON_SLC_VIEW_DIR)/,slc_line.lef slc_line_tt.lib slc_line_ff.lib)

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------
# Each stage reads the database of the one before and writes its own.
RUSTON_SLC_ENV := \
  THREADS=$(THREADS) \
  KIT_DIR=$(KIT_DIR) \
  NETLIST=$(RUSTON_SLC_NETLIST) \
  SDC=$(RUSTON_SLC_SDC_FUNC) \
  PARTITION_LEF=$(RUSTON_SLC_ABSTRACT_LEF) \
  PARTITION_LIB=$(RUSTON_SLC_ABSTRACT_LIB) \
  STAGE_DIR=$(RUSTON_SLC_LAYOUT_DIR) \
  REPORT_DIR=$(RUSTON_SLC_REPORT_DIR)

RUSTON_SLC_COMMON := flow/ruston_slc/setup.tcl flow/ruston_slc/checks.tcl \
                     $(RUSTON_SLC_ABSTRACT_LEF) $(RUSTON_SLC_ABSTRACT_LIB) $(RUSTON_SLC_SDC_FUNC) $(KIT_STAMP)

$(RUSTON_SLC_LAYOUT_DIR)/1_floorplan.odb: flow/ruston_slc/floorplan.tcl $(RUSTON_SLC_NETLIST)
$(RUSTON_SLC_LAYOUT_DIR)/2_pins.odb:      flow/ruston_slc/pins.tcl $(RUSTON_SLC_LAYOUT_DIR)/1_floorplan.odb
$(RUSTON_SLC_LAYOUT_DIR)/3_scan.odb:      flow/ruston_slc/scan_swap.tcl $(RUSTON_SLC_LAYOUT_DIR)/2_pins.odb
$(RUSTON_SLC_LAYOUT_DIR)/4_power.odb:     flow/ruston_slc/power.tcl $(RUSTON_SLC_LAYOUT_DIR)/3_scan.odb
$(RUSTON_SLC_LAYOUT_DIR)/5_stitch.odb:    flow/ruston_slc/scan_stitch.tcl $(RUSTON_SLC_LAYOUT_DIR)/4_power.odb
$(RUSTON_SLC_LAYOUT_DIR)/6_place.odb:     flow/ruston_slc/place.tcl $(RUSTON_SLC_LAYOUT_DIR)/5_stitch.odb
$(RUSTON_SLC_LAYOUT_DIR)/7_route_check.odb: flow/ruston_slc/report.tcl $(RUSTON_SLC_LAYOUT_DIR)/6_place.odb

$(RUSTON_SLC_LAYOUT_DIR)/%.odb: $(RUSTON_SLC_COMMON)
	@mkdir -p $(RUSTON_SLC_LAYOUT_DIR) $(RUSTON_SLC_REPORT_DIR) $(RUSTON_SLC_LOG_DIR)
	@$(RUSTON_SLC_ENV) $(PNR) $(firstword $(filter-out $(RUSTON_SLC_COMMON),$^)) \
	    > $(RUSTON_SLC_LOG_DIR)/$*.log 2>&1 \
	    || { grep -h "FLOW-FAIL\|ERROR" $(RUSTON_SLC_LOG_DIR)/$*.log; exit 1; }

.PHONY: ruston_slc-floorplan ruston_slc-place ruston_slc-reports
ruston_slc-floorplan: $(RUSTON_SLC_LAYOUT_DIR)/4_power.odb
ruston_slc-place:     $(RUSTON_SLC_LAYOUT_DIR)/6_place.odb
ruston_slc-reports:   $(RUSTON_SLC_LAYOUT_DIR)/7_route_check.odb

$(RUSTON_SLC_LAYOUT_DIR)/6_place.def: $(RUSTON_SLC_LAYOUT_DIR)/6_place.odb

LAYOUT_DEFS            += $(RUSTON_SLC_LAYOUT_DIR)/6_place.def
LAYOUT_GOALS           += ruston_slc-reports ruston_slc-faults
RUSTON_SLC_EARLY_INPUT := $(RUSTON_SLC_LAYOUT_DIR)/6_place.def

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------
# The router draws no pictures, so OpenROAD renders the placed DEF.
RUSTON_SLC_IMAGE := runs/ruston_slc_placed.png

.PHONY: ruston_slc-image
ruston_slc-image: $(RUSTON_SLC_LAYOUT_DIR)/6_place.odb
	KIT_DIR=$(KIT_DIR) PARTITION_LEF=$(RUSTON_SLC_ABSTRACT_LEF) IMAGE_DEF=$(RUSTON_SLC_LAYOUT_DIR)/6_place.def \
	IMAGE_FILE=$(abspath $(RUSTON_SLC_IMAGE)) IMAGE_WIDTH=900 QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_init -threads $(THREADS) flow/ruston_slc/picture.tcl > $(RUSTON_SLC_LOG_DIR)/picture.log 2>&1
	test -s $(RUSTON_SLC_IMAGE)

# -----------------------------------------------------------------------------
# Fault cases
# -----------------------------------------------------------------------------
# Every check of the top's stages must catch the fault planted for it in a
# copy of the placed design.
.PHONY: ruston_slc-faults
ruston_slc-faults: $(RUSTON_SLC_LAYOUT_DIR)/6_place.odb
	$(RUSTON_SLC_ENV) $(PNR) tests/cases/ruston_slc_layout_faults.tcl > $(RUSTON_SLC_LOG_DIR)/faults.log 2>&1 \
	    || { grep -h "MISSED\|ERROR" $(RUSTON_SLC_LOG_DIR)/faults.log; exit 1; }
	grep -h "caught" $(RUSTON_SLC_LOG_DIR)/faults.log
