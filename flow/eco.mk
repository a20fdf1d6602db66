# ===========================================================================
# eco.mk: pilot-only tracking ECO on the routed release 1.2 layout
# ===========================================================================

ECO_DIR     := $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/pilot_only/*.patch))

# ---------------------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------------------

# The RTL and testbench are copied into the build folder and patched there,
# so the frozen sources keep building release 1.2.
ECO_ORIGINALS = $(sort $(shell find rtl tb -type f))

$(ECO_SRC)/inputs.sha: FORCE
	$(call write_stamp,$(ECO_ORIGINALS) $(ECO_PATCHES),pilot_only)

$(ECO_SRC)/patched.done: $(ECO_SRC)/inputs.sha
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch; done
	touch $@

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/patched.done

# ---------------------------------------------------------------------------
# Patched synthesized netlist
# ---------------------------------------------------------------------------

# The change is applied to release 1.2's synthesized netlist by the same
# logic script as the layout ECO. Sign-off's equiv compares the ECO'd layout
# with this netlist, which keeps the structure of the release.
ECO_LINE_DIR     := $(ECO_DIR)/slc_line
ECO_LINE_LOG     := $(ECO_LINE_DIR)/logs
ECO_LINE_PATCHED := $(ECO_LINE_DIR)/netlist/slc_line.v

$(ECO_LINE_PATCHED): flow/slc_line/eco_pilot_netlist.tcl flow/slc_line/eco_pilot_logic.tcl flow/common/setup.tcl \
                     $(SLC_LINE_NETLIST) $(KIT_STAMP)
	@mkdir -p $(@D) $(ECO_LINE_LOG)
	@$(SLC_LINE_ENV) ECO_NETLIST_OUT=$@ $(PNR) flow/slc_line/eco_pilot_netlist.tcl > $(ECO_LINE_LOG)/eco_netlist.log 2>&1 \
	  || { grep -h "FLOW-FAIL\|ERROR" $(ECO_LINE_LOG)/eco_netlist.log; exit 1; }

# The logic script must refuse a netlist in which acc_rdata[16] would hold
# the complement of its value.
.PHONY: eco-logic-case
eco-logic-case: $(SLC_LINE_NETLIST) $(KIT_STAMP)
	@mkdir -p $(ECO_LINE_DIR)/case $(ECO_LINE_LOG)
	sed -f tests/cases/eco_read_complement.sed $(SLC_LINE_NETLIST) > $(ECO_LINE_DIR)/case/slc_line.v
	! cmp -s $(SLC_LINE_NETLIST) $(ECO_LINE_DIR)/case/slc_line.v
	$(SLC_LINE_ENV) NETLIST=$(ECO_LINE_DIR)/case/slc_line.v ECO_NETLIST_OUT=$(ECO_LINE_DIR)/case/patched.v \
	    $(PNR) flow/slc_line/eco_pilot_netlist.tcl > $(ECO_LINE_LOG)/eco_case.log 2>&1 || true
	grep -q 'FLOW-FAIL acc_rdata\[16\] does not hold its value in true polarity' $(ECO_LINE_LOG)/eco_case.log \
	    || { echo "eco-logic-case: the logic script took a complemented acc_rdata[16]" >&2; exit 1; }

# ---------------------------------------------------------------------------
# Partition layout
# ---------------------------------------------------------------------------

ECO_LINE_RESULT := $(ECO_LINE_DIR)/results
ECO_LINE_REPORT := $(ECO_LINE_DIR)/reports
ECO_LINE_FINAL  := $(ECO_LINE_DIR)/final
ECO_LINE_VIEWS  := $(ECO_LINE_DIR)/views

# The stage starts from release 1.2's routed, decap-filled partition and
# repairs at both corners, as the base flow's last stages do.
ECO_LINE_ENV = $(SLC_LINE_ENV) \
  SDC_FILE=$(SLC_LINE_SDC_LAYOUT) \
  CORNERS="slow fast" \
  SLOW_LIB_FILES="$(strip $(SLC_LINE_LIBS))" \
  FAST_LIB_FILES="$(strip $(SLC_LINE_FAST_LIBS))" \
  CLOCK_SLEW_LIMIT=60 \
  HOLD_MARGIN=10 \
  EXTRACTION_RULES=$(ASAP7_DIR)/rcx_patterns.rules \
  FILL_CELLS="$(foreach vt,$(ASAP7_VT),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))" \
  ECO_START_DB=$(SLC_LINE_RESULT)/9_finish.odb \
  RESULTS_DIR=$(ECO_LINE_RESULT) \
  REPORTS_DIR=$(ECO_LINE_REPORT) \
  FINAL_DIR=$(ECO_LINE_FINAL)

# The stage writes the ECO'd partition under the base's last stage name in
# its own folder, so the view scripts read it as they read the base.
$(ECO_LINE_RESULT)/9_finish.odb: flow/slc_line/eco_pilot.tcl flow/slc_line/eco_pilot_logic.tcl flow/common/setup.tcl \
                                 $(SLC_LINE_RESULT)/9_finish.odb $(SLC_LINE_SDC_LAYOUT)
	@mkdir -p $(ECO_LINE_RESULT) $(ECO_LINE_REPORT) $(ECO_LINE_LOG) $(ECO_LINE_FINAL)
	@$(ECO_LINE_ENV) $(PNR) flow/slc_line/eco_pilot.tcl > $(ECO_LINE_LOG)/eco_pilot.log 2>&1 \
	  || { grep -h "FLOW-FAIL\|ERROR" $(ECO_LINE_LOG)/eco_pilot.log; exit 1; }

$(ECO_LINE_FINAL)/slc_line.def $(ECO_LINE_FINAL)/slc_line.v: $(ECO_LINE_RESULT)/9_finish.odb ;

# ---------------------------------------------------------------------------
# Partition GDS and views
# ---------------------------------------------------------------------------

$(ECO_LINE_FINAL)/klayout.lyt: $(KIT_STAMP)
	@mkdir -p $(@D)
	sed -e '/<lef-files>/d' \
	    -e 's|</lefdef>|$(foreach lef,$(SLC_LINE_GDS_LEFS),<lef-files>$(abspath $(lef))</lef-files>)</lefdef>|' \
	    $(ASAP7_DIR)/KLayout/asap7.lyt > $@

$(ECO_LINE_FINAL)/slc_line.gds: $(ECO_LINE_FINAL)/slc_line.def $(ECO_LINE_FINAL)/klayout.lyt
	GDS_ALLOW_EMPTY=fakeram_256x64 klayout -zz \
	  -rd design_name=slc_line \
	  -rd in_def=$(ECO_LINE_FINAL)/slc_line.def \
	  -rd in_files="$(SLC_LINE_CELL_GDS)" \
	  -rd seal_file= \
	  -rd layer_map= \
	  -rd tech_file=$(ECO_LINE_FINAL)/klayout.lyt \
	  -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_LINE_LOG)/gds.log 2>&1 \
	  || { grep -h "ERROR" $(ECO_LINE_LOG)/gds.log; exit 1; }
	@! grep -m 3 "Macro not found in LEF\|Cannot determine routing layers" $(ECO_LINE_LOG)/gds.log \
	  || { rm -f $@; echo "slc_line.gds: the stream missed LEFs named in $(ECO_LINE_FINAL)/klayout.lyt" >&2; exit 1; }

# The views read the sign-off command's extraction of the ECO'd partition.
ECO_LINE_EXTRACTION := $(ECO_LINE_DIR)/extraction

$(ECO_LINE_EXTRACTION)/parasitics/SS.spef: $(ECO_LINE_FINAL)/slc_line.def $(ECO_LINE_FINAL)/slc_line.gds \
                                           signoff/slc_line_eco.toml $(ECO_LINE_PATCHED)
	signoff run signoff/slc_line_eco.toml --only parasitics --out $(ECO_LINE_EXTRACTION) > $(ECO_LINE_LOG)/extraction.log 2>&1 \
	  || { tail -5 $(ECO_LINE_LOG)/extraction.log; exit 1; }
	test -s $@

$(ECO_LINE_VIEWS)/slc_line_%.lib: flow/slc_line/views.tcl flow/common/setup.tcl $(ECO_LINE_RESULT)/9_finish.odb \
                                  $(SLC_LINE_SDC_FUNC) $(ECO_LINE_EXTRACTION)/parasitics/SS.spef
	@mkdir -p $(ECO_LINE_VIEWS)
	@$(SLC_LINE_ENV) RESULTS_DIR=$(ECO_LINE_RESULT) REPORTS_DIR=$(ECO_LINE_REPORT) VIEWS_DIR=$(ECO_LINE_VIEWS) \
	  CLOCK_SLEW_LIMIT=60 VIEW_CORNER=$* VIEW_SPEF=$(ECO_LINE_EXTRACTION)/parasitics/$(SLC_LINE_VIEW_SPEF_$*).spef \
	  $(SLC_LINE_VIEW_CORNER_$*) $(PNR) flow/slc_line/views.tcl > $(ECO_LINE_LOG)/views_$*.log 2>&1 \
	  || { grep -h "FLOW-FAIL\|ERROR" $(ECO_LINE_LOG)/views_$*.log; exit 1; }

$(ECO_LINE_VIEWS)/slc_line.lef: $(ECO_LINE_VIEWS)/slc_line_ss.lib ;

ECO_LINE_VIEW_FILES := $(ECO_LINE_VIEWS)/slc_line.lef $(foreach corner,ss tt ff,$(ECO_LINE_VIEWS)/slc_line_$(corner).lib)

# ---------------------------------------------------------------------------
# Top GDS
# ---------------------------------------------------------------------------

# The top keeps its routed database, copied as it stands, so that the ECO's
# frozen check compares it with release 1.2's. Only its stream changes, with
# the ECO'd partition's GDS merged in.
ECO_TOP_FINAL := $(ECO_DIR)/ruston_slc/final
ECO_TOP_LOG   := $(ECO_DIR)/ruston_slc/logs

$(ECO_TOP_FINAL)/ruston_slc.def: $(RUSTON_SLC_FINAL_DIR)/ruston_slc.def
	@mkdir -p $(@D)
	cp $< $@

ECO_TOP_GDS_LEFS := $(filter-out %/slc_line.lef,$(RUSTON_SLC_GDS_LEFS)) $(ECO_LINE_VIEWS)/slc_line.lef

$(ECO_TOP_FINAL)/klayout.lyt: $(KIT_STAMP) $(ECO_LINE_VIEWS)/slc_line.lef
	@mkdir -p $(@D)
	sed -e '/<lef-files>/d' \
	    -e 's|</lefdef>|$(foreach lef,$(ECO_TOP_GDS_LEFS),<lef-files>$(abspath $(lef))</lef-files>)</lefdef>|' \
	    $(KIT_DIR)/KLayout/asap7.lyt > $@

$(ECO_TOP_FINAL)/ruston_slc.gds: flow/ruston_slc/stream.py $(ECO_TOP_FINAL)/ruston_slc.def \
                                 $(ECO_TOP_FINAL)/klayout.lyt $(ECO_LINE_FINAL)/slc_line.gds
	@mkdir -p $(ECO_TOP_LOG)
	klayout -zz \
	  -rd tech_file=$(ECO_TOP_FINAL)/klayout.lyt \
	  -rd def_file=$(ECO_TOP_FINAL)/ruston_slc.def \
	  -rd design_name=ruston_slc \
	  -rd cell_gds="$(RUSTON_SLC_CELL_GDS)" \
	  -rd partition_gds=$(ECO_LINE_FINAL)/slc_line.gds \
	  -rd partition_name=slc_line \
	  -rd allow_empty=fakeram_256x64 \
	  -rd out_file=$@ \
	  -r flow/ruston_slc/stream.py > $(ECO_TOP_LOG)/gds.log 2>&1 \
	  || { grep -h "ERROR" $(ECO_TOP_LOG)/gds.log; exit 1; }
	@! grep -m 3 "Macro not found in LEF\|Cannot determine routing layers" $(ECO_TOP_LOG)/gds.log \
	  || { rm -f $@; echo "ruston_slc.gds: the stream missed LEFs named in $(ECO_TOP_FINAL)/klayout.lyt" >&2; exit 1; }

# The patched sources come first, since the ECO configurations' design
# files name them.
.PHONY: eco-layout
eco-layout: eco-configs $(ECO_SRC)/patched.done $(ECO_LINE_PATCHED) $(ECO_LINE_FINAL)/slc_line.gds $(ECO_LINE_FINAL)/slc_line.v $(ECO_LINE_VIEW_FILES) \
            $(ECO_TOP_FINAL)/ruston_slc.gds

LAYOUT_GOALS   += eco-layout
PROJECT_CHECKS += eco-logic-case eco-removed eco-top-unchanged eco-own-signoff equiv-eco

# ---------------------------------------------------------------------------
# Sign-off configurations
# ---------------------------------------------------------------------------

# Each ECO configuration is generated from its base; a stale one fails here.
.PHONY: eco-configs
eco-configs:
	scripts/eco_config.py slc_line --check
	scripts/eco_config.py ruston_slc --check

# ---------------------------------------------------------------------------
# Project checks on the ECO'd design
# ---------------------------------------------------------------------------

# The own checks run again with the ECO'd partition and the patched RTL, in
# a folder of their own. They read the ECO sign-off runs through links that
# carry the level names which the scripts expect.
ECO_OWN_CHECKS := own-scan-shift own-reset-x own-slvt own-floorplan own-channels own-flat-timing \
                  own-partition-ports own-boundary-clocks own-ir-pair check-no-256x128
ECO_SIGNOFF_RUNS := $(ECO_DIR)/signoff_runs
ECO_RESET_RTL     = $(foreach file,$(RUSTON_SLC_RTL),$(if $(shell cmp -s $(file) $(ECO_SRC)/$(file) || echo changed),$(ECO_SRC)/$(file),$(file)))

.PHONY: eco-own-signoff
eco-own-signoff: $(ECO_SRC)/patched.done $(ECO_TOP_FINAL)/ruston_slc.def
	@mkdir -p $(ECO_SIGNOFF_RUNS)
	ln -sfn ../../signoff/slc_line_eco $(ECO_SIGNOFF_RUNS)/slc_line
	ln -sfn ../../signoff/ruston_slc_eco $(ECO_SIGNOFF_RUNS)/ruston_slc
	$(MAKE) --no-print-directory own-signoff OWN_CHECKS="$(ECO_OWN_CHECKS)" \
	    OWN_DIR=$(ECO_DIR)/own \
	    OWN_SIGNOFF_DIR=$(ECO_SIGNOFF_RUNS) \
	    OWN_LAYOUT_ROOT=$(ECO_DIR) \
	    OWN_SLC_LINE_DEF=$(ECO_LINE_FINAL)/slc_line.def \
	    OWN_RUSTON_SLC_DEF=$(ECO_TOP_FINAL)/ruston_slc.def \
	    OWN_PARTITION_LEF=$(ECO_LINE_VIEWS)/slc_line.lef \
	    OWN_VIEWS=$(ECO_LINE_VIEWS) \
	    OWN_RESET_RTL="$(ECO_RESET_RTL)" \
	    OWN_RESET_NETLISTS="$(ECO_LINE_FINAL)/slc_line.v $(RUSTON_SLC_NETLIST)" \
	    OWN_MACRO_INPUTS="$(ECO_LINE_PATCHED) $(ECO_LINE_FINAL)/slc_line.def $(ECO_TOP_FINAL)/ruston_slc.def"

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

# The views handed to chip integration are those of the ECO'd design: the
# top's database with the ECO'd partition, its views, GDS and parasitics.
ECO_HANDOFF_VARS := HANDOFF_PARTITION_DB=$(ECO_LINE_FINAL)/slc_line.odb \
                    HANDOFF_PARTITION_SPEF=$(BUILD)/signoff/slc_line_eco/parasitics/SS.spef \
                    HANDOFF_PARTITION_VIEWS=$(ECO_LINE_VIEWS) \
                    HANDOFF_TOP_GDS=$(ECO_TOP_FINAL)/ruston_slc.gds \
                    HANDOFF_TOP_SPEF=$(BUILD)/signoff/ruston_slc_eco/parasitics/SS.spef

.PHONY: eco-handoff
eco-handoff:
	$(MAKE) --no-print-directory handoff $(ECO_HANDOFF_VARS)

# ---------------------------------------------------------------------------
# Removed cells named in the configuration
# ---------------------------------------------------------------------------

.PHONY: eco-removed
eco-removed: $(ECO_LINE_RESULT)/9_finish.odb
	sed -n 's/^#   \(FILLER_[0-9_]*\) *\([A-Za-z0-9_]*\)$$/\1 \2/p' eco/signoff/slc_line.toml > $(ECO_LINE_REPORT)/eco_pilot_named.txt
	sed '1s/^FILLER_/FILLER_1/' $(ECO_LINE_REPORT)/eco_pilot_removed.txt > $(ECO_LINE_REPORT)/eco_pilot_removed_case.txt
	if cmp -s $(ECO_LINE_REPORT)/eco_pilot_named.txt $(ECO_LINE_REPORT)/eco_pilot_removed_case.txt; then \
	    echo "eco-removed: the comparison passed a list with one name changed" >&2; exit 1; \
	fi
	diff $(ECO_LINE_REPORT)/eco_pilot_named.txt $(ECO_LINE_REPORT)/eco_pilot_removed.txt \
	    || { echo "eco-removed: eco/signoff/slc_line.toml names other cells than the ECO stage removed" >&2; exit 1; }

# ---------------------------------------------------------------------------
# Top layout unchanged
# ---------------------------------------------------------------------------

# The ECO's top DEF must equal release 1.2's byte for byte. The comparison
# must first fail on a copy with one via moved.
.PHONY: eco-top-unchanged
eco-top-unchanged: $(ECO_TOP_FINAL)/ruston_slc.def
	sed '0,/+ ROUTED \([A-Z0-9]*\) ( \([0-9]*\) /s//+ ROUTED \1 ( 1\2 /' $< > $(ECO_TOP_LOG)/ruston_slc_case.def
	if cmp -s $(RUSTON_SLC_FINAL_DIR)/ruston_slc.def $(ECO_TOP_LOG)/ruston_slc_case.def; then \
	    echo "eco-top-unchanged: the comparison passed a DEF with one wire moved" >&2; exit 1; \
	fi
	cmp $(RUSTON_SLC_FINAL_DIR)/ruston_slc.def $<
	@echo "eco-top-unchanged: $< equals release 1.2's top DEF"
