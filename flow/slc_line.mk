# ===========================================================================
# slc_line.mk: layout stages of the line partition
# ===========================================================================

PNR             ?= openroad -no_init -no_splash -exit -threads 8
IMAGE_TOOL      ?= openroad -no_init -no_splash -exit -threads 8

SLC_LINE_BUILD  := build/slc_line/layout
SLC_LINE_RESULT := $(SLC_LINE_BUILD)/results
SLC_LINE_REPORT := $(SLC_LINE_BUILD)/reports
SLC_LINE_LOG    := $(SLC_LINE_BUILD)/logs

KIT_DIR         ?= build/kit
ASAP7_DIR       := $(KIT_DIR)
ASAP7_LIB_DIR   := $(ASAP7_DIR)/lib/NLDM
ASAP7_VT        ?= R L SL

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

SLC_LINE_SYNTH_DIR ?= build/slc_line/synth
SLC_LINE_NETLIST   ?= $(SLC_LINE_SYNTH_DIR)/slc_line.v
SLC_LINE_SDC_FUNC  ?= constraints/slc_line.func.sdc

SLC_LINE_LEFS := $(foreach vt,$(ASAP7_VT),$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SLC_LINE_LIBS := $(foreach vt,$(ASAP7_VT),\
                   $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
                   $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
                   $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
                   $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
                   $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz) \
                 $(ASAP7_LIB_DIR)/fakeram_256x64.lib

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
SLC_LINE_STAGES := 1_floorplan 2_scan 3_power 4_stitch 5_place

$(SLC_LINE_RESULT)/1_floorplan.odb: flow/slc_line/floorplan.tcl $(SLC_LINE_NETLIST) $(SLC_LINE_SDC_FUNC) $(KIT_STAMP)
$(SLC_LINE_RESULT)/2_scan.odb:      flow/slc_line/scan.tcl $(SLC_LINE_RESULT)/1_floorplan.odb
$(SLC_LINE_RESULT)/3_power.odb:     flow/slc_line/power.tcl $(SLC_LINE_RESULT)/2_scan.odb
$(SLC_LINE_RESULT)/4_stitch.odb:    flow/slc_line/stitch.tcl $(SLC_LINE_RESULT)/3_power.odb
$(SLC_LINE_RESULT)/5_place.odb:     flow/slc_line/place.tcl $(SLC_LINE_RESULT)/4_stitch.odb

$(SLC_LINE_RESULT)/%.odb: flow/common/setup.tcl
	@mkdir -p $(SLC_LINE_RESULT) $(SLC_LINE_REPORT) $(SLC_LINE_LOG)
	@$(SLC_LINE_ENV) $(PNR) $(filter %.tcl,$(filter-out flow/common/%,$^)) > $(SLC_LINE_LOG)/$*.log 2>&1 \
	  || { grep -h "FLOW-FAIL\|ERROR" $(SLC_LINE_LOG)/$*.log; exit 1; }

$(SLC_LINE_RESULT)/5_place.def: $(SLC_LINE_RESULT)/5_place.odb ;

.PHONY: slc_line-floorplan slc_line-place slc_line-check slc_line-image
slc_line-floorplan: $(SLC_LINE_RESULT)/3_power.odb
slc_line-place:     $(SLC_LINE_RESULT)/5_place.def

LAYOUT_DEFS          += $(SLC_LINE_RESULT)/5_place.def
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

slc_line-check: $(SLC_LINE_RESULT)/5_place.def
	$(SLC_LINE_CHECK_ENV) CHECK_DEF=$(SLC_LINE_RESULT)/5_place.def \
	  $(IMAGE_TOOL) scripts/check_floorplan.tcl

slc_line-image: $(SLC_LINE_RESULT)/5_place.def
	$(SLC_LINE_CHECK_ENV) IMAGE_DEF=$(SLC_LINE_RESULT)/5_place.def IMAGE_FILE=runs/slc_line_placed.png \
	  QT_QPA_PLATFORM=offscreen $(IMAGE_TOOL) flow/common/save_image.tcl
