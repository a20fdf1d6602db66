# =============================================================================
# Makefile: Ruston-SLC build from RTL to sign-off
# =============================================================================
# Run from the repository root, since every path is relative to it.

SHELL         := /bin/bash
.SHELLFLAGS   := -eu -o pipefail -c
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

BUILD   := build
THREADS := 4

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

SLC_LINE_SDC_FUNC    := constraints/slc_line.func.sdc
SLC_LINE_SDC_SHIFT   := constraints/slc_line.shift.sdc
RUSTON_SLC_SDC_FUNC  := constraints/ruston_slc.func.sdc
RUSTON_SLC_SDC_SHIFT := constraints/ruston_slc.shift.sdc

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
PROJECT_CHECKS := check-no-256x128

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
-include $(sort $(wildcard flow/*.mk))

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
# The check must fail on the case that still names the withdrawn macro before
# its verdict on the built design counts.
.PHONY: check-no-256x128
check-no-256x128: $(SLC_LINE_NETLIST) $(RUSTON_SLC_NETLIST) $(LAYOUT_DEFS)
	if scripts/check_no_256x128.sh tests/cases/netlist_with_256x128.v; then \
	    echo "check-no-256x128: the check passed a netlist that uses fakeram_256x128" >&2; exit 1; \
	fi
	scripts/check_no_256x128.sh $^

.PHONY: bench
bench:
	signoff run signoff/ruston_slc.toml --only design,bench

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
.PHONY: validate early-slc_line early-ruston_slc early
validate:
	signoff validate signoff/slc_line.toml
	signoff validate signoff/ruston_slc.toml

SLC_LINE_EARLY_INPUT   ?= $(SLC_LINE_NETLIST)
RUSTON_SLC_EARLY_INPUT ?= $(RUSTON_SLC_NETLIST)

early-slc_line: $(SLC_LINE_EARLY_INPUT)
	signoff run signoff/slc_line.toml --early $<

early-ruston_slc: $(RUSTON_SLC_EARLY_INPUT)
	signoff run signoff/ruston_slc.toml --early $<

early: early-slc_line early-ruston_slc

# The partition is judged whole before the top, whose check reads its verdict.
# Every step runs, and the target fails at the end if any of them failed.
.PHONY: signoff
signoff: all
	status=0; \
	signoff run signoff/slc_line.toml || status=1; \
	signoff run signoff/ruston_slc.toml || status=1; \
	$(MAKE) $(PROJECT_CHECKS) || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Everything
# -----------------------------------------------------------------------------
.PHONY: synth equiv all
synth: synth-slc_line synth-ruston_slc
equiv: equiv-slc_line equiv-ruston_slc

all: kit synth equiv check-no-256x128 $(LAYOUT_GOALS)
