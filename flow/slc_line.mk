# ===========================================================================
# slc_line.mk: layout stages of the line partition
# ===========================================================================

PNR             ?= openroad -no_init -no_splash -exit -threads 8
IMAGE_TOOL      ?= openroad -no_init -no_splash -exit -threads 8
PICTURE_PYTHON  ?= $(or $(PYTHON_EXE),python3)

SLC_LINE_BUILD  := $(BUILD)/slc_line/layout
SLC_LINE_RESULT := $(SLC_LINE_BUILD)/results
SLC_LINE_REPORT := $(SLC_LINE_BUILD)/reports
SLC_LINE_LOG    := $(SLC_LINE_BUILD)/logs
SLC_LINE_FINAL  := $(BUILD)/slc_line/final
SLC_LINE_VIEWS  := $(BUILD)/slc_line/views

KIT_DIR         ?= $(BUILD)/kit
ASAP7_DIR       := $(KIT_DIR)
ASAP7_LIB_DIR   := $(ASAP7_DIR)/lib/NLDM
ASAP7_VT        ?= R L SL

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

SLC_LINE_SYNTH_DIR ?= $(BUILD)/slc_line/synth
SLC_LINE_NETLIST   ?= $(SLC_LINE_SYNTH_DIR)/slc_line.v
SLC_LINE_SDC_FUNC  ?= constraints/slc_line.func.sdc
SLC_LINE_SDC_LAYOUT := constraints/slc_line.layout.sdc

