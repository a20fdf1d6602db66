# =============================================================================
# Makefile: Ruston-SLC build from RTL to sign-off
# =============================================================================
# Run from the repository root, since every path is relative to it.

SHELL         := /bin/bash
.SHELLFLAGS   := -eu -o pipefail -c
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

BUILD   := build
THREADS := 8

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
# Each level is built from the RTL list of its design file, which sign-off
# also reads, so the netlist and the checks never see different sources.
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

SLC_LINE_RTL   := $(call design_files,designs/slc_line.json)
RUSTON_SLC_RTL := $(call design_files,design.json)
$(if $(SLC_LINE_RTL),,$(error no RTL list in designs/slc_line.json))
$(if $(RUSTON_SLC_RTL),,$(error no RTL list in design.json))

# One layout of each level is built to the 1.1 GHz grade's constraints and
# signed off at both grades. The 1.1 GHz files are generated from the 1.0 GHz
# ones (make grade-files).
SLC_LINE_SDC_FUNC    := constraints/slc_line_1100.func.sdc
SLC_LINE_SDC_SHIFT   := constraints/slc_line.shift.sdc
RUSTON_SLC_SDC_FUNC  := constraints/ruston_slc_1100.func.sdc
RUSTON_SLC_SDC_SHIFT := constraints/ruston_slc_1100.shift.sdc

# Grades and their sign-off configurations
GRADES         := 1000 1100
grade_suffix    = $(if $(filter 1100,$(1)),_1100)
GRADE_CONFIGS  := slc_line ruston_slc slc_line_1100 ruston_slc_1100

# -----------------------------------------------------------------------------
# Results shared with the layout stages
# -----------------------------------------------------------------------------
KIT_DIR   := $(BUILD)/kit
KIT_STAMP := $(KIT_DIR)/kit.sha

SLC_LINE_SYNTH_DIR   := $(BUILD)/slc_line/synth
SLC_LINE_NETLIST     := $(SLC_LINE_SYNTH_DIR)/slc_line.v
RUSTON_SLC_SYNTH_DIR := $(BUILD)/ruston_slc/synth
RUSTON_SLC_NETLIST   := $(RUSTON_SLC_SYNTH_DIR)/ruston_slc.v

# Layout fragments add their final DEFs to LAYOUT_DEFS for the macro check,
# their last targets to LAYOUT_GOALS, and the project's own sign-off scripts to
# PROJECT_CHECKS. Each may name its placed DEF as the level's early input.
LAYOUT_DEFS    :=
LAYOUT_GOALS   :=
PROJECT_CHECKS := own-signoff

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------
# A stamp holds the hashes of a stage's inputs and its settings. It is rewritten
# only when these change, so a stage reruns on new content and not on new dates.
# $(call write_stamp,FILES,SETTINGS)
define write_stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo '$(2)'; } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# -----------------------------------------------------------------------------
# Kit copy
# -----------------------------------------------------------------------------
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

$(KIT_DIR).sha: FORCE
	$(call write_stamp,scripts/make_kit.sh $$(find $(PLATFORM_DIR) -type f | sort),$(PLATFORM_DIR))

$(KIT_STAMP): $(KIT_DIR).sha
	scripts/make_kit.sh $(KIT_DIR)
	cp $< $@

.PHONY: kit
kit: $(KIT_STAMP)

# -----------------------------------------------------------------------------
# Tool rules and layout stages
# -----------------------------------------------------------------------------
include tools/flow.mk

# Spare clusters of both levels
SPARE_FILES := flow/common/spares.tcl flow/common/spare_cluster.txt

