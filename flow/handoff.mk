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

# The scan shift is simulated on netlists written from the DEFs that the
# final stages write beside their databases.
HANDOFF_TOP_DEF       := $(HANDOFF_TOP_DB:.odb=.def)
HANDOFF_PARTITION_DEF := $(HANDOFF_PARTITION_DB:.odb=.def)

HANDOFF_LAYOUTS := $(HANDOFF_TOP_DB) $(HANDOFF_TOP_DEF) $(HANDOFF_TOP_GDS) \
                   $(HANDOFF_PARTITION_DB) $(HANDOFF_PARTITION_DEF) \
                   $(HANDOFF_TOP_SPEF) $(HANDOFF_PARTITION_SPEF) $(HANDOFF_PARTITION_VIEWS)/slc_line.lef \
                   $(foreach corner,ss tt ff,$(HANDOFF_PARTITION_VIEWS)/slc_line_$(corner).lib)
HANDOFF_SCRIPTS := $(wildcard flow/handoff/*.tcl) flow/handoff.mk
HANDOFF_CORNERS := ss tt ff
handoff_upper    = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))

# Constraints of every grade
# The die has one layout, one model and one set of netlists and parasitics,
# and a set of constraints for each grade. Each file is resolved at each
# corner under its own name with the corner added, and a stem names one such
# file (ruston_slc_1100.func.ss for the 1.1 GHz grade's func mode at SS).
HANDOFF_GRADES := $(foreach grade,$(GRADES),ruston_slc$(call grade_suffix,$(grade)))
HANDOFF_SDCS   := $(foreach grade,$(HANDOFF_GRADES),constraints/$(grade).func.sdc constraints/$(grade).shift.sdc)
HANDOFF_STEMS  := $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,func shift,\
                      $(foreach corner,$(HANDOFF_CORNERS),$(grade).$(mode).$(corner))))
HANDOFF_FUNC_STEMS := $(filter %.func.ss %.func.tt %.func.ff,$(HANDOFF_STEMS))
$(if $(filter $(RUSTON_SLC_SDC_FUNC),$(HANDOFF_SDCS)),,\
    $(error handoff: the layout's constraints $(RUSTON_SLC_SDC_FUNC) are no grade's))
handoff_corner = $(lastword $(subst ., ,$(1)))
handoff_source = $(filter %/$(basename $(1)).sdc,$(HANDOFF_SDCS))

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
# Spare lists and scan DEFs
# -----------------------------------------------------------------------------
# The top's scan DEF holds each partition chain as one element, with the
# length that the partition's scan DEF gives it.
$(HANDOFF_WORK)/lists_slc_line.done: $(HANDOFF_WORK)/inputs.sha
	$(call handoff_run,flow/handoff/lists.tcl,lists_slc_line,LEVEL_DB=$(HANDOFF_PARTITION_DB) PARTITION_SCAN_DEF=)
	touch $@

$(HANDOFF_WORK)/lists_ruston_slc.done: $(HANDOFF_WORK)/lists_slc_line.done
	$(call handoff_run,flow/handoff/lists.tcl,lists_ruston_slc,LEVEL_DB=$(HANDOFF_TOP_DB) \
	    PARTITION_SCAN_DEF=$(HANDOFF_DIR)/slc_line.scan.def)
	touch $@

# -----------------------------------------------------------------------------
# Top views, one corner a session
# -----------------------------------------------------------------------------
# The slow session writes the SPEF, the netlists and the abstract as well,
# and the other corners read its SPEF.
$(HANDOFF_WORK)/top_ss.done: $(HANDOFF_WORK)/inputs.sha
$(HANDOFF_WORK)/top_tt.done $(HANDOFF_WORK)/top_ff.done: $(HANDOFF_WORK)/top_ss.done

# Each session writes every grade's constraints of its corner. The model is
# written under the constraints that the layout was built to.
$(HANDOFF_WORK)/top_%.done:
	$(call handoff_run,flow/handoff/top.tcl,top_$*,CORNER=$(call handoff_upper,$*) \
	    FUNC_SDC=$(RUSTON_SLC_SDC_FUNC) GRADE_SDCS='$(HANDOFF_SDCS)')
	touch $@

HANDOFF_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/top_$(corner).done)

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
# A stem has up to four tables: the routed top under its original
# constraints with the driving cells (original) and without them (bare), the
# routed top under the resolved file (resolved), and the model in a wrapper
# under the resolved file (model). Only func stems need bare and model.
handoff_ports = $(call handoff_run,flow/handoff/ports.tcl,$(notdir $(basename $(1))),\
                    CORNER=$(call handoff_upper,$(call handoff_corner,$*)) PORTS_OUT=$(1) $(2))

$(HANDOFF_WORK)/%.original.txt: $(HANDOFF_VIEWS) flow/handoff/ports.tcl flow/handoff/port_timing.tcl
	$(call handoff_ports,$@,PORTS_DESIGN=top PORTS_DRIVERS=keep PORTS_SDC=$(call handoff_source,$*))

$(HANDOFF_WORK)/%.bare.txt: $(HANDOFF_VIEWS) flow/handoff/ports.tcl flow/handoff/port_timing.tcl
	$(call handoff_ports,$@,PORTS_DESIGN=top PORTS_DRIVERS=drop PORTS_SDC=$(call handoff_source,$*))

$(HANDOFF_WORK)/%.resolved.txt: $(HANDOFF_VIEWS) flow/handoff/ports.tcl flow/handoff/port_timing.tcl
	$(call handoff_ports,$@,PORTS_DESIGN=top PORTS_DRIVERS=keep PORTS_SDC=$(HANDOFF_DIR)/$*.sdc)

$(HANDOFF_WORK)/%.model.txt: $(HANDOFF_VIEWS) flow/handoff/ports.tcl flow/handoff/port_timing.tcl
	$(call handoff_ports,$@,PORTS_DESIGN=model PORTS_SDC=$(HANDOFF_DIR)/$*.sdc \
	    MODEL_LIB=$(HANDOFF_DIR)/ruston_slc_$(call handoff_corner,$*).lib)

# The port tables stay for the run record.
.SECONDARY: $(foreach stem,$(HANDOFF_STEMS),$(HANDOFF_WORK)/$(stem).original.txt $(HANDOFF_WORK)/$(stem).resolved.txt) \
            $(foreach stem,$(HANDOFF_FUNC_STEMS),$(HANDOFF_WORK)/$(stem).bare.txt $(HANDOFF_WORK)/$(stem).model.txt)

# -----------------------------------------------------------------------------
# Model and constraint checks
# -----------------------------------------------------------------------------
# The model is compared with the routed top under each grade's func
# constraints. Both are timed without the driving cells, as the model was
# written.
$(HANDOFF_WORK)/compare_%.txt: $(HANDOFF_WORK)/%.model.txt $(HANDOFF_WORK)/%.bare.txt flow/handoff/compare_model.tcl
	flow/handoff/compare_model.tcl "$(call handoff_upper,$(call handoff_corner,$*)) with $*.sdc" \
	    $(HANDOFF_WORK)/$*.bare.txt $< $@.new
	mv $@.new $@

# The comparison must fail on a model with one arc changed before its verdict
# on the written models counts, under each grade's constraints.
$(HANDOFF_WORK)/case_%.checked: $(HANDOFF_WORK)/%.func.ss.bare.txt $(HANDOFF_VIEWS) flow/handoff/ports.tcl \
                                flow/handoff/compare_model.tcl tests/cases/model_arc_shift.sed
	sed -f tests/cases/model_arc_shift.sed $(HANDOFF_DIR)/ruston_slc_ss.lib > $(HANDOFF_WORK)/case_$*.lib
	! cmp -s $(HANDOFF_DIR)/ruston_slc_ss.lib $(HANDOFF_WORK)/case_$*.lib
	$(call handoff_run,flow/handoff/ports.tcl,case_$*,CORNER=SS PORTS_DESIGN=model \
	    MODEL_LIB=$(HANDOFF_WORK)/case_$*.lib PORTS_SDC=$(HANDOFF_DIR)/$*.func.ss.sdc \
	    PORTS_OUT=$(HANDOFF_WORK)/case_$*_ports.txt)
	if flow/handoff/compare_model.tcl "SS with $*.func.ss.sdc" $< $(HANDOFF_WORK)/case_$*_ports.txt \
	       $(HANDOFF_WORK)/compare_case_$*.txt > $(HANDOFF_WORK)/compare_case_$*.log; then \
	    echo "handoff: the comparison passed a model with one arc changed under $*.func.ss.sdc" >&2; exit 1; \
	fi
	grep -q "DIFFERS eq_data\[95\],setup" $(HANDOFF_WORK)/compare_case_$*.log
	touch $@

# Each resolved file must time the routed top as its original does.
$(HANDOFF_WORK)/sdc_%.checked: $(HANDOFF_WORK)/%.original.txt $(HANDOFF_WORK)/%.resolved.txt flow/handoff/check_sdc.tcl
	flow/handoff/check_sdc.tcl $(HANDOFF_DIR)/$*.sdc $< $(HANDOFF_WORK)/$*.resolved.txt
	touch $@

# The check must fail on a standalone file that times one input 5 ps worse.
HANDOFF_SDC_CASE := ruston_slc_1100.func.ss

$(HANDOFF_WORK)/sdc_case.checked: $(HANDOFF_WORK)/$(HANDOFF_SDC_CASE).original.txt $(HANDOFF_WORK)/$(HANDOFF_SDC_CASE).resolved.txt \
                                  flow/handoff/check_sdc.tcl tests/cases/handoff_sdc_input_shift.awk
	awk -f tests/cases/handoff_sdc_input_shift.awk $(word 2,$^) > $(HANDOFF_WORK)/sdc_case.resolved.txt
	! cmp -s $(word 2,$^) $(HANDOFF_WORK)/sdc_case.resolved.txt
	if flow/handoff/check_sdc.tcl $(HANDOFF_DIR)/$(HANDOFF_SDC_CASE).sdc $< $(HANDOFF_WORK)/sdc_case.resolved.txt \
	       > $(HANDOFF_WORK)/sdc_case.log; then \
	    echo "handoff: the constraints check passed an input timed 5 ps worse" >&2; exit 1; \
	fi
	grep -q '^SDC FAIL .*,setup: slack' $(HANDOFF_WORK)/sdc_case.log
	touch $@

# -----------------------------------------------------------------------------
# Scan DEF check
# -----------------------------------------------------------------------------
# The scan shift check is run again on netlists written as its own are, from
# the final DEFs. Each scan DEF must then hold that netlist's chains flop by
# flop, and the lengths and inversions that the shift finds. The check must
# fail on a partition scan DEF with two flops swapped before its verdict
# counts.
HANDOFF_SCAN := $(HANDOFF_WORK)/scan

$(HANDOFF_SCAN)/cells.v: $(HANDOFF_WORK)/inputs.sha
	$(MAKE_CELL_MODELS) $(KIT_DIR) $(@D)

$(HANDOFF_SCAN)/slc_line.v: $(HANDOFF_WORK)/inputs.sha scripts/own/write_netlist.tcl
	@mkdir -p $(@D)
	KIT_DIR=$(KIT_DIR) EXTRA_LEFS= NETLIST_DEF=$(HANDOFF_PARTITION_DEF) NETLIST_OUT=$@ \
	    $(PNR) scripts/own/write_netlist.tcl > $(@D)/slc_line_netlist.log 2>&1 \
	    || { tail -5 $(@D)/slc_line_netlist.log; exit 1; }

$(HANDOFF_SCAN)/ruston_slc.v: $(HANDOFF_WORK)/inputs.sha scripts/own/write_netlist.tcl
	@mkdir -p $(@D)
	KIT_DIR=$(KIT_DIR) EXTRA_LEFS=$(HANDOFF_PARTITION_VIEWS)/slc_line.lef NETLIST_DEF=$(HANDOFF_TOP_DEF) NETLIST_OUT=$@ \
	    $(PNR) scripts/own/write_netlist.tcl > $(@D)/ruston_slc_netlist.log 2>&1 \
	    || { tail -5 $(@D)/ruston_slc_netlist.log; exit 1; }

$(HANDOFF_WORK)/scan.checked: $(HANDOFF_WORK)/lists_ruston_slc.done $(addprefix $(HANDOFF_SCAN)/,cells.v slc_line.v ruston_slc.v) \
                              flow/handoff/check_scan_def.tcl tests/cases/scan_def_flops_swapped.awk
	tools/run_scan_shift.sh slc_line $(HANDOFF_SCAN)/slc_line $(HANDOFF_SCAN)/cells.v $(HANDOFF_SCAN)/slc_line.v
	tools/run_scan_shift.sh ruston_slc $(HANDOFF_SCAN)/ruston_slc $(HANDOFF_SCAN)/cells.v \
	    $(HANDOFF_SCAN)/slc_line.v $(HANDOFF_SCAN)/ruston_slc.v
	awk -f tests/cases/scan_def_flops_swapped.awk $(HANDOFF_DIR)/slc_line.scan.def > $(HANDOFF_SCAN)/case.def
	! cmp -s $(HANDOFF_DIR)/slc_line.scan.def $(HANDOFF_SCAN)/case.def
	if flow/handoff/check_scan_def.tcl slc_line $(HANDOFF_SCAN)/case.def $(HANDOFF_SCAN)/slc_line/run.log \
	       $(HANDOFF_SCAN)/slc_line.v > $(HANDOFF_SCAN)/case.log; then \
	    echo "handoff: the scan DEF check passed a scan DEF with two flops swapped" >&2; exit 1; \
	fi
	grep -q '^SCANDEF FAIL slc_line: chain_0 element 2 ' $(HANDOFF_SCAN)/case.log
	flow/handoff/check_scan_def.tcl slc_line $(HANDOFF_DIR)/slc_line.scan.def $(HANDOFF_SCAN)/slc_line/run.log \
	    $(HANDOFF_SCAN)/slc_line.v
	flow/handoff/check_scan_def.tcl ruston_slc $(HANDOFF_DIR)/ruston_slc.scan.def $(HANDOFF_SCAN)/ruston_slc/run.log \
	    $(HANDOFF_SCAN)/slc_line.v $(HANDOFF_SCAN)/ruston_slc.v
	touch $@

# -----------------------------------------------------------------------------
# File list
# -----------------------------------------------------------------------------
HANDOFF_FILES := ruston_slc.gds ruston_slc.v ruston_slc.pg.v slc_line.v slc_line.pg.v ruston_slc.lef \
                 $(foreach corner,$(HANDOFF_CORNERS),ruston_slc_$(corner).lib) ruston_slc.spef slc_line.spef \
                 $(addsuffix .sdc,$(HANDOFF_STEMS)) \
                 ruston_slc.spares.txt slc_line.spares.txt ruston_slc.scan.def slc_line.scan.def

$(HANDOFF_DIR)/README.txt: $(addprefix $(HANDOFF_DIR)/,ruston_slc.gds ruston_slc.v ruston_slc.pg.v) \
                           $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/top_$(corner).done) \
                           $(HANDOFF_WORK)/partition.done $(HANDOFF_WORK)/lists_ruston_slc.done
	{ echo "Ruston-SLC hand-off views, written by make handoff from the routed databases below."; \
	  echo "The Ruston-SLC integration notes, section Hand-off views, describe each file."; \
	  echo "The constraints ruston_slc.MODE.CORNER.sdc are those of the 1.0 GHz grade and"; \
	  echo "ruston_slc_1100.MODE.CORNER.sdc those of the 1.1 GHz grade. Every other file serves both grades."; \
	  echo; \
	  sha256sum $(HANDOFF_TOP_DB) $(HANDOFF_PARTITION_DB); \
	  echo; \
	  cd $(HANDOFF_DIR) && for file in $(HANDOFF_FILES); do \
	      test -s $$file || { echo "handoff: no $$file" >&2; exit 1; }; \
	      printf '%-30s %12d  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1); \
	  done; } > $@.new
	mv $@.new $@

.PHONY: handoff
handoff: $(HANDOFF_DIR)/README.txt $(HANDOFF_WORK)/lef.checked $(HANDOFF_WORK)/sdc_case.checked $(HANDOFF_WORK)/scan.checked \
         $(foreach grade,$(HANDOFF_GRADES),$(HANDOFF_WORK)/case_$(grade).checked) \
         $(foreach stem,$(HANDOFF_FUNC_STEMS),$(HANDOFF_WORK)/compare_$(stem).txt) \
         $(foreach stem,$(HANDOFF_STEMS),$(HANDOFF_WORK)/sdc_$(stem).checked)
	cat $(foreach stem,$(HANDOFF_FUNC_STEMS),$(HANDOFF_WORK)/compare_$(stem).txt)
	cat $(HANDOFF_DIR)/README.txt
