# =============================================================================
# handoff.mk: views of the routed top for chip integration
# =============================================================================

HANDOFF_DIR  := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
# The views are written from the final databases of both levels as they stand.
# These are read, not made: run the layout first (make all), since a layout
# stage reruns whenever its scripts are newer than its database.
# The parasitics are the sign-off runs' own extraction, so the views follow
# each level's whole sign-off run.
HANDOFF_TOP_DB          ?= $(BUILD)/ruston_slc/final/ruston_slc.odb
HANDOFF_TOP_GDS         ?= $(BUILD)/ruston_slc/final/ruston_slc.gds
HANDOFF_TOP_SPEF        ?= $(BUILD)/signoff/ruston_slc/parasitics/SS.spef
HANDOFF_PARTITION_DB    ?= $(BUILD)/slc_line/final/slc_line.odb
HANDOFF_PARTITION_SPEF  ?= $(BUILD)/signoff/slc_line/parasitics/SS.spef
HANDOFF_PARTITION_VIEWS ?= $(BUILD)/slc_line/views

HANDOFF_LAYOUTS := $(HANDOFF_TOP_DB) $(HANDOFF_TOP_GDS) $(HANDOFF_PARTITION_DB) \
                   $(HANDOFF_TOP_SPEF) $(HANDOFF_PARTITION_SPEF) \
                   $(foreach corner,ss tt ff,$(HANDOFF_PARTITION_VIEWS)/slc_line_$(corner).lib)
