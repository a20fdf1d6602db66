# =============================================================================
# flow.mk: command lines of the team's four tools
# =============================================================================
# Included by the root Makefile. Layout fragments in flow/ call the router and
# the other tools only through the variables below.

# -----------------------------------------------------------------------------
# Tools
# -----------------------------------------------------------------------------
SYNTH_TOOL := gatesyn
PNR_TOOL   := laypnr
SIM_TOOL   := poppy
EQUIV_TOOL := eqcheck

# $(PNR) SCRIPT runs a layout script in a fresh session and exits.
PNR := $(PNR_TOOL) -no_init -no_splash -exit -threads $(THREADS)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
SYNTH_SCRIPT := tools/synth.tcl

# $(call synthesize,TOP,OUT_DIR,SDC,RTL,BLACK_BOX,EXTRA_LIBS,RESETS)
define synthesize
rm -rf $(2)/stages
SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SDC=$(3) SYNTH_RTL="$(4)" \
SYNTH_BLACKBOX="$(5)" SYNTH_EXTRA_LIBS="$(6)" SYNTH_RESETS="$(7)" \
KIT_DIR=$(KIT_DIR) SYNTH_THREADS=$(THREADS) \
$(SYNTH_TOOL) $(SYNTH_SCRIPT) > $(2)/$(1).log 2>&1 \
    || { tail -20 $(2)/$(1).log >&2; exit 1; }
grep -h 'FLOW-040' $(2)/$(1).log
endef

# Partition
SLC_LINE_SYNTH_INPUTS := $(SLC_LINE_RTL) $(SLC_LINE_SDC_FUNC) $(SYNTH_SCRIPT) tools/flow.mk

$(SLC_LINE_SYNTH_DIR)/inputs.sha: FORCE
	$(call write_stamp,$(SLC_LINE_SYNTH_INPUTS),$(THREADS))

$(SLC_LINE_NETLIST): $(SLC_LINE_SYNTH_DIR)/inputs.sha $(KIT_STAMP)
	$(call synthesize,slc_line,$(SLC_LINE_SYNTH_DIR),$(SLC_LINE_SDC_FUNC),$(SLC_LINE_RTL),,,rst_n)

# Top, with every partition as a black box. Give RUSTON_SLC_PARTITION_LIB a
# slow-corner view of slc_line to time the top against its real arcs.
RUSTON_SLC_PARTITION_LIB ?=
RUSTON_SLC_SYNTH_INPUTS  := $(RUSTON_SLC_RTL) $(RUSTON_SLC_SDC_FUNC) $(SYNTH_SCRIPT) tools/flow.mk \
                            $(RUSTON_SLC_PARTITION_LIB)

$(RUSTON_SLC_SYNTH_DIR)/inputs.sha: FORCE
	$(call write_stamp,$(RUSTON_SLC_SYNTH_INPUTS),$(THREADS))

$(RUSTON_SLC_NETLIST): $(RUSTON_SLC_SYNTH_DIR)/inputs.sha $(KIT_STAMP)
	$(call synthesize,ruston_slc,$(RUSTON_SLC_SYNTH_DIR),$(RUSTON_SLC_SDC_FUNC),$(RUSTON_SLC_RTL),slc_line,$(RUSTON_SLC_PARTITION_LIB),rst_core_n rst_cfg_n)

.PHONY: synth-slc_line synth-ruston_slc
synth-slc_line: $(SLC_LINE_NETLIST)
synth-ruston_slc: $(RUSTON_SLC_NETLIST)