SLC_LINE_LEFS := $(foreach vt,$(ASAP7_VT),$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SLC_LINE_LIBS := $(foreach vt,$(ASAP7_VT),\
                   $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
                   $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
                   $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
                   $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
                   $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz) \
                 $(ASAP7_LIB_DIR)/fakeram_256x64.lib

SLC_LINE_FAST_LIBS    := $(subst _SS_,_FF_,$(SLC_LINE_LIBS))
SLC_LINE_TYPICAL_LIBS := $(subst _SS_,_TT_,$(SLC_LINE_LIBS))

SLC_LINE_ENV := \
  DESIGN_NAME=slc_line \
  NUM_CORES=8 \
  PLATFORM_DIR=$(ASAP7_DIR) \
  TECH_LEF=$(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  SC_LEF="$(SLC_LINE_LEFS)" \
  ADDITIONAL_LEFS=$(ASAP7_DIR)/lef/fakeram_256x64.lef \
  LIB_FILES="$(strip $(SLC_LINE_LIBS))" \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" \
  NETLIST=$(SLC_LINE_NETLIST) \
  SDC_FILE=$(SLC_LINE_SDC_FUNC) \
  MIN_ROUTING_LAYER=M2 \
  MAX_ROUTING_LAYER=M6 \
  MIN_CLOCK_ROUTING_LAYER=M4 \
  PLACE_DENSITY=0.62 \
  RESULTS_DIR=$(SLC_LINE_RESULT) \
  REPORTS_DIR=$(SLC_LINE_REPORT)

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

# Each stage reads the database of the one before, so a change reruns only
# the stages from the one that it touches.
SLC_LINE_STAGES := 1_floorplan 2_scan 3_power 4_stitch 5_place 6_cts 7_route 8_eco 9_finish

$(SLC_LINE_RESULT)/1_floorplan.odb: flow/slc_line/floorplan.tcl $(SLC_LINE_NETLIST) $(SLC_LINE_SDC_FUNC) $(KIT_STAMP)
$(SLC_LINE_RESULT)/2_scan.odb:      flow/slc_line/scan.tcl $(SLC_LINE_RESULT)/1_floorplan.odb
$(SLC_LINE_RESULT)/3_power.odb:     flow/slc_line/power.tcl $(SLC_LINE_RESULT)/2_scan.odb
$(SLC_LINE_RESULT)/4_stitch.odb:    flow/slc_line/stitch.tcl $(SLC_LINE_RESULT)/3_power.odb
$(SLC_LINE_RESULT)/5_place.odb:     flow/slc_line/place.tcl $(SLC_LINE_RESULT)/4_stitch.odb $(SPARE_FILES) flow/slc_line/spare_sites.txt
$(SLC_LINE_RESULT)/6_cts.odb:       flow/slc_line/cts.tcl $(SLC_LINE_RESULT)/5_place.odb $(SLC_LINE_SDC_LAYOUT) flow/common/spares.tcl
$(SLC_LINE_RESULT)/7_route.odb:     flow/slc_line/route.tcl $(SLC_LINE_RESULT)/6_cts.odb $(SLC_LINE_SDC_LAYOUT)
$(SLC_LINE_RESULT)/8_eco.odb:       flow/slc_line/eco.tcl $(SLC_LINE_RESULT)/7_route.odb $(SLC_LINE_SDC_LAYOUT)
$(SLC_LINE_RESULT)/9_finish.odb:    flow/slc_line/finish.tcl $(SLC_LINE_RESULT)/8_eco.odb

# From the clock tree on, the stages repair at the slow and fast corners at
# once, and read the constraints with scan_en free. Hold is repaired 2 ps
# over the 10 ps margin, since the router's extraction read an input's hold
# 1.2 ps better than sign-off's on the same reference register.
$(SLC_LINE_RESULT)/6_cts.odb $(SLC_LINE_RESULT)/7_route.odb $(SLC_LINE_RESULT)/8_eco.odb: private SLC_LINE_ENV += \
  SDC_FILE=$(SLC_LINE_SDC_LAYOUT) \
  CORNERS="slow fast" \
  SLOW_LIB_FILES="$(strip $(SLC_LINE_LIBS))" \
  FAST_LIB_FILES="$(strip $(SLC_LINE_FAST_LIBS))" \
  CTS_MAX_SLEW=48 \
  CLOCK_SLEW_LIMIT=60 \
  CTS_MAX_SKEW=40 \
  HOLD_MARGIN=12 \
  EXTRACTION_RULES=$(ASAP7_DIR)/rcx_patterns.rules

$(SLC_LINE_RESULT)/9_finish.odb: private SLC_LINE_ENV += \
  FILL_CELLS="$(foreach vt,$(ASAP7_VT),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))" \
  FINAL_DIR=$(SLC_LINE_FINAL)

$(SLC_LINE_RESULT)/%.odb: flow/common/setup.tcl
	@mkdir -p $(SLC_LINE_RESULT) $(SLC_LINE_REPORT) $(SLC_LINE_LOG) $(SLC_LINE_FINAL)
	@$(SLC_LINE_ENV) $(PNR) $(filter %.tcl,$(filter-out flow/common/%,$^)) > $(SLC_LINE_LOG)/$*.log 2>&1 \
	  || { grep -h "FLOW-FAIL\|ERROR" $(SLC_LINE_LOG)/$*.log; exit 1; }

$(SLC_LINE_RESULT)/4_stitch.def: $(SLC_LINE_RESULT)/4_stitch.odb ;
$(SLC_LINE_RESULT)/5_place.def: $(SLC_LINE_RESULT)/5_place.odb ;

$(SLC_LINE_FINAL)/slc_line.def $(SLC_LINE_FINAL)/slc_line.v: $(SLC_LINE_RESULT)/9_finish.odb ;

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------

# The stream is written by KLayout from the final DEF, with the kit's cell
# layouts merged in as instances. A copy of the platform's technology file
# names every LEF by its full path, because KLayout looks for LEFs from the
# DEF's folder and would drop the vias otherwise. The fakeram has no layout
# in the kit, so its cell is left empty.
SLC_LINE_GDS_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(SLC_LINE_LEFS) $(ASAP7_DIR)/lef/fakeram_256x64.lef
SLC_LINE_CELL_GDS := $(foreach vt,$(ASAP7_VT),$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(SLC_LINE_FINAL)/klayout.lyt: $(KIT_STAMP)
	@mkdir -p $(@D)
	sed -e '/<lef-files>/d' \
	    -e 's|</lefdef>|$(foreach lef,$(SLC_LINE_GDS_LEFS),<lef-files>$(abspath $(lef))</lef-files>)</lefdef>|' \
	    $(ASAP7_DIR)/KLayout/asap7.lyt > $@

$(SLC_LINE_FINAL)/slc_line.gds: $(SLC_LINE_FINAL)/slc_line.def $(SLC_LINE_FINAL)/klayout.lyt
	GDS_ALLOW_EMPTY=fakeram_256x64 klayout -zz \
	  -rd design_name=slc_line \
	  -rd in_def=$(SLC_LINE_FINAL)/slc_line.def \
	  -rd in_files="$(SLC_LINE_CELL_GDS)" \
	  -rd seal_file= \
	  -rd layer_map= \
	  -rd tech_file=$(SLC_LINE_FINAL)/klayout.lyt \
	  -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(SLC_LINE_LOG)/gds.log 2>&1 \
	  || { grep -h "ERROR" $(SLC_LINE_LOG)/gds.log; exit 1; }
	@! grep -m 3 "Macro not found in LEF\|Cannot determine routing layers" $(SLC_LINE_LOG)/gds.log \
	  || { rm -f $@; echo "slc_line.gds: the stream missed LEFs named in $(SLC_LINE_FINAL)/klayout.lyt" >&2; exit 1; }

# ---------------------------------------------------------------------------
# Views for the top
# ---------------------------------------------------------------------------

# The views read the sign-off command's own extraction of the routed
# partition, made in a folder of its own.
SLC_LINE_EXTRACTION := $(BUILD)/slc_line/extraction

$(SLC_LINE_EXTRACTION)/parasitics/SS.spef: $(SLC_LINE_FINAL)/slc_line.def $(SLC_LINE_FINAL)/slc_line.gds signoff/slc_line.toml
	signoff run signoff/slc_line.toml --only parasitics --out $(SLC_LINE_EXTRACTION) > $(SLC_LINE_LOG)/extraction.log 2>&1 \
	  || { tail -5 $(SLC_LINE_LOG)/extraction.log; exit 1; }
	test -s $@

# Each corner's model is written in a session of its own.
SLC_LINE_VIEW_ENV = $(SLC_LINE_ENV) VIEWS_DIR=$(SLC_LINE_VIEWS) CLOCK_SLEW_LIMIT=60

$(SLC_LINE_VIEWS)/slc_line_%.lib: flow/slc_line/views.tcl flow/common/setup.tcl $(SLC_LINE_RESULT)/9_finish.odb $(SLC_LINE_SDC_FUNC) \
                                  $(SLC_LINE_EXTRACTION)/parasitics/SS.spef
	@mkdir -p $(SLC_LINE_VIEWS)
	@$(SLC_LINE_VIEW_ENV) VIEW_CORNER=$* VIEW_SPEF=$(SLC_LINE_EXTRACTION)/parasitics/$(SLC_LINE_VIEW_SPEF_$*).spef \
	  $(SLC_LINE_VIEW_CORNER_$*) $(PNR) flow/slc_line/views.tcl \
	  > $(SLC_LINE_LOG)/views_$*.log 2>&1 \
	  || { grep -h "FLOW-FAIL\|ERROR" $(SLC_LINE_LOG)/views_$*.log; exit 1; }

SLC_LINE_VIEW_CORNER_ss := CORNERS=slow SLOW_LIB_FILES="$(strip $(SLC_LINE_LIBS))"
SLC_LINE_VIEW_CORNER_tt := CORNERS=typical TYPICAL_LIB_FILES="$(strip $(SLC_LINE_TYPICAL_LIBS))"
SLC_LINE_VIEW_CORNER_ff := CORNERS=fast FAST_LIB_FILES="$(strip $(SLC_LINE_FAST_LIBS))"
SLC_LINE_VIEW_SPEF_ss   := SS
SLC_LINE_VIEW_SPEF_tt   := TT
SLC_LINE_VIEW_SPEF_ff   := FF

$(SLC_LINE_VIEWS)/slc_line.lef: $(SLC_LINE_VIEWS)/slc_line_ss.lib ;

SLC_LINE_VIEW_FILES := $(SLC_LINE_VIEWS)/slc_line.lef \
  $(foreach corner,ss tt ff,$(SLC_LINE_VIEWS)/slc_line_$(corner).lib)

.PHONY: slc_line-floorplan slc_line-place slc_line-route slc_line-views slc_line-final slc_line-check slc_line-image \
        slc_line-routed-image
slc_line-floorplan: $(SLC_LINE_RESULT)/3_power.odb
slc_line-place:     $(SLC_LINE_RESULT)/5_place.def
slc_line-route:     $(SLC_LINE_RESULT)/9_finish.odb
slc_line-views:     $(SLC_LINE_VIEW_FILES)
slc_line-final:     $(SLC_LINE_FINAL)/slc_line.gds $(SLC_LINE_FINAL)/slc_line.v slc_line-views

LAYOUT_GOALS += slc_line-final

LAYOUT_DEFS          += $(SLC_LINE_RESULT)/5_place.def $(SLC_LINE_FINAL)/slc_line.def
PROJECT_CHECKS       += slc_line-check
SLC_LINE_EARLY_INPUT := $(SLC_LINE_RESULT)/5_place.def

# ---------------------------------------------------------------------------
# Placed design check and picture
# ---------------------------------------------------------------------------

SLC_LINE_CHECK_ENV := \
  PLATFORM_DIR=$(ASAP7_DIR) \
  TECH_LEF=$(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  SC_LEF="$(SLC_LINE_LEFS)" \
  ADDITIONAL_LEFS=$(ASAP7_DIR)/lef/fakeram_256x64.lef \
  MAX_ROUTING_LAYER=M6

slc_line-check: $(SLC_LINE_RESULT)/5_place.def $(SLC_LINE_RESULT)/4_stitch.def
	$(SLC_LINE_CHECK_ENV) CHECK_DEF=$(SLC_LINE_RESULT)/5_place.def START_DEF=$(SLC_LINE_RESULT)/4_stitch.def \
	  $(IMAGE_TOOL) scripts/check_floorplan.tcl

slc_line-image: $(SLC_LINE_RESULT)/5_place.def
	$(SLC_LINE_CHECK_ENV) IMAGE_DEF=$(SLC_LINE_RESULT)/5_place.def IMAGE_FILE=runs/slc_line_placed.png \
	  QT_QPA_PLATFORM=offscreen $(IMAGE_TOOL) flow/common/save_image.tcl

# save_image can highlight nothing without the GUI, so the spare clusters are
# drawn over the routed picture afterwards, from the list that it writes.
SLC_LINE_ROUTED_LAYOUT := $(SLC_LINE_LOG)/routed_layout.png
SLC_LINE_ROUTED_SPARES := $(SLC_LINE_LOG)/routed_spares.txt

slc_line-routed-image: $(SLC_LINE_FINAL)/slc_line.def
	rm -f $(SLC_LINE_ROUTED_LAYOUT) $(SLC_LINE_ROUTED_SPARES)
	$(SLC_LINE_CHECK_ENV) IMAGE_DEF=$< IMAGE_FILE=$(SLC_LINE_ROUTED_LAYOUT) SPARE_LIST=$(SLC_LINE_ROUTED_SPARES) \
	  QT_QPA_PLATFORM=offscreen $(IMAGE_TOOL) flow/common/save_image.tcl
	$(PICTURE_PYTHON) scripts/spare_picture.py $(SLC_LINE_ROUTED_LAYOUT) $(SLC_LINE_ROUTED_SPARES) runs/slc_line_routed.png