HANDOFF_SCRIPTS := $(wildcard flow/handoff/*.tcl) flow/handoff.mk
HANDOFF_SDCS    := $(RUSTON_SLC_SDC_FUNC) $(RUSTON_SLC_SDC_SHIFT)
HANDOFF_CORNERS := ss tt ff
handoff_upper    = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))

$(HANDOFF_WORK)/inputs.sha: FORCE
	@for file in $(HANDOFF_LAYOUTS); do \
	    test -s $$file || { echo "handoff: no $$file; build the layout and run both sign-offs first (make signoff)" >&2; exit 1; }; \
	done
	$(call write_stamp,$(HANDOFF_LAYOUTS) $(HANDOFF_SCRIPTS) $(HANDOFF_SDCS) $(KIT_DIR)/kit.sha,handoff)

HANDOFF_ENV = THREADS=$(THREADS) KIT_DIR=$(KIT_DIR) OUT_DIR=$(HANDOFF_DIR) WORK_DIR=$(HANDOFF_WORK) \
              PARTITION_VIEWS=$(HANDOFF_PARTITION_VIEWS) TOP_DB=$(HANDOFF_TOP_DB) \
              TOP_SPEF=$(HANDOFF_DIR)/ruston_slc.spef TOP_NETLIST=$(HANDOFF_WORK)/ruston_slc_top.v \
              TOP_SIGNOFF_SPEF=$(HANDOFF_TOP_SPEF) PARTITION_SIGNOFF_SPEF=$(HANDOFF_PARTITION_SPEF)

# $(call handoff_run,SCRIPT,LOG,SETTINGS)
define handoff_run
@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
$(HANDOFF_ENV) $(3) $(PNR) $(1) > $(HANDOFF_WORK)/$(2).log 2>&1 \
    || { grep -h "HANDOFF FAIL\|ERROR" $(HANDOFF_WORK)/$(2).log; exit 1; }
endef

# -----------------------------------------------------------------------------
# Partition netlists and parasitics
# -----------------------------------------------------------------------------
$(HANDOFF_WORK)/partition.done: $(HANDOFF_WORK)/inputs.sha
	$(call handoff_run,flow/handoff/partition.tcl,partition,PARTITION_DB=$(HANDOFF_PARTITION_DB))
	touch $@

# -----------------------------------------------------------------------------
# Top views, one corner a session
# -----------------------------------------------------------------------------
# The slow session writes the SPEF, the netlists and the abstract as well,
# and the other corners read its SPEF.
$(HANDOFF_WORK)/top_ss.done: $(HANDOFF_WORK)/inputs.sha
$(HANDOFF_WORK)/top_tt.done $(HANDOFF_WORK)/top_ff.done: $(HANDOFF_WORK)/top_ss.done

$(HANDOFF_WORK)/top_%.done:
	$(call handoff_run,flow/handoff/top.tcl,top_$*,CORNER=$(call handoff_upper,$*) \
	    FUNC_SDC=$(RUSTON_SLC_SDC_FUNC) SHIFT_SDC=$(RUSTON_SLC_SDC_SHIFT))
	touch $@

# The top's netlist holds the partition's module too, so that it stands alone.
$(HANDOFF_DIR)/ruston_slc.v: $(HANDOFF_WORK)/top_ss.done $(HANDOFF_WORK)/partition.done
	cat $(HANDOFF_DIR)/slc_line.v $(HANDOFF_WORK)/ruston_slc_top.v > $@

$(HANDOFF_DIR)/ruston_slc.pg.v: $(HANDOFF_WORK)/top_ss.done $(HANDOFF_WORK)/partition.done
	cat $(HANDOFF_DIR)/slc_line.pg.v $(HANDOFF_WORK)/ruston_slc_top.pg.v > $@

# The fakeram macros have no layout in the kit, so the merged GDS holds them
# as references to empty cells.
$(HANDOFF_DIR)/ruston_slc.gds: $(HANDOFF_WORK)/inputs.sha
	@mkdir -p $(@D)
	cp $(HANDOFF_TOP_GDS) $@

# -----------------------------------------------------------------------------
# Abstract check
# -----------------------------------------------------------------------------
# The check must fail on a copy with a missing pin, a pin off its edge and an
# open layer before its verdict on the abstract counts.
$(HANDOFF_WORK)/lef.checked: $(HANDOFF_WORK)/top_ss.done flow/handoff/check_lef.tcl tests/cases/ruston_slc_lef_faults.sed
	sed -f tests/cases/ruston_slc_lef_faults.sed $(HANDOFF_DIR)/ruston_slc.lef > $(HANDOFF_WORK)/lef_faults.lef
	if flow/handoff/check_lef.tcl $(HANDOFF_WORK)/lef_faults.lef $(HANDOFF_WORK)/ruston_slc_top.v > $(HANDOFF_WORK)/lef_faults.log; then \
	    echo "handoff: the abstract check passed a LEF with planted faults" >&2; exit 1; \
	fi
	grep -q "no pin eq_valid" $(HANDOFF_WORK)/lef_faults.log
	flow/handoff/check_lef.tcl $(HANDOFF_DIR)/ruston_slc.lef $(HANDOFF_WORK)/ruston_slc_top.v
	touch $@

# -----------------------------------------------------------------------------
# Port timing
# -----------------------------------------------------------------------------
# The model is timed in a wrapper under the resolved functional constraints.
# The routed top is timed under the original shift constraints and under both
# resolved files, beside the functional figures that its own session wrote.
$(HANDOFF_WORK)/model_ports_%.txt: $(HANDOFF_WORK)/top_%.done flow/handoff/ports.tcl
	$(call handoff_run,flow/handoff/ports.tcl,model_ports_$*,CORNER=$(call handoff_upper,$*) PORTS_DESIGN=model \
	    MODEL_LIB=$(HANDOFF_DIR)/ruston_slc_$*.lib PORTS_SDC=$(HANDOFF_DIR)/ruston_slc.func.$*.sdc PORTS_OUT=$@)

$(HANDOFF_WORK)/top_ports_shift_%.txt: $(HANDOFF_WORK)/top_%.done flow/handoff/ports.tcl
	$(call handoff_run,flow/handoff/ports.tcl,top_ports_shift_$*,CORNER=$(call handoff_upper,$*) PORTS_DESIGN=top \
	    PORTS_SDC=$(RUSTON_SLC_SDC_SHIFT) PORTS_OUT=$@)

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/sdc_ports_func.$(corner).txt): $(HANDOFF_WORK)/sdc_ports_func.%.txt: \
    $(HANDOFF_WORK)/top_%.done
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/sdc_ports_shift.$(corner).txt): $(HANDOFF_WORK)/sdc_ports_shift.%.txt: \
    $(HANDOFF_WORK)/top_%.done

$(HANDOFF_WORK)/sdc_ports_%.txt: flow/handoff/ports.tcl
	$(call handoff_run,flow/handoff/ports.tcl,sdc_ports_$*,CORNER=$(call handoff_upper,$(lastword $(subst ., ,$*))) \
	    PORTS_DESIGN=top PORTS_SDC=$(HANDOFF_DIR)/ruston_slc.$*.sdc PORTS_OUT=$@)

# The port tables stay for the run record.
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/model_ports_$(corner).txt \
                                                $(HANDOFF_WORK)/top_ports_shift_$(corner).txt)

# -----------------------------------------------------------------------------
# Model and constraint checks
# -----------------------------------------------------------------------------
# The comparison must fail on a model with one arc changed before its verdict
# on the written models counts.
$(HANDOFF_WORK)/compare_%.txt: $(HANDOFF_WORK)/model_ports_%.txt flow/handoff/compare_model.tcl
	flow/handoff/compare_model.tcl $(call handoff_upper,$*) $(HANDOFF_WORK)/top_ports_$*.txt $< $@.new
	mv $@.new $@

$(HANDOFF_WORK)/case.checked: $(HANDOFF_WORK)/top_ss.done flow/handoff/ports.tcl flow/handoff/compare_model.tcl \
                              tests/cases/model_arc_shift.sed
	sed -f tests/cases/model_arc_shift.sed $(HANDOFF_DIR)/ruston_slc_ss.lib > $(HANDOFF_WORK)/model_arc_shift_ss.lib
	! cmp -s $(HANDOFF_DIR)/ruston_slc_ss.lib $(HANDOFF_WORK)/model_arc_shift_ss.lib
	$(call handoff_run,flow/handoff/ports.tcl,case_ports,CORNER=SS PORTS_DESIGN=model \
	    MODEL_LIB=$(HANDOFF_WORK)/model_arc_shift_ss.lib PORTS_SDC=$(HANDOFF_DIR)/ruston_slc.func.ss.sdc \
	    PORTS_OUT=$(HANDOFF_WORK)/case_ports_ss.txt)
	if flow/handoff/compare_model.tcl SS $(HANDOFF_WORK)/top_ports_ss.txt $(HANDOFF_WORK)/case_ports_ss.txt \
	       $(HANDOFF_WORK)/compare_case.txt > $(HANDOFF_WORK)/compare_case.log; then \
	    echo "handoff: the comparison passed a model with one arc changed" >&2; exit 1; \
	fi
	grep -q "DIFFERS eq_data\[95\],setup" $(HANDOFF_WORK)/compare_case.log
	touch $@

# The functional figures under the budgets come from the corner's own view
# session, the shift figures from a session of their own.
$(HANDOFF_WORK)/sdc_%.checked: $(HANDOFF_WORK)/sdc_ports_func.%.txt $(HANDOFF_WORK)/sdc_ports_shift.%.txt \
                               $(HANDOFF_WORK)/top_ports_shift_%.txt flow/handoff/check_sdc.tcl
	flow/handoff/check_sdc.tcl $(HANDOFF_DIR)/ruston_slc.func.$*.sdc $(HANDOFF_WORK)/top_ports_driven_$*.txt \
	    $(HANDOFF_WORK)/sdc_ports_func.$*.txt
	flow/handoff/check_sdc.tcl $(HANDOFF_DIR)/ruston_slc.shift.$*.sdc $(HANDOFF_WORK)/top_ports_shift_$*.txt \
	    $(HANDOFF_WORK)/sdc_ports_shift.$*.txt
	touch $@

# -----------------------------------------------------------------------------
# File list
# -----------------------------------------------------------------------------
HANDOFF_FILES := ruston_slc.gds ruston_slc.v ruston_slc.pg.v slc_line.v slc_line.pg.v ruston_slc.lef \
                 $(foreach corner,$(HANDOFF_CORNERS),ruston_slc_$(corner).lib) ruston_slc.spef slc_line.spef \
                 $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),ruston_slc.$(mode).$(corner).sdc))

$(HANDOFF_DIR)/README.txt: $(addprefix $(HANDOFF_DIR)/,ruston_slc.gds ruston_slc.v ruston_slc.pg.v) \
                           $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/top_$(corner).done) \
                           $(HANDOFF_WORK)/partition.done
	{ echo "Ruston-SLC hand-off views, written by make handoff from the routed databases below."; \
	  echo "The Ruston-SLC integration notes, section Hand-off views, describe each file."; \
	  echo; \
	  sha256sum $(HANDOFF_TOP_DB) $(HANDOFF_PARTITION_DB); \
	  echo; \
	  cd $(HANDOFF_DIR) && for file in $(HANDOFF_FILES); do \
	      test -s $$file || { echo "handoff: no $$file" >&2; exit 1; }; \
	      printf '%-26s %12d  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1); \
	  done; } > $@.new
	mv $@.new $@

.PHONY: handoff
handoff: $(HANDOFF_DIR)/README.txt $(HANDOFF_WORK)/lef.checked $(HANDOFF_WORK)/case.checked \
         $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/compare_$(corner).txt $(HANDOFF_WORK)/sdc_$(corner).checked)
	cat $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/compare_$(corner).txt)
	cat $(HANDOFF_DIR)/README.txt
