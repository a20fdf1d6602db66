# =============================================================================
# ruston_slc.mk: layout stages of the top level
# =============================================================================

RUSTON_SLC_LAYOUT_DIR := $(BUILD)/ruston_slc/layout
RUSTON_SLC_REPORT_DIR := $(BUILD)/ruston_slc/reports
RUSTON_SLC_LOG_DIR    := $(BUILD)/ruston_slc/logs
RUSTON_SLC_VIEW_DIR   := $(BUILD)/ruston_slc/partition
RUSTON_SLC_FINAL_DIR  := $(BUILD)/ruston_slc/final

# -----------------------------------------------------------------------------
# Partition views
# -----------------------------------------------------------------------------
# The top is laid out against the abstract and the three timing models that the
# routed partition writes. The views below, written from the partition's placed
# DEF, serve the early runs of CI and a top that starts before the partition is
# routed (RUSTON_SLC_PARTITION_VIEWS=$(RUSTON_SLC_VIEW_DIR)).
SLC_LINE_PLACED_DEF ?= $(BUILD)/slc_line/layout/results/5_place.def
RUSTON_SLC_PARTITION_VIEWS ?= $(BUILD)/slc_line/views
RUSTON_SLC_PARTITION_FILES := $(addprefix $(RUSTON_SLC_PARTITION_VIEWS)/,slc_line.lef slc_line_ss.lib slc_line_ff.lib)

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
  PARTITION_VIEWS=$(RUSTON_SLC_PARTITION_VIEWS) \
  STAGE_DIR=$(RUSTON_SLC_LAYOUT_DIR) \
  REPORT_DIR=$(RUSTON_SLC_REPORT_DIR) \
  TOP_SETTINGS=$(TOP_SETTINGS)

RUSTON_SLC_COMMON := flow/ruston_slc/setup.tcl flow/ruston_slc/checks.tcl $(TOP_SETTINGS) \
                     $(RUSTON_SLC_PARTITION_FILES) $(RUSTON_SLC_SDC_FUNC) $(KIT_STAMP)

$(RUSTON_SLC_LAYOUT_DIR)/1_floorplan.odb: flow/ruston_slc/floorplan.tcl $(RUSTON_SLC_NETLIST)
$(RUSTON_SLC_LAYOUT_DIR)/2_pins.odb:      flow/ruston_slc/pins.tcl $(RUSTON_SLC_LAYOUT_DIR)/1_floorplan.odb
$(RUSTON_SLC_LAYOUT_DIR)/3_scan.odb:      flow/ruston_slc/scan_swap.tcl $(RUSTON_SLC_LAYOUT_DIR)/2_pins.odb
$(RUSTON_SLC_LAYOUT_DIR)/4_power.odb:     flow/ruston_slc/power.tcl $(RUSTON_SLC_LAYOUT_DIR)/3_scan.odb
$(RUSTON_SLC_LAYOUT_DIR)/5_stitch.odb:    flow/ruston_slc/scan_stitch.tcl $(RUSTON_SLC_LAYOUT_DIR)/4_power.odb
$(RUSTON_SLC_LAYOUT_DIR)/6_place.odb:     flow/ruston_slc/place.tcl $(RUSTON_SLC_LAYOUT_DIR)/5_stitch.odb $(SPARE_FILES) flow/ruston_slc/spare_sites.txt
$(RUSTON_SLC_LAYOUT_DIR)/7_route_check.odb: flow/ruston_slc/report.tcl $(RUSTON_SLC_LAYOUT_DIR)/6_place.odb
$(RUSTON_SLC_LAYOUT_DIR)/7_cts.odb:       flow/ruston_slc/cts.tcl $(RUSTON_SLC_LAYOUT_DIR)/6_place.odb flow/common/spares.tcl
$(RUSTON_SLC_LAYOUT_DIR)/8_route.odb:     flow/ruston_slc/route.tcl $(RUSTON_SLC_LAYOUT_DIR)/7_cts.odb flow/ruston_slc/extract.tcl
$(RUSTON_SLC_LAYOUT_DIR)/9_eco.odb:       flow/ruston_slc/eco.tcl $(RUSTON_SLC_LAYOUT_DIR)/8_route.odb flow/ruston_slc/extract.tcl
$(RUSTON_SLC_LAYOUT_DIR)/10_finish.odb:   flow/ruston_slc/finish.tcl $(RUSTON_SLC_LAYOUT_DIR)/9_eco.odb

# From the clock tree on, repair sees the slow and fast corners at once.
$(addprefix $(RUSTON_SLC_LAYOUT_DIR)/,7_cts.odb 8_route.odb 9_eco.odb): private RUSTON_SLC_ENV += CORNERS="slow fast"
$(RUSTON_SLC_LAYOUT_DIR)/10_finish.odb: private RUSTON_SLC_ENV += FINAL_DIR=$(RUSTON_SLC_FINAL_DIR)