-include $(sort $(wildcard flow/*.mk))

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
# The check must fail on the case that still names the withdrawn macro before
# its verdict on the built design counts.
OWN_MACRO_INPUTS ?= $(SLC_LINE_NETLIST) $(RUSTON_SLC_NETLIST) $(LAYOUT_DEFS)

.PHONY: check-no-256x128
check-no-256x128: $(OWN_MACRO_INPUTS)
	if scripts/check_no_256x128.sh tests/cases/netlist_with_256x128.v; then \
	    echo "check-no-256x128: the check passed a netlist that uses fakeram_256x128" >&2; exit 1; \
	fi
	scripts/check_no_256x128.sh $^

.PHONY: bench
bench:
	signoff run signoff/ruston_slc.toml --only design,bench

# -----------------------------------------------------------------------------
# Grade files
# -----------------------------------------------------------------------------
# The 1.1 GHz grade's constraints and design files are generated. The check
# writes them afresh and fails on any difference from the committed copies.
GRADE_FILES := constraints/slc_line_1100.func.sdc constraints/ruston_slc_1100.func.sdc \
               constraints/ruston_slc_1100.shift.sdc designs/slc_line_1100.json designs/ruston_slc_1100.json

.PHONY: grade-files check-grade-files
grade-files:
	scripts/make_grade.py .

check-grade-files:
	rm -rf $(BUILD)/grade && mkdir -p $(BUILD)/grade
	scripts/make_grade.py $(BUILD)/grade
	status=0; for file in $(GRADE_FILES); do \
	    cmp -s $$file $(BUILD)/grade/$$file || { echo "check-grade-files: $$file differs from its generated copy" >&2; status=1; }; \
	done; exit $$status

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
.PHONY: validate early-slc_line early-ruston_slc early
validate:
	for config in $(GRADE_CONFIGS); do signoff validate signoff/$$config.toml; done

SLC_LINE_EARLY_INPUT   ?= $(SLC_LINE_NETLIST)
RUSTON_SLC_EARLY_INPUT ?= $(RUSTON_SLC_NETLIST)

early-slc_line: $(SLC_LINE_EARLY_INPUT)
	signoff run signoff/slc_line.toml --early $<

early-ruston_slc: $(RUSTON_SLC_EARLY_INPUT)
	signoff run signoff/ruston_slc.toml --early $<

early: early-slc_line early-ruston_slc

# Each partition is judged whole before its top, whose check reads its
# verdict, and each grade on the same layout. The own checks then run once
# for each grade.
# Every step runs, and the target fails at the end if any of them failed. Each
# step's wall time goes to SIGNOFF_TIMES. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv, which the release runs then compare against.
SIGNOFF_FLAGS ?=
SIGNOFF_TIMES := $(BUILD)/signoff_times.txt

.PHONY: signoff
signoff: all
	@: > $(SIGNOFF_TIMES)
	status=0; \
	for step in "signoff run signoff/slc_line.toml $(SIGNOFF_FLAGS)" \
	            "signoff run signoff/ruston_slc.toml $(SIGNOFF_FLAGS)" \
	            "signoff run signoff/slc_line_1100.toml $(SIGNOFF_FLAGS)" \
	            "signoff run signoff/ruston_slc_1100.toml $(SIGNOFF_FLAGS)" \
	            "$(MAKE) --no-print-directory $(PROJECT_CHECKS) GRADE=1000" \
	            "$(MAKE) --no-print-directory $(PROJECT_CHECKS) GRADE=1100" \
	            "$(MAKE) --no-print-directory handoff" \
	            "$(MAKE) --no-print-directory cell-breakdown repeater-census decap-figures extraction-compare slc_line-routed-image ruston_slc-routed-image"; do \
	    start=$$(date +%s); \
	    $$step || { echo "signoff: '$$step' failed" >&2; status=1; }; \
	    printf '%-50s %5d s\n' "$$step" $$(( $$(date +%s) - start )) >> $(SIGNOFF_TIMES); \
	done; \
	cat $(SIGNOFF_TIMES); \
	exit $$status

# The release bars on both levels, after make signoff, in folders of their own
# so that the recorded runs stay beside them.
.PHONY: release
# The two grades of a level run side by side, the partitions first, since
# each top's levels check reads its partition's run. Two runs fit the
# machine's memory, and four did not.
release:
	@mkdir -p $(BUILD)/signoff
	status=0; \
	for level in slc_line ruston_slc; do \
	    pids=; \
	    for config in $$level $${level}_1100; do \
	        signoff run signoff/$$config.toml --release --out $(BUILD)/signoff/release_$$config \
	            > $(BUILD)/signoff/release_$$config.log 2>&1 & pids="$$pids $$!"; \
	    done; \
	    for pid in $$pids; do wait $$pid || status=1; done; \
	    for config in $$level $${level}_1100; do tail -1 $(BUILD)/signoff/release_$$config.log; done; \
	done; \
	exit $$status

# -----------------------------------------------------------------------------
# Project sign-off scripts
# -----------------------------------------------------------------------------
# The checks that the sign-off command does not make. Each level is judged on
# its routed DEF once that exists, and on its placed DEF until then. Each
# check must also fail on its case in tests/cases. GRADE=1100 reads the
# 1.1 GHz grade's sign-off runs and constraints, and writes its own folder.
GRADE                ?= 1000
OWN_SUFFIX           := $(call grade_suffix,$(GRADE))
$(if $(filter $(GRADE),$(GRADES)),,$(error GRADE=$(GRADE) is not one of $(GRADES)))
OWN_DIR              := $(BUILD)/own$(OWN_SUFFIX)
OWN_TOP_SDC_FUNC     := constraints/ruston_slc$(OWN_SUFFIX).func.sdc
OWN_TOP_SDC_SHIFT    := constraints/ruston_slc$(OWN_SUFFIX).shift.sdc
OWN_ENABLED_MACRO_MW := $(if $(OWN_SUFFIX),3.3,3.0)
OWN_SLC_LINE_DEF   ?= $(firstword $(wildcard $(BUILD)/slc_line/final/slc_line.def) $(SLC_LINE_RESULT)/5_place.def)
OWN_RUSTON_SLC_DEF ?= $(firstword $(wildcard $(BUILD)/ruston_slc/final/ruston_slc.def) $(RUSTON_SLC_LAYOUT_DIR)/6_place.def)
OWN_PARTITION_LEF  ?= $(firstword $(wildcard $(BUILD)/slc_line/views/slc_line.lef) $(RUSTON_SLC_ABSTRACT_LEF))
OWN_SIGNOFF_DIR    ?= $(BUILD)/signoff$(if $(OWN_SUFFIX),/grade$(OWN_SUFFIX))
OWN_LAYOUT_ROOT    ?= $(BUILD)
OWN_RESET_RTL      ?= $(RUSTON_SLC_RTL)
OWN_RESET_NETLISTS ?= $(SLC_LINE_NETLIST) $(RUSTON_SLC_NETLIST)
OWN_VIEWS          ?= $(RUSTON_SLC_PARTITION_VIEWS)
OWN_CHECKS         := own-scan-shift own-reset-x own-slvt own-floorplan own-channels own-latency \
                      own-flat-timing own-partition-ports own-boundary-clocks own-clock-slew own-ir-pair own-spares \
                      own-base-layers check-no-256x128

# The 1.1 GHz grade's runs are read under the levels' own names.
.PHONY: own-signoff-runs
own-signoff-runs:
ifneq ($(OWN_SUFFIX),)
	mkdir -p $(OWN_SIGNOFF_DIR)
	for level in slc_line ruston_slc; do ln -sfn ../$${level}$(OWN_SUFFIX) $(OWN_SIGNOFF_DIR)/$$level; done
endif

# Every check runs, and the target fails at the end if any of them failed.
.PHONY: own-signoff $(OWN_CHECKS)
own-signoff:
	status=0; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { echo "own-signoff: $$check failed" >&2; status=1; }; \
	done; \
	exit $$status

# Netlists and cell models for simulation
$(OWN_DIR)/slc_line/netlist.v: $(OWN_SLC_LINE_DEF) scripts/own/write_netlist.tcl $(KIT_STAMP)
	@mkdir -p $(@D)
	KIT_DIR=$(KIT_DIR) EXTRA_LEFS= NETLIST_DEF=$< NETLIST_OUT=$@ \
	    $(PNR) scripts/own/write_netlist.tcl > $(@D)/netlist.log 2>&1 || { tail -5 $(@D)/netlist.log; exit 1; }

$(OWN_DIR)/ruston_slc/netlist.v: $(OWN_RUSTON_SLC_DEF) $(OWN_PARTITION_LEF) scripts/own/write_netlist.tcl $(KIT_STAMP)
	@mkdir -p $(@D)
	KIT_DIR=$(KIT_DIR) EXTRA_LEFS=$(OWN_PARTITION_LEF) NETLIST_DEF=$< NETLIST_OUT=$@ \
	    $(PNR) scripts/own/write_netlist.tcl > $(@D)/netlist.log 2>&1 || { tail -5 $(@D)/netlist.log; exit 1; }

$(OWN_DIR)/cells/cells.v: $(MAKE_CELL_MODELS) $(KIT_STAMP)
	$(MAKE_CELL_MODELS) $(KIT_DIR) $(@D)

# Scan shift through every chain of both levels
OWN_SCAN_DIR := $(OWN_DIR)/scan

own-scan-shift: $(OWN_DIR)/cells/cells.v $(OWN_DIR)/slc_line/netlist.v $(OWN_DIR)/ruston_slc/netlist.v
	@mkdir -p $(OWN_SCAN_DIR)
	sed -f tests/cases/scan_chain_cut.sed $(OWN_DIR)/slc_line/netlist.v > $(OWN_SCAN_DIR)/slc_line_cut.v
	tools/run_scan_shift.sh slc_line $(OWN_SCAN_DIR)/cut $< $(OWN_SCAN_DIR)/slc_line_cut.v > $(OWN_SCAN_DIR)/cut.log || true
	grep -q '^SCAN slc_line FAIL chain' $(OWN_SCAN_DIR)/cut.log \
	    || { echo "own-scan-shift: the check passed a netlist with a cut chain" >&2; exit 1; }
	tools/run_scan_shift.sh slc_line $(OWN_SCAN_DIR)/slc_line $< $(OWN_DIR)/slc_line/netlist.v
	tools/run_scan_shift.sh ruston_slc $(OWN_SCAN_DIR)/ruston_slc $< $(OWN_DIR)/slc_line/netlist.v $(OWN_DIR)/ruston_slc/netlist.v

# Control outputs known after reset, on the RTL, the synthesized netlists
# and the routed netlists, which hold the spare cells
OWN_RESET_DIR    := $(OWN_DIR)/reset_x
OWN_RESET_BROKEN := $(OWN_RESET_DIR)/slc_dec_merge.sv

own-reset-x: $(OWN_DIR)/cells/cells.v $(OWN_RESET_NETLISTS) $(OWN_DIR)/slc_line/netlist.v $(OWN_DIR)/ruston_slc/netlist.v
	@mkdir -p $(OWN_RESET_DIR)
	sed -f tests/cases/reset_x_merge_phase.sed rtl/top/slc_dec_merge.sv > $(OWN_RESET_BROKEN)
	tools/run_reset_x.sh broken $(OWN_RESET_DIR) $(subst rtl/top/slc_dec_merge.sv,$(OWN_RESET_BROKEN),$(OWN_RESET_RTL)) \
	    tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_R.sv scripts/own/reset_x_tb.sv > $(OWN_RESET_DIR)/broken.out || true
	grep -q '^RESETX broken FAIL dec_valid is unknown' $(OWN_RESET_DIR)/broken.out \
	    || { echo "own-reset-x: the check passed a merge without its phase reset" >&2; exit 1; }
	tools/run_reset_x.sh rtl $(OWN_RESET_DIR) $(OWN_RESET_RTL) \
	    tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_R.sv scripts/own/reset_x_tb.sv
	tools/run_reset_x.sh netlist $(OWN_RESET_DIR) $< $(OWN_RESET_NETLISTS) \
	    tb/models/fakeram_256x64.sv scripts/own/reset_x_tb.sv
	tools/run_reset_x.sh routed $(OWN_RESET_DIR) $< $(OWN_DIR)/slc_line/netlist.v $(OWN_DIR)/ruston_slc/netlist.v \
	    tb/models/fakeram_256x64.sv scripts/own/reset_x_tb.sv

# SLVT share of each level
own-slvt: $(OWN_SLC_LINE_DEF) $(OWN_RUSTON_SLC_DEF)
	if scripts/own/check_slvt_share.tcl tests/cases/slvt_over_share.def; then \
	    echo "own-slvt: the check passed a design at 40% SLVT" >&2; exit 1; \
	fi
	scripts/own/check_slvt_share.tcl $^

# Repeaters of the top by the class of net that they serve, with the wire
# reference of each layer. CENSUS_LAYOUT may name another layout of the top,
# a database or a DEF, placed or routed. Like the breakdown below, it remakes
# nothing.
OWN_REPEATER_DIR := $(OWN_DIR)/repeaters
CENSUS_LAYOUT    ?= $(firstword $(wildcard $(RUSTON_SLC_FINAL_DIR)/ruston_slc.odb) $(RUSTON_SLC_LAYOUT_DIR)/6_place.odb)
CENSUS_NAME       = $(basename $(notdir $(CENSUS_LAYOUT)))

.PHONY: repeater-census
repeater-census: $(KIT_STAMP)
	@mkdir -p $(OWN_REPEATER_DIR)
	KIT_DIR=$(KIT_DIR) EXTRA_LEFS=$(OWN_PARTITION_LEF) CENSUS_LAYOUT=$(CENSUS_LAYOUT) CENSUS_SDC=$(RUSTON_SLC_SDC_FUNC) \
	    CENSUS_OUT=$(OWN_REPEATER_DIR)/$(CENSUS_NAME).txt CENSUS_NETS=$(OWN_REPEATER_DIR)/$(CENSUS_NAME)_nets.tsv \
	    $(PNR) scripts/own/repeater_census.tcl > $(OWN_REPEATER_DIR)/$(CENSUS_NAME).log 2>&1 \
	    || { tail -5 $(OWN_REPEATER_DIR)/$(CENSUS_NAME).log; exit 1; }
	cat $(OWN_REPEATER_DIR)/$(CENSUS_NAME).txt

# Routed cells of each level by purpose, set against its synthesized netlist.
# It reads the layouts and netlists that the build holds and remakes none of
# them, so a record of a finished run can be drawn after the sources moved on.
OWN_BREAKDOWN_DIR := $(OWN_DIR)/breakdown

.PHONY: cell-breakdown
cell-breakdown: $(KIT_STAMP)
	@mkdir -p $(OWN_BREAKDOWN_DIR)
	KIT_DIR=$(KIT_DIR) EXTRA_LEFS= BREAKDOWN_DEF=$(OWN_SLC_LINE_DEF) BREAKDOWN_NETLIST=$(SLC_LINE_NETLIST) \
	    BREAKDOWN_OUT=$(OWN_BREAKDOWN_DIR)/slc_line.txt SIGNOFF_REPORT=$(BUILD)/signoff/slc_line/report.json \
	    $(PNR) scripts/own/cell_breakdown.tcl > $(OWN_BREAKDOWN_DIR)/slc_line.log 2>&1 \
	    || { tail -5 $(OWN_BREAKDOWN_DIR)/slc_line.log; exit 1; }
	KIT_DIR=$(KIT_DIR) EXTRA_LEFS=$(OWN_PARTITION_LEF) BREAKDOWN_DEF=$(OWN_RUSTON_SLC_DEF) BREAKDOWN_NETLIST=$(RUSTON_SLC_NETLIST) \
	    BREAKDOWN_OUT=$(OWN_BREAKDOWN_DIR)/ruston_slc.txt SIGNOFF_REPORT=$(BUILD)/signoff/ruston_slc/report.json \
	    $(PNR) scripts/own/cell_breakdown.tcl > $(OWN_BREAKDOWN_DIR)/ruston_slc.log 2>&1 \
	    || { tail -5 $(OWN_BREAKDOWN_DIR)/ruston_slc.log; exit 1; }
	{ cat $(OWN_BREAKDOWN_DIR)/slc_line.txt; echo; cat $(OWN_BREAKDOWN_DIR)/ruston_slc.txt; } > $(OWN_DIR)/cell_breakdown.txt
	cat $(OWN_DIR)/cell_breakdown.txt

# Decap cells and fill left at each level, with each decap cell's
# capacitance and leakage simulated from the kit's netlist. Like the
# breakdown above, it remakes nothing.
.PHONY: decap-figures
decap-figures: $(KIT_STAMP)
	@mkdir -p $(OWN_DIR)
	KIT_LEF_DIR=$(KIT_DIR)/lef scripts/decap_figures.py slc_line=$(OWN_SLC_LINE_DEF) ruston_slc=$(OWN_RUSTON_SLC_DEF) \
	    > $(OWN_DIR)/decap_figures.txt
	cat $(OWN_DIR)/decap_figures.txt

# Partition utilization and region density, by the partition's own check
# The utilization and region limits hold on the placed design, and the
# routed figures are reported beside them (specification 6.2).
own-floorplan: $(OWN_SLC_LINE_DEF) $(SLC_LINE_RESULT)/4_stitch.def $(SLC_LINE_RESULT)/5_place.def
	@mkdir -p $(OWN_DIR)
	$(SLC_LINE_CHECK_ENV) CHECK_DEF=$< START_DEF=$(SLC_LINE_RESULT)/4_stitch.def CHECK_CASE=tests/cases/start_without_taps.tcl \
	    $(IMAGE_TOOL) scripts/check_floorplan.tcl > $(OWN_DIR)/floorplan_case.log 2>&1 || true
	grep '^FAIL  start_utilization *[0-9]' $(OWN_DIR)/floorplan_case.log \
	    || { echo "own-floorplan: the check did not fail a start without taps" >&2; exit 1; }
	$(SLC_LINE_CHECK_ENV) CHECK_DEF=$< START_DEF=$(SLC_LINE_RESULT)/5_place.def \
	    $(IMAGE_TOOL) scripts/check_floorplan.tcl > $(OWN_DIR)/floorplan_spare_case.log 2>&1 || true
	grep -q '^FAIL  spare_area .*[1-9][0-9]* at the start' $(OWN_DIR)/floorplan_spare_case.log \
	    || { echo "own-floorplan: the check did not fail a start that holds spares" >&2; exit 1; }
	$(SLC_LINE_CHECK_ENV) CHECK_DEF=$< START_DEF=$(SLC_LINE_RESULT)/4_stitch.def PLACED_DEF=$(SLC_LINE_RESULT)/5_place.def \
	    $(IMAGE_TOOL) scripts/check_floorplan.tcl

# Channels between the top's partitions
own-channels: $(OWN_RUSTON_SLC_DEF) $(OWN_PARTITION_LEF)
	if scripts/own/check_channels.tcl tests/cases/ruston_slc_wide_channel.def $(OWN_PARTITION_LEF); then \
	    echo "own-channels: the check passed a 12.456 um channel" >&2; exit 1; \
	fi
	scripts/own/check_channels.tcl $^

# Both fixed latencies from the latency testbench. The check must fail on a
# write-back of 15 cycles, and on a copy of gain_update.sv whose correction
# update lands four cycles late, where the tagged figures must be the cause.
OWN_LATENCY_LATE := $(OWN_DIR)/latency_late

own-latency:
	if scripts/own/check_latency.sh tests/cases/latency_over_bound.log; then \
	    echo "own-latency: the check passed a write-back of 15 cycles" >&2; exit 1; \
	fi
	@mkdir -p $(OWN_LATENCY_LATE)/rtl
	sed -f tests/cases/correction_late.sed rtl/line/gain_update.sv > $(OWN_LATENCY_LATE)/rtl/gain_update.sv
	! cmp -s rtl/line/gain_update.sv $(OWN_LATENCY_LATE)/rtl/gain_update.sv
	tests/latency/run_latency.sh 1 $(OWN_LATENCY_LATE) $(OWN_LATENCY_LATE)/rtl > $(OWN_LATENCY_LATE)/bench.log 2>&1 || true
	if scripts/own/check_latency.sh $(OWN_LATENCY_LATE)/run.log > $(OWN_LATENCY_LATE)/check.log; then \
	    echo "own-latency: the check passed a correction update four cycles late" >&2; exit 1; \
	fi
	grep -q '^LATENCY FAIL correction_apply_cycles' $(OWN_LATENCY_LATE)/check.log \
	    && grep -q '^LATENCY FAIL correction_read_margin_cycles' $(OWN_LATENCY_LATE)/check.log \
	    || { cat $(OWN_LATENCY_LATE)/check.log >&2; \
	         echo "own-latency: the late correction update was not caught by the tagged figures" >&2; exit 1; }
	scripts/own/check_latency.sh

# Flat timing of the top with every partition copy and its own parasitics. It
# reads the netlists and extraction of each level's last sign-off run.
OWN_FLAT_DIR := $(OWN_DIR)/flat
OWN_FLAT_ENV  = KIT_DIR=$(KIT_DIR) SIGNOFF_DIR=$(OWN_SIGNOFF_DIR) LAYOUT_ROOT=$(OWN_LAYOUT_ROOT)

own-flat-timing: $(KIT_STAMP) own-signoff-runs
	@mkdir -p $(OWN_FLAT_DIR)
	status=0; \
	for corner in SS FF; do \
	    $(OWN_FLAT_ENV) CORNER=$$corner SDC=$(OWN_TOP_SDC_FUNC) REPORT_DIR=$(OWN_FLAT_DIR) \
	        $(PNR) scripts/own/flat_timing.tcl > $(OWN_FLAT_DIR)/$$corner.log 2>&1 || status=1; \
	    grep -h '^FLAT' $(OWN_FLAT_DIR)/$$corner.log || echo "FLAT FAIL $$corner: no verdict in $(OWN_FLAT_DIR)/$$corner.log"; \
	done; \
	exit $$status
	$(OWN_FLAT_ENV) CORNER=SS SDC=tests/cases/flat_timing_uncertainty.sdc REPORT_DIR=$(OWN_FLAT_DIR)/case \
	    $(PNR) scripts/own/flat_timing.tcl > $(OWN_FLAT_DIR)/case.log 2>&1 || true
	grep -q '^FLAT FAIL SS setup' $(OWN_FLAT_DIR)/case.log \
	    || { echo "own-flat-timing: the check passed with 1.5 ns of setup uncertainty" >&2; exit 1; }
	$(OWN_FLAT_ENV) CORNER=FF SDC=tests/cases/flat_timing_hold.sdc REPORT_DIR=$(OWN_FLAT_DIR)/case_hold \
	    $(PNR) scripts/own/flat_timing.tcl > $(OWN_FLAT_DIR)/case_hold.log 2>&1 || true
	grep -q '^FLAT FAIL FF hold' $(OWN_FLAT_DIR)/case_hold.log \
	    || { echo "own-flat-timing: the check passed with 23 ps of hold uncertainty" >&2; exit 1; }

# Clock arrivals at both registers of every path across a partition
# boundary, flat at SS and FF, by class. Scan links are timed in shift mode.
# The case slows one partition's tree and must fail at both corners.
OWN_BOUNDARY_DIR    := $(OWN_DIR)/boundary
OWN_BOUNDARY_LIMITS := MEAN_LIMIT=10 PATH_LIMIT=30

own-boundary-clocks: $(KIT_STAMP) own-signoff-runs
	@mkdir -p $(OWN_BOUNDARY_DIR)/case
	for corner in SS FF; do \
	    $(OWN_FLAT_ENV) $(OWN_BOUNDARY_LIMITS) CORNER=$$corner MODE=func SDC=tests/cases/boundary_clock_shift.sdc \
	        REPORT_DIR=$(OWN_BOUNDARY_DIR)/case $(PNR) scripts/own/boundary_clocks.tcl > $(OWN_BOUNDARY_DIR)/case/$$corner.log 2>&1 || true; \
	    grep -q "^BOUNDARY FAIL $$corner func [a-z]" $(OWN_BOUNDARY_DIR)/case/$$corner.log \
	        || { echo "own-boundary-clocks: the check passed u_line3 clocked late at $$corner" >&2; exit 1; }; \
	done
	status=0; \
	for corner in SS FF; do \
	    for mode in func shift; do \
	        log=$(OWN_BOUNDARY_DIR)/$${corner}_$$mode.log; \
	        $(OWN_FLAT_ENV) $(OWN_BOUNDARY_LIMITS) CORNER=$$corner MODE=$$mode SDC=constraints/ruston_slc$(OWN_SUFFIX).$$mode.sdc \
	            REPORT_DIR=$(OWN_BOUNDARY_DIR) $(PNR) scripts/own/boundary_clocks.tcl > $$log 2>&1 || status=1; \
	        grep -h '^BOUNDARY' $$log || echo "BOUNDARY FAIL $$corner $$mode: no verdict in $$log"; \
	    done; \
	done; \
	exit $$status

# Clock slew at every pin of the clock network (tree cells, gates, and the
# clock pins of registers, macros and partitions), on each level and flat, at
# SS, TT and FF in func and shift. The case swaps one leaf buffer of the
# partition's tree for the kit's weakest and must fail.
OWN_CLOCK_SLEW_DIR   := $(OWN_DIR)/clock_slew
OWN_CLOCK_SLEW_LIMIT := 60
OWN_CLOCK_SLEW_CASE  := tests/cases/clock_slew_weak_leaf.sed

own-clock-slew: $(KIT_STAMP) own-signoff-runs $(OWN_CLOCK_SLEW_CASE)
	@rm -rf $(OWN_CLOCK_SLEW_DIR)/case_runs
	@mkdir -p $(OWN_CLOCK_SLEW_DIR)/case_runs/slc_line/layout $(OWN_CLOCK_SLEW_DIR)/case_runs/slc_line/parasitics
	cp $(OWN_SIGNOFF_DIR)/slc_line/report.json $(OWN_CLOCK_SLEW_DIR)/case_runs/slc_line/
	ln -s $(abspath $(OWN_SIGNOFF_DIR)/slc_line/parasitics/SS.spef) $(OWN_CLOCK_SLEW_DIR)/case_runs/slc_line/parasitics/SS.spef
	sed -f $(OWN_CLOCK_SLEW_CASE) $(OWN_SIGNOFF_DIR)/slc_line/layout/final.v > $(OWN_CLOCK_SLEW_DIR)/case_runs/slc_line/layout/final.v
	! cmp -s $(OWN_SIGNOFF_DIR)/slc_line/layout/final.v $(OWN_CLOCK_SLEW_DIR)/case_runs/slc_line/layout/final.v \
	    || { echo "own-clock-slew: the case changed nothing in the partition netlist" >&2; exit 1; }
	KIT_DIR=$(KIT_DIR) SIGNOFF_DIR=$(OWN_CLOCK_SLEW_DIR)/case_runs LAYOUT_ROOT=$(OWN_LAYOUT_ROOT) LEVEL=slc_line CORNER=SS MODE=func \
	    SDC=$(SLC_LINE_SDC_FUNC) SLEW_LIMIT=$(OWN_CLOCK_SLEW_LIMIT) REPORT_DIR=$(OWN_CLOCK_SLEW_DIR)/case \
	    $(PNR) scripts/own/clock_slew.tcl > $(OWN_CLOCK_SLEW_DIR)/case.log 2>&1 || true
	grep -q '^CLOCKSLEW FAIL slc_line SS func worst' $(OWN_CLOCK_SLEW_DIR)/case.log \
	    || { echo "own-clock-slew: the check passed a leaf buffer swapped for HB1xp67" >&2; tail -3 $(OWN_CLOCK_SLEW_DIR)/case.log >&2; exit 1; }
	status=0; \
	for level in slc_line ruston_slc flat; do \
	    for corner in SS TT FF; do \
	        for mode in func shift; do \
	            case $$level in slc_line) sdc=constraints/slc_line$(OWN_SUFFIX).$$mode.sdc ;; \
	                            *) sdc=constraints/ruston_slc$(OWN_SUFFIX).$$mode.sdc ;; esac; \
	            test -f $$sdc || sdc=constraints/slc_line.$$mode.sdc; \
	            log=$(OWN_CLOCK_SLEW_DIR)/$${level}_$${corner}_$$mode.log; \
	            KIT_DIR=$(KIT_DIR) SIGNOFF_DIR=$(OWN_SIGNOFF_DIR) LAYOUT_ROOT=$(OWN_LAYOUT_ROOT) LEVEL=$$level CORNER=$$corner MODE=$$mode \
	                SDC=$$sdc SLEW_LIMIT=$(OWN_CLOCK_SLEW_LIMIT) REPORT_DIR=$(OWN_CLOCK_SLEW_DIR) \
	                PARTITION_LIB=$(OWN_VIEWS)/slc_line_$$(echo $$corner | tr A-Z a-z).lib \
	                $(PNR) scripts/own/clock_slew.tcl > $$log 2>&1 || status=1; \
	            grep -h '^CLOCKSLEW [PF]' $$log || { echo "CLOCKSLEW FAIL $$level $$corner $$mode: no verdict in $$log"; status=1; }; \
	        done; \
	    done; \
	done; \
	exit $$status

# Each partition port group timed flat and on the partition views, setup at
# SS and hold at FF, from the same sign-off runs as flat timing.
OWN_PORTS_DIR := $(OWN_DIR)/ports

own-partition-ports: $(KIT_STAMP) own-signoff-runs
	@mkdir -p $(OWN_PORTS_DIR)
	for corner in SS FF; do \
	    for mode in flat views; do \
	        $(OWN_FLAT_ENV) CORNER=$$corner MODE=$$mode SDC=$(OWN_TOP_SDC_FUNC) \
	            PARTITION_LIB=$(OWN_VIEWS)/slc_line_$$(echo $$corner | tr A-Z a-z).lib \
	            PORTS_OUT=$(OWN_PORTS_DIR)/$${mode}_$$corner.txt \
	            $(PNR) scripts/own/partition_ports.tcl > $(OWN_PORTS_DIR)/$${mode}_$$corner.log 2>&1 \
	            || { grep -h '^PORTS FAIL' $(OWN_PORTS_DIR)/$${mode}_$$corner.log; exit 1; }; \
	    done; \
	done
	awk -f tests/cases/ports_views_shifted.awk $(OWN_PORTS_DIR)/views_SS.txt > $(OWN_PORTS_DIR)/case_views_SS.txt
	if scripts/own/compare_ports.py $(OWN_PORTS_DIR)/case.txt $(OWN_PORTS_DIR)/flat_SS.txt $(OWN_PORTS_DIR)/case_views_SS.txt \
	        $(OWN_PORTS_DIR)/flat_FF.txt $(OWN_PORTS_DIR)/views_FF.txt > $(OWN_PORTS_DIR)/case.log; then \
	    echo "own-partition-ports: the check passed views 5 ps off on the tone inputs" >&2; exit 1; \
	fi
	scripts/own/compare_ports.py $(OWN_PORTS_DIR)/ports.txt $(OWN_PORTS_DIR)/flat_SS.txt $(OWN_PORTS_DIR)/views_SS.txt \
	    $(OWN_PORTS_DIR)/flat_FF.txt $(OWN_PORTS_DIR)/views_FF.txt

# Static IR with one gain and one history macro enabled at 3 mW in every
# partition, the partition alone, the top, and the top with every partition
# flat in it. It reads the routed DEFs and the power tables of each level's
# last sign-off run. Its case puts 12 mW on every macro, which must fail the
# partition's share and the top's. Even 3 mW on every macro stays within
# both on this grid (run record Ruston-SLC IR with an enabled macro pair).
OWN_IR_DIR := $(OWN_DIR)/ir_pair
OWN_IR_ENV  = KIT_DIR=$(KIT_DIR) SIGNOFF_DIR=$(OWN_SIGNOFF_DIR) LAYOUT_ROOT=$(OWN_LAYOUT_ROOT) PARTITION_LEF=$(OWN_PARTITION_LEF)

own-ir-pair: $(KIT_STAMP) own-signoff-runs $(OWN_PARTITION_LEF) tests/cases/ir_pair_every_macro.env
	@mkdir -p $(OWN_IR_DIR)/case
	for level in slc_line ruston_slc; do \
	    env $(OWN_IR_ENV) IR_LEVEL=$$level $$(grep -v '^#' tests/cases/ir_pair_every_macro.env) REPORT_DIR=$(OWN_IR_DIR)/case \
	        $(PNR) scripts/own/ir_pair.tcl > $(OWN_IR_DIR)/case/$$level.log 2>&1 || true; \
	done
	grep -q '^IRPAIR FAIL slc_line:' $(OWN_IR_DIR)/case/slc_line.log \
	    && grep -q '^IRPAIR FAIL ruston_slc top:' $(OWN_IR_DIR)/case/ruston_slc.log \
	    || { echo "own-ir-pair: the check passed 12 mW on every macro" >&2; exit 1; }
	for level in slc_line ruston_slc; do \
	    $(OWN_IR_ENV) IR_LEVEL=$$level IR_ENABLED=pair IR_ENABLED_MW=$(OWN_ENABLED_MACRO_MW) REPORT_DIR=$(OWN_IR_DIR) \
	        $(PNR) scripts/own/ir_pair.tcl > $(OWN_IR_DIR)/$$level.log 2>&1 \
	        || { grep -h '^IRPAIR' $(OWN_IR_DIR)/$$level.log || tail -3 $(OWN_IR_DIR)/$$level.log; exit 1; }; \
	done
	grep -h '^IRPAIR' $(OWN_IR_DIR)/slc_line.log $(OWN_IR_DIR)/ruston_slc.log

# Spare clusters of each level: masters, places, ties, open outputs, the
# spare flops' clocks and scan links, and the partition's distance bound.
# Four cases made from the partition's DEF must fail first: a spare output
# hung on tone_valid, cluster c2 taken out, every spare XOR2 on SLVT in the
# recipe and the DEF, and spare_s1a_ff0 clocked behind u_apply.u_gate_p3.
OWN_SPARES_DIR := $(OWN_DIR)/spares

# $(call spare_census,DEF,EXTRA_LEFS,SITES,OUT[,RECIPE]) writes OUT.txt and OUT.log.
define spare_census
KIT_DIR=$(KIT_DIR) EXTRA_LEFS="$(2)" SPARE_DEF=$(1) SPARE_RECIPE=$(or $(5),flow/common/spare_cluster.txt) \
    SPARE_SITES=$(3) SPARE_REPORT=$(4).txt $(PNR) scripts/own/check_spares.tcl > $(4).log 2>&1
endef

# $(call spare_cases,PARTITION_DEF,DIR)
define spare_cases
@mkdir -p $(2)
sed -f tests/cases/spare_output_on_net.sed $(1) > $(2)/output_on_net.def
awk -f tests/cases/spare_cluster_removed.awk $(1) $(1) > $(2)/cluster_removed.def
$(call spare_census,$(2)/output_on_net.def,,flow/slc_line/spare_sites.txt,$(2)/output_on_net) || true
grep '^SPARES FAIL slc_line outputs .*spare_s3a_nand0 Y drives tone_valid' $(2)/output_on_net.log \
    || { echo "own-spares: the check passed spare_s3a_nand0 driving tone_valid" >&2; exit 1; }
$(call spare_census,$(2)/cluster_removed.def,,flow/slc_line/spare_sites.txt,$(2)/cluster_removed) || true
grep '^SPARES FAIL slc_line census .*cluster c2 has none of its' $(2)/cluster_removed.log \
    || { echo "own-spares: the check passed the partition without cluster c2" >&2; exit 1; }
sed -f tests/cases/spare_slvt_xor.sed flow/common/spare_cluster.txt > $(2)/slvt_xor_recipe.txt
sed -f tests/cases/spare_slvt_xor.sed $(1) > $(2)/slvt_xor.def
$(call spare_census,$(2)/slvt_xor.def,,flow/slc_line/spare_sites.txt,$(2)/slvt_xor,$(2)/slvt_xor_recipe.txt) || true
grep '^SPARES FAIL slc_line masters .*spare_[a-z0-9]*_xor0 is XOR2x1_ASAP7_75t_SL, on SLVT' $(2)/slvt_xor.log \
    || { echo "own-spares: the check passed every spare XOR2 on SLVT" >&2; exit 1; }
sed -f tests/cases/spare_gated_clock.sed $(1) > $(2)/gated_clock.def
$(call spare_census,$(2)/gated_clock.def,,flow/slc_line/spare_sites.txt,$(2)/gated_clock) || true
grep '^SPARES FAIL slc_line clocks .*spare_s1a_ff0 CLK is behind clock gate u_apply\.u_gate_p3\.' $(2)/gated_clock.log \
    || { echo "own-spares: the check passed spare_s1a_ff0 behind u_apply.u_gate_p3" >&2; exit 1; }
endef

own-spares: $(OWN_SLC_LINE_DEF) $(OWN_RUSTON_SLC_DEF) $(OWN_PARTITION_LEF) $(KIT_STAMP) \
            tests/cases/spare_output_on_net.sed tests/cases/spare_cluster_removed.awk \
            tests/cases/spare_slvt_xor.sed tests/cases/spare_gated_clock.sed
	$(call spare_cases,$(OWN_SLC_LINE_DEF),$(OWN_SPARES_DIR)/case)
	status=0; \
	$(call spare_census,$(OWN_SLC_LINE_DEF),,flow/slc_line/spare_sites.txt,$(OWN_SPARES_DIR)/slc_line) || status=1; \
	$(call spare_census,$(OWN_RUSTON_SLC_DEF),$(OWN_PARTITION_LEF),flow/ruston_slc/spare_sites.txt,$(OWN_SPARES_DIR)/ruston_slc) \
	    || status=1; \
	for level in slc_line ruston_slc; do \
	    grep -h '^SPARES' $(OWN_SPARES_DIR)/$$level.log \
	        || { echo "SPARES FAIL $$level: no verdict in $(OWN_SPARES_DIR)/$$level.log"; status=1; }; \
	done; \
	exit $$status

# Every component's master, place and orientation, and every layer below
# M1, of each level's final layout against a base layout. The base is the
# layout itself unless OWN_BASE_REFERENCE names a build folder of a release.
# The partition with one INVx1 moved a site east, and with one resized to
# INVx2, must fail on the component and on the layers. It remakes nothing.
OWN_BASE_DIR       := $(OWN_DIR)/base_layers
OWN_BASE_REFERENCE ?= $(BUILD)
OWN_BASE_PYTHON    ?= $(or $(PYTHON_EXE),python3)
OWN_BASE_COMPARE    = $(OWN_BASE_PYTHON) scripts/compare_base_layers.py --layer-map $(KIT_DIR)/KLayout/asap7.lyp

own-base-layers: $(KIT_STAMP) tests/cases/base_layer_faults.py
	@mkdir -p $(OWN_BASE_DIR)/case
	for fault in moved:moved resized:master; do \
	    case_name=$${fault%:*}; kind=$${fault#*:}; \
	    component=$$($(OWN_BASE_PYTHON) tests/cases/base_layer_faults.py $$case_name \
	        $(BUILD)/slc_line/final/slc_line.def $(BUILD)/slc_line/final/slc_line.gds \
	        $(OWN_BASE_DIR)/case/$$case_name.def $(OWN_BASE_DIR)/case/$$case_name.gds); \
	    if $(OWN_BASE_COMPARE) --reference-def $(BUILD)/slc_line/final/slc_line.def \
	            --reference-gds $(BUILD)/slc_line/final/slc_line.gds --def $(OWN_BASE_DIR)/case/$$case_name.def \
	            --gds $(OWN_BASE_DIR)/case/$$case_name.gds --report $(OWN_BASE_DIR)/case/$$case_name.txt > /dev/null; then \
	        echo "own-base-layers: the check passed a $$case_name cell" >&2; exit 1; \
	    fi; \
	    grep -qF "BASE slc_line FAIL $$kind $$component " $(OWN_BASE_DIR)/case/$$case_name.txt \
	        && grep -q '^BASE slc_line FAIL layer Active 11/0' $(OWN_BASE_DIR)/case/$$case_name.txt \
	        || { echo "own-base-layers: the report on the $$case_name cell $$component lacks its component or its layers" >&2; exit 1; }; \
	done
	status=0; \
	for level in slc_line ruston_slc; do \
	    $(OWN_BASE_COMPARE) --reference-def $(OWN_BASE_REFERENCE)/$$level/final/$$level.def \
	        --reference-gds $(OWN_BASE_REFERENCE)/$$level/final/$$level.gds --def $(BUILD)/$$level/final/$$level.def \
	        --gds $(BUILD)/$$level/final/$$level.gds --report $(OWN_BASE_DIR)/$$level.txt | grep -v ' same$$\| absent$$' \
	        || status=1; \
	done; \
	exit $$status

# The flow's final timing on its own extraction against the sign-off
# extraction of the same layout, at both levels. A record, not a check.
OWN_EXTRACTION_DIR := $(OWN_DIR)/extraction

.PHONY: extraction-compare
extraction-compare: $(KIT_STAMP)
	@mkdir -p $(OWN_EXTRACTION_DIR)
	for corner in SS FF; do \
	    KIT_DIR=$(KIT_DIR) CORNER=$$corner LEVEL=slc_line LAYOUT_DB=$(SLC_LINE_RESULT)/9_finish.odb \
	        SIGNOFF_SPEF=$(BUILD)/signoff/slc_line/parasitics/$$corner.spef SDC=$(SLC_LINE_SDC_FUNC) \
	        EXTRA_LIBS=$(KIT_DIR)/lib/NLDM/fakeram_256x64.lib COMPARE_OUT=$(OWN_EXTRACTION_DIR)/slc_line_$$corner.txt \
	        $(PNR) scripts/own/extraction_compare.tcl > $(OWN_EXTRACTION_DIR)/slc_line_$$corner.log 2>&1 \
	        || { grep -h '^COMPARE FAIL' $(OWN_EXTRACTION_DIR)/slc_line_$$corner.log; exit 1; }; \
	    KIT_DIR=$(KIT_DIR) CORNER=$$corner LEVEL=ruston_slc LAYOUT_DB=$(RUSTON_SLC_LAYOUT_DIR)/10_finish.odb \
	        EXTRACT_SCRIPT=flow/ruston_slc/extract.tcl PARTITION_VIEWS=$(RUSTON_SLC_PARTITION_VIEWS) THREADS=$(THREADS) \
	        SIGNOFF_SPEF=$(BUILD)/signoff/ruston_slc/parasitics/$$corner.spef SDC=$(RUSTON_SLC_SDC_FUNC) \
	        EXTRA_LIBS=$(RUSTON_SLC_PARTITION_VIEWS)/slc_line_$$(echo $$corner | tr A-Z a-z).lib \
	        COMPARE_OUT=$(OWN_EXTRACTION_DIR)/ruston_slc_$$corner.txt \
	        $(PNR) scripts/own/extraction_compare.tcl > $(OWN_EXTRACTION_DIR)/ruston_slc_$$corner.log 2>&1 \
	        || { grep -h '^COMPARE FAIL' $(OWN_EXTRACTION_DIR)/ruston_slc_$$corner.log; exit 1; }; \
	done
	cat $(OWN_EXTRACTION_DIR)/*_SS.txt $(OWN_EXTRACTION_DIR)/*_FF.txt > $(OWN_EXTRACTION_DIR)/compare.txt
	cat $(OWN_EXTRACTION_DIR)/compare.txt

# Static IR drop of both levels with the power taken at SS, set against the
# whole sign-off runs at TT of the same layouts. Each grade's partition runs
# first, and each copy of it at the top draws that run's power. The runs keep
# folders of their own, so the sign-off runs stay as they are. A record, not a
# check: it fails on a failed run or a figure that can't be read.
# IR_SS_GRADES="1000 1100" runs both grades, about twice as long.
IR_SS_DIR    := $(BUILD)/ir_ss
IR_SS_GRADES ?= 1100
IR_SS_JOBS   := 4

define ir_ss_grade
scripts/ir_ss.py config signoff/slc_line$(1).toml $(IR_SS_DIR)/config/slc_line$(1)_ss.toml
signoff run $(IR_SS_DIR)/config/slc_line$(1)_ss.toml --only power,ir -j $(IR_SS_JOBS) \
	    --out $(IR_SS_DIR)/slc_line$(1) > $(IR_SS_DIR)/slc_line$(1).log 2>&1 || { tail -5 $(IR_SS_DIR)/slc_line$(1).log; exit 1; }
scripts/ir_ss.py config signoff/ruston_slc$(1).toml $(IR_SS_DIR)/config/ruston_slc$(1)_ss.toml \
	    $(IR_SS_DIR)/slc_line$(1)/report.json
signoff run $(IR_SS_DIR)/config/ruston_slc$(1)_ss.toml --only power,ir -j $(IR_SS_JOBS) \
	    --out $(IR_SS_DIR)/ruston_slc$(1) > $(IR_SS_DIR)/ruston_slc$(1).log 2>&1 || { tail -5 $(IR_SS_DIR)/ruston_slc$(1).log; exit 1; }

endef

.PHONY: ir-ss
ir-ss:
	$(if $(filter-out $(GRADES),$(IR_SS_GRADES)),$(error IR_SS_GRADES=$(IR_SS_GRADES) is not among $(GRADES)))
	rm -rf $(IR_SS_DIR)/config $(IR_SS_DIR)/summary.txt
	@mkdir -p $(IR_SS_DIR)
	$(foreach grade,$(IR_SS_GRADES),$(call ir_ss_grade,$(call grade_suffix,$(grade))))
	scripts/ir_ss.py summary $(IR_SS_DIR) $(BUILD)/signoff $(IR_SS_GRADES) > $(IR_SS_DIR)/summary.txt \
	    || { rm -f $(IR_SS_DIR)/summary.txt; exit 1; }
	cat $(IR_SS_DIR)/summary.txt

# Worst paths by group on each placed level, at the layout's constraints,
# and the endpoints that fail. A record, not a check.
TRIAL_DIR := $(BUILD)/trial
TRIAL_ENV  = KIT_DIR=$(KIT_DIR) PARTITION_LIB=$(RUSTON_SLC_PARTITION_VIEWS)/slc_line_ss.lib

.PHONY: trial trial-slc_line trial-ruston_slc
trial: trial-slc_line trial-ruston_slc

trial-slc_line: $(SLC_LINE_RESULT)/5_place.odb $(KIT_STAMP)
	@mkdir -p $(TRIAL_DIR)
	$(TRIAL_ENV) LEVEL=slc_line TRIAL_DB=$< SDC=$(SLC_LINE_SDC_FUNC) TRIAL_OUT=$(TRIAL_DIR)/slc_line.txt \
	    $(PNR) scripts/own/trial_paths.tcl > $(TRIAL_DIR)/slc_line.log 2>&1 \
	    || { grep -h '^TRIAL FAIL' $(TRIAL_DIR)/slc_line.log || tail -5 $(TRIAL_DIR)/slc_line.log; exit 1; }
	cat $(TRIAL_DIR)/slc_line.txt

trial-ruston_slc: $(RUSTON_SLC_LAYOUT_DIR)/6_place.odb $(KIT_STAMP)
	@mkdir -p $(TRIAL_DIR)
	$(TRIAL_ENV) LEVEL=ruston_slc TRIAL_DB=$< SDC=$(RUSTON_SLC_SDC_FUNC) TRIAL_OUT=$(TRIAL_DIR)/ruston_slc.txt \
	    $(PNR) scripts/own/trial_paths.tcl > $(TRIAL_DIR)/ruston_slc.log 2>&1 \
	    || { grep -h '^TRIAL FAIL' $(TRIAL_DIR)/ruston_slc.log || tail -5 $(TRIAL_DIR)/ruston_slc.log; exit 1; }
	cat $(TRIAL_DIR)/ruston_slc.txt

# -----------------------------------------------------------------------------
# Everything
# -----------------------------------------------------------------------------
.PHONY: synth equiv all
synth: synth-slc_line synth-ruston_slc
equiv: equiv-slc_line equiv-ruston_slc

all: kit synth equiv check-no-256x128 $(LAYOUT_GOALS)

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
# The steps run in this order and the first failure stops the run. Each step's
# time is written to build/ci/times.txt.
CI_DIR   := $(BUILD)/ci
CI_JOBS  := 6
CI_STEPS := ci-kit ci-grades ci-tests-start ci-bench ci-mutants ci-tests-wait ci-place ci-spares ci-equiv ci-early ci-macros

.PHONY: ci ci-tests $(CI_STEPS)
ci:
	@mkdir -p $(CI_DIR)
	@: > $(CI_DIR)/times.txt
	@for step in $(CI_STEPS); do \
	    start=$$(date +%s); \
	    $(MAKE) --no-print-directory $$step || { echo "ci: $$step failed" >&2; exit 1; }; \
	    printf '%-12s %5d s\n' $$step $$(( $$(date +%s) - start )) >> $(CI_DIR)/times.txt; \
	done
	@cat $(CI_DIR)/times.txt

ci-kit: kit

# Both grades share the RTL and the testbench, so the bench, coverage and
# mutants run once, in the 1.0 GHz configurations. The 1.1 GHz ones run
# their lock and design checks, beside the check of the generated files.
ci-grades: check-grade-files
	signoff run signoff/slc_line_1100.toml --only lock,design -j $(CI_JOBS) --out $(CI_DIR)/design_slc_line_1100
	signoff run signoff/ruston_slc_1100.toml --only lock,design -j $(CI_JOBS) --out $(CI_DIR)/design_ruston_slc_1100

# Each level's bench run spends about six minutes compiling the testbench,
# mostly on one core, so the two run side by side and CI waits for both.
ci-bench:
	@mkdir -p $(CI_DIR)
	status=0; \
	for config in slc_line ruston_slc; do \
	    signoff run signoff/$$config.toml --only lock,design,bench,coverage -j $(CI_JOBS) --out $(CI_DIR)/bench_$$config \
	        > $(CI_DIR)/bench_$$config.log 2>&1 & \
	    eval pid_$$config=$$!; \
	done; \
	wait $$pid_slc_line || status=1; \
	wait $$pid_ruston_slc || status=1; \
	cat $(CI_DIR)/bench_slc_line.log $(CI_DIR)/bench_ruston_slc.log; \
	exit $$status

# Both levels draw their own mutants. The partition's draw covers only its own
# modules, and its sign-off judges that draw, not the top's. The two draws run
# side by side.
ci-mutants:
	@mkdir -p $(CI_DIR)
	status=0; \
	for config in slc_line ruston_slc; do \
	    signoff run signoff/$$config.toml --only mutants -j $(CI_JOBS) --out $(CI_DIR)/mutants_$$config \
	        > $(CI_DIR)/mutants_$$config.log 2>&1 & \
	    eval pid_$$config=$$!; \
	done; \
	wait $$pid_slc_line || status=1; \
	wait $$pid_ruston_slc || status=1; \
	cat $(CI_DIR)/mutants_slc_line.log $(CI_DIR)/mutants_ruston_slc.log; \
	exit $$status

# The unit, smoke, top, latency and pilot tests spend most of their time
# compiling testbenches on one core each, so they run in the background
# beside the bench and mutant runs. CI waits for their exit code and fails
# on a nonzero or lost run.
ci-tests-start:
	@mkdir -p $(CI_DIR)
	rm -f $(CI_DIR)/tests.rc
	( $(MAKE) --no-print-directory ci-tests > $(CI_DIR)/tests.log 2>&1 \
	    && echo 0 > $(CI_DIR)/tests.rc || echo $$? > $(CI_DIR)/tests.rc ) < /dev/null > /dev/null 2>&1 & \
	echo $$! > $(CI_DIR)/tests.pid

ci-tests-wait:
	while [ ! -s $(CI_DIR)/tests.rc ] && kill -0 $$(cat $(CI_DIR)/tests.pid) 2> /dev/null; do sleep 5; done
	sleep 1
	cat $(CI_DIR)/tests.log
	rc=$$(cat $(CI_DIR)/tests.rc 2> /dev/null || echo "none, the run was lost"); \
	[ "$$rc" = 0 ] || { echo "ci: the tests exited $$rc" >&2; exit 1; }

ci-tests:
	tests/unit/run_unit.sh
	tests/line/run_smoke.sh
	tests/line/run_broken.sh
	tests/top/run.sh
	tests/latency/run_latency.sh
	tests/top/run_pilot_case.sh

ci-place: slc_line-place slc_line-check trial-slc_line

# The spare census and its cases on the placed partition, in seconds
ci-spares: $(SLC_LINE_RESULT)/5_place.def $(KIT_STAMP)
	$(call spare_cases,$<,$(CI_DIR)/spares/case)
	$(call spare_census,$<,,flow/slc_line/spare_sites.txt,$(CI_DIR)/spares/slc_line) \
	    || { grep -h '^SPARES' $(CI_DIR)/spares/slc_line.log || tail -5 $(CI_DIR)/spares/slc_line.log; exit 1; }
	grep -h '^SPARES' $(CI_DIR)/spares/slc_line.log

ci-equiv: equiv-slc_line-placed

# The top is not placed in CI, so its early run takes the synthesized netlist
# and the partition views written from the placed partition. Both grades'
# constraints are judged on the same layout.
ci-early: $(SLC_LINE_RESULT)/5_place.def $(RUSTON_SLC_NETLIST) \
          $(addprefix $(RUSTON_SLC_VIEW_DIR)/,slc_line.lef slc_line_ss.lib slc_line_tt.lib slc_line_ff.lib)
	for suffix in $(foreach grade,$(GRADES),$(or $(call grade_suffix,$(grade)),_)); do \
	    suffix=$${suffix#_}; suffix=$${suffix:+_$$suffix}; \
	    signoff run signoff/slc_line$$suffix.toml --early $(SLC_LINE_RESULT)/5_place.def -j $(CI_JOBS) \
	        --out $(CI_DIR)/early_slc_line$$suffix; \
	    signoff run signoff/ruston_slc$$suffix.toml --early $(RUSTON_SLC_NETLIST) -j $(CI_JOBS) \
	        -D partition_views=$(RUSTON_SLC_VIEW_DIR) --out $(CI_DIR)/early_ruston_slc$$suffix; \
	done

ci-macros:
	$(MAKE) --no-print-directory check-no-256x128 LAYOUT_DEFS=$(SLC_LINE_RESULT)/5_place.def