$(RUSTON_SLC_LAYOUT_DIR)/%.odb: $(RUSTON_SLC_COMMON)
	@mkdir -p $(RUSTON_SLC_LAYOUT_DIR) $(RUSTON_SLC_REPORT_DIR) $(RUSTON_SLC_LOG_DIR)
	@$(RUSTON_SLC_ENV) $(PNR) $(firstword $(filter-out $(RUSTON_SLC_COMMON),$^)) \
	    > $(RUSTON_SLC_LOG_DIR)/$*.log 2>&1 \
	    || { grep -h "FLOW-FAIL\|ERROR" $(RUSTON_SLC_LOG_DIR)/$*.log; exit 1; }

.PHONY: ruston_slc-floorplan ruston_slc-place ruston_slc-reports ruston_slc-route ruston_slc-final
ruston_slc-floorplan: $(RUSTON_SLC_LAYOUT_DIR)/4_power.odb
ruston_slc-place:     $(RUSTON_SLC_LAYOUT_DIR)/6_place.odb
ruston_slc-reports:   $(RUSTON_SLC_LAYOUT_DIR)/7_route_check.odb
ruston_slc-route:     $(RUSTON_SLC_LAYOUT_DIR)/10_finish.odb
ruston_slc-final:     $(RUSTON_SLC_FINAL_DIR)/ruston_slc.gds $(RUSTON_SLC_FINAL_DIR)/ruston_slc.v

$(RUSTON_SLC_LAYOUT_DIR)/6_place.def: $(RUSTON_SLC_LAYOUT_DIR)/6_place.odb
$(addprefix $(RUSTON_SLC_FINAL_DIR)/ruston_slc.,odb def v): $(RUSTON_SLC_LAYOUT_DIR)/10_finish.odb ;

LAYOUT_DEFS            += $(RUSTON_SLC_LAYOUT_DIR)/6_place.def $(RUSTON_SLC_FINAL_DIR)/ruston_slc.def
LAYOUT_GOALS           += ruston_slc-reports ruston_slc-faults ruston_slc-final
PROJECT_CHECKS         += ruston_slc-eco-case
RUSTON_SLC_EARLY_INPUT := $(RUSTON_SLC_LAYOUT_DIR)/6_place.def

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------
# KLayout streams the final DEF with the kit's cells and the partition's GDS
# merged in as instances. Its technology file names every LEF by its full path,
# because KLayout looks for LEFs from the DEF's folder and would drop the vias
# otherwise. The fakeram cells inside the partition have no layout in the kit.
SLC_LINE_FINAL_GDS   ?= $(BUILD)/slc_line/final/slc_line.gds
RUSTON_SLC_GDS_LEFS  := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
                        $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                        $(RUSTON_SLC_PARTITION_VIEWS)/slc_line.lef
RUSTON_SLC_CELL_GDS  := $(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(RUSTON_SLC_FINAL_DIR)/klayout.lyt: $(KIT_STAMP) $(RUSTON_SLC_PARTITION_VIEWS)/slc_line.lef
	@mkdir -p $(@D)
	sed -e '/<lef-files>/d' \
	    -e 's|</lefdef>|$(foreach lef,$(RUSTON_SLC_GDS_LEFS),<lef-files>$(abspath $(lef))</lef-files>)</lefdef>|' \
	    $(KIT_DIR)/KLayout/asap7.lyt > $@

$(RUSTON_SLC_FINAL_DIR)/ruston_slc.gds: flow/ruston_slc/stream.py $(RUSTON_SLC_FINAL_DIR)/ruston_slc.def \
                                        $(RUSTON_SLC_FINAL_DIR)/klayout.lyt $(SLC_LINE_FINAL_GDS)
	klayout -zz \
	  -rd tech_file=$(RUSTON_SLC_FINAL_DIR)/klayout.lyt \
	  -rd def_file=$(RUSTON_SLC_FINAL_DIR)/ruston_slc.def \
	  -rd design_name=ruston_slc \
	  -rd cell_gds="$(RUSTON_SLC_CELL_GDS)" \
	  -rd partition_gds=$(SLC_LINE_FINAL_GDS) \
	  -rd partition_name=slc_line \
	  -rd allow_empty=fakeram_256x64 \
	  -rd out_file=$@ \
	  -r flow/ruston_slc/stream.py > $(RUSTON_SLC_LOG_DIR)/gds.log 2>&1 \
	  || { grep -h "ERROR" $(RUSTON_SLC_LOG_DIR)/gds.log; exit 1; }
	@! grep -m 3 "Macro not found in LEF\|Cannot determine routing layers" $(RUSTON_SLC_LOG_DIR)/gds.log \
	  || { rm -f $@; echo "ruston_slc.gds: the stream missed LEFs named in $(RUSTON_SLC_FINAL_DIR)/klayout.lyt" >&2; exit 1; }

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------
# The router draws no pictures, so OpenROAD renders the placed and the final
# DEF.
RUSTON_SLC_IMAGE        := runs/ruston_slc_placed.png
RUSTON_SLC_ROUTED_IMAGE := runs/ruston_slc_routed.png

.PHONY: ruston_slc-image
ruston_slc-image: $(RUSTON_SLC_LAYOUT_DIR)/6_place.odb
	KIT_DIR=$(KIT_DIR) PARTITION_LEF=$(RUSTON_SLC_PARTITION_VIEWS)/slc_line.lef IMAGE_DEF=$(RUSTON_SLC_LAYOUT_DIR)/6_place.def \
	IMAGE_FILE=$(abspath $(RUSTON_SLC_IMAGE)) IMAGE_WIDTH=900 QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_init -threads $(THREADS) flow/ruston_slc/picture.tcl > $(RUSTON_SLC_LOG_DIR)/picture.log 2>&1
	test -s $(RUSTON_SLC_IMAGE)

# The top's spare clusters are drawn over the routed picture as in the
# partition's.
RUSTON_SLC_ROUTED_LAYOUT := $(RUSTON_SLC_LOG_DIR)/routed_layout.png
RUSTON_SLC_ROUTED_SPARES := $(RUSTON_SLC_LOG_DIR)/routed_spares.txt

.PHONY: ruston_slc-routed-image
ruston_slc-routed-image: $(RUSTON_SLC_FINAL_DIR)/ruston_slc.def
	rm -f $(RUSTON_SLC_ROUTED_LAYOUT) $(RUSTON_SLC_ROUTED_SPARES)
	KIT_DIR=$(KIT_DIR) PARTITION_LEF=$(RUSTON_SLC_PARTITION_VIEWS)/slc_line.lef IMAGE_DEF=$< \
	IMAGE_FILE=$(RUSTON_SLC_ROUTED_LAYOUT) SPARE_LIST=$(RUSTON_SLC_ROUTED_SPARES) IMAGE_WIDTH=900 QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_init -threads $(THREADS) flow/ruston_slc/picture.tcl > $(RUSTON_SLC_LOG_DIR)/picture_routed.log 2>&1
	$(PICTURE_PYTHON) scripts/spare_picture.py $(RUSTON_SLC_ROUTED_LAYOUT) $(RUSTON_SLC_ROUTED_SPARES) $(RUSTON_SLC_ROUTED_IMAGE)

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

# -----------------------------------------------------------------------------
# Extraction fault case
# -----------------------------------------------------------------------------
# The eco stage must stop, and write no database, when it cannot extract the
# route. The case runs it on a copy of the routed database with the
# extraction pointed at rules that do not exist.
RUSTON_SLC_ECO_CASE     := tests/cases/eco_extraction_without_rules.env
RUSTON_SLC_ECO_CASE_DIR := $(BUILD)/ruston_slc/eco_case

.PHONY: ruston_slc-eco-case
ruston_slc-eco-case: $(RUSTON_SLC_LAYOUT_DIR)/8_route.odb flow/ruston_slc/eco.tcl flow/ruston_slc/extract.tcl \
                     $(RUSTON_SLC_ECO_CASE) $(RUSTON_SLC_COMMON)
	rm -rf $(RUSTON_SLC_ECO_CASE_DIR)
	mkdir -p $(RUSTON_SLC_ECO_CASE_DIR)/layout
	cp $(RUSTON_SLC_LAYOUT_DIR)/8_route.odb $(RUSTON_SLC_ECO_CASE_DIR)/layout/
	if env $(RUSTON_SLC_ENV) CORNERS="slow fast" STAGE_DIR=$(RUSTON_SLC_ECO_CASE_DIR)/layout \
	       REPORT_DIR=$(RUSTON_SLC_ECO_CASE_DIR)/reports $$(grep -v '^#' $(RUSTON_SLC_ECO_CASE)) \
	       $(PNR) flow/ruston_slc/eco.tcl > $(RUSTON_SLC_ECO_CASE_DIR)/eco.log 2>&1; then \
	    echo "ruston_slc-eco-case: the eco stage passed a route that it could not extract" >&2; exit 1; \
	fi
	grep '^FLOW-FAIL extraction of the routed layout failed' $(RUSTON_SLC_ECO_CASE_DIR)/eco.log \
	    || { echo "ruston_slc-eco-case: the eco stage stopped for another cause" >&2; tail -5 $(RUSTON_SLC_ECO_CASE_DIR)/eco.log; exit 1; }
	test ! -e $(RUSTON_SLC_ECO_CASE_DIR)/layout/9_eco.odb \
	    || { echo "ruston_slc-eco-case: the eco stage wrote 9_eco.odb without an extraction" >&2; exit 1; }

