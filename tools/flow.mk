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

# Router settings that the top's stages source after their constraints
TOP_SETTINGS := tools/top_settings.tcl

# $(MAKE_CELL_MODELS) KIT_DIR OUT_DIR writes the simulation models OUT_DIR/cells.v.
MAKE_CELL_MODELS := tools/make_cell_models.sh

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
SYNTH_SCRIPT := tools/synth.tcl

# $(call synthesize,TOP,SYNTH_DIR,SDC,RTL,BLACK_BOX,EXTRA_LIBS,RESETS,EFFORT)
# The run writes into SYNTH_DIR/run. The netlist beside it is replaced only
# when its content changes, so layout stages behind it rerun only then.
define synthesize
SYNTH_TOP=$(1) SYNTH_DIR=$(2) SYNTH_SDC=$(3) SYNTH_RTL="$(4)" \
SYNTH_BLACKBOX="$(5)" SYNTH_EXTRA_LIBS="$(6)" SYNTH_RESETS="$(7)" SYNTH_EFFORT=$(8) \
KIT_DIR=$(KIT_DIR) SYNTH_THREADS=$(THREADS) tools/run_synth.sh
endef

# Partition
# gatesyn's highest effort keeps the best of its builds at every lower effort.
# Its medium effort drew the partition 3 to 7% larger for a change of a few
# gates, which the fixed outline cannot hold at the 56% starting utilization.
SLC_LINE_SYNTH_EFFORT := max
SLC_LINE_SYNTH_INPUTS := $(SLC_LINE_RTL) $(SLC_LINE_SDC_FUNC) $(SYNTH_SCRIPT) tools/run_synth.sh tools/flow.mk

$(SLC_LINE_SYNTH_DIR)/inputs.sha: FORCE
	$(call write_stamp,$(SLC_LINE_SYNTH_INPUTS),slc_line rst_n $(SLC_LINE_SYNTH_EFFORT))

$(SLC_LINE_SYNTH_DIR)/synth.done: $(SLC_LINE_SYNTH_DIR)/inputs.sha $(KIT_STAMP)
	$(call synthesize,slc_line,$(SLC_LINE_SYNTH_DIR),$(SLC_LINE_SDC_FUNC),$(SLC_LINE_RTL),,,rst_n,$(SLC_LINE_SYNTH_EFFORT))

$(SLC_LINE_NETLIST): $(SLC_LINE_SYNTH_DIR)/synth.done ;

# Top, with every partition as a black box. Give RUSTON_SLC_PARTITION_LIB a
# slow-corner view of slc_line to time the top against its real arcs.
RUSTON_SLC_PARTITION_LIB ?=
RUSTON_SLC_SYNTH_INPUTS  := $(RUSTON_SLC_RTL) $(RUSTON_SLC_SDC_FUNC) $(SYNTH_SCRIPT) tools/run_synth.sh tools/flow.mk \
                            $(RUSTON_SLC_PARTITION_LIB)

$(RUSTON_SLC_SYNTH_DIR)/inputs.sha: FORCE
	$(call write_stamp,$(RUSTON_SLC_SYNTH_INPUTS),ruston_slc slc_line $(RUSTON_SLC_PARTITION_LIB) rst_core_n rst_cfg_n)

$(RUSTON_SLC_SYNTH_DIR)/synth.done: $(RUSTON_SLC_SYNTH_DIR)/inputs.sha $(KIT_STAMP)
	$(call synthesize,ruston_slc,$(RUSTON_SLC_SYNTH_DIR),$(RUSTON_SLC_SDC_FUNC),$(RUSTON_SLC_RTL),slc_line,$(RUSTON_SLC_PARTITION_LIB),rst_core_n rst_cfg_n,medium)

$(RUSTON_SLC_NETLIST): $(RUSTON_SLC_SYNTH_DIR)/synth.done ;

.PHONY: synth-slc_line synth-ruston_slc
synth-slc_line: $(SLC_LINE_NETLIST)
synth-ruston_slc: $(RUSTON_SLC_NETLIST)

# -----------------------------------------------------------------------------
# Equivalence of each synthesized netlist with its RTL
# -----------------------------------------------------------------------------
# eqcheck refuses paths through the build link and inputs in its own folder,
# so the job runs in the real folder with its inputs one level below.
EQUIV_LIBS = $(realpath $(wildcard $(foreach group,SEQ INVBUF SIMPLE AO OA,$(foreach vt,RVT LVT,\
                 $(KIT_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
                 $(KIT_DIR)/lib/NLDM/fakeram_256x64.lib)
comma := ,

# $(call prove_equal,TOP,SYNTH_DIR,EQUIV_DIR,RTL,CLOCKS,BLACK_BOX,RESETS)
# Where the reference holds an x (a read past the end of a three-entry FIFO,
# say), any value of the netlist is accepted there, as gatesyn ref asks.
define prove_equal
rm -rf $(3)
mkdir -p $(3)/in
cp $(2)/$(1).v $(3)/in/net.v
cp -r $(2)/run/stages $(3)/in/stages
$(SYNTH_TOOL) ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(6)) \
    -o $(3)/in/ref.v --findings $(3)/in/findings.txt $(4) > $(3)/ref.log 2>&1
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(1)'"; \
  echo "verilog_design2_top: '$(1)'"; \
  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]"; \
  echo "mode: replace"; \
  if grep -q '^x ' $(3)/in/findings.txt; then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
  echo "coarse_cells: true"; \
  echo "clock: [$(subst $(eval) ,$(comma) ,$(foreach clock,$(5),'$(clock)'))]"; \
  $(if $(word 2,$(5)),echo "control_rule: off";) \
  echo "reset: {$(subst @, ,$(subst $(eval) ,$(comma) ,$(foreach reset,$(7),$(reset):@0)))}"; \
  echo "reset_cycles: 8"; \
  echo "hints: ['in/stages']"; \
  echo "budget_wall_s: 1800"; \
  echo "threads: $(THREADS)"; } > $(3)/job.yaml
cd $$(realpath $(3)) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1 \
    || { tail -20 equiv.log >&2; exit 1; }
grep -h 'Verdict' $(3)/equiv.log
endef

# Each proof reruns after a synthesis run, which any change of its inputs
# brings about.
$(BUILD)/slc_line/equiv/passed: $(SLC_LINE_SYNTH_DIR)/synth.done
	$(call prove_equal,slc_line,$(SLC_LINE_SYNTH_DIR),$(BUILD)/slc_line/equiv,$(SLC_LINE_RTL),clk_core,,rst_n)
	touch $@

$(BUILD)/ruston_slc/equiv/passed: $(RUSTON_SLC_SYNTH_DIR)/synth.done
	$(call prove_equal,ruston_slc,$(RUSTON_SLC_SYNTH_DIR),$(BUILD)/ruston_slc/equiv,$(RUSTON_SLC_RTL),clk_core clk_cfg,slc_line,rst_core_n rst_cfg_n)
	touch $@

.PHONY: equiv-slc_line equiv-ruston_slc
equiv-slc_line: $(BUILD)/slc_line/equiv/passed
equiv-ruston_slc: $(BUILD)/ruston_slc/equiv/passed

# -----------------------------------------------------------------------------
# Equivalence of the placed partition with its RTL
# -----------------------------------------------------------------------------
# The placed netlist is the last one of the CI flow. It holds the stitched scan
# chains and cells of all three threshold voltages, so the proof reads the SLVT
# libraries too and holds scan_en and scan_mode at 0. scan_out is taken off
# both designs, since the RTL ties it low and the netlist drives it from the
# chains.
PLACED_EQUIV_LIBS = $(realpath $(wildcard $(foreach group,SEQ INVBUF SIMPLE AO OA,$(foreach vt,RVT LVT SLVT,\
                        $(KIT_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
                        $(KIT_DIR)/lib/NLDM/fakeram_256x64.lib)

SLC_LINE_PLACED_NETLIST := $(BUILD)/slc_line/layout/results/5_place.v
SLC_LINE_PLACED_EQUIV   := $(BUILD)/slc_line/equiv_placed

# $(call layout_equiv_job,NETLIST,STAGES,EQUIV_DIR,RTL) writes the inputs and
# the job of a proof of a layout netlist against the RTL, with the stage
# netlists of a synthesis run as hints.
EQUIV_BUDGET := 1800

define layout_equiv_job
rm -rf $(3)
mkdir -p $(3)/in
sed -e '/^module /,/;$$/{/^ *scan_out,$$/d}' \
    -e 's/^ output \(\[[0-9:]*\] \)\{0,1\}scan_out;$$/ wire \1scan_out;/' \
    $(1) > $(3)/in/net.v
! grep -q 'output.*scan_out' $(3)/in/net.v
cp -r $(2) $(3)/in/stages
$(SYNTH_TOOL) ref --top slc_line $(addprefix --lib ,$(PLACED_EQUIV_LIBS)) --remove-port scan_out \
    -o $(3)/in/ref.v --findings $(3)/in/findings.txt $(4) > $(3)/ref.log 2>&1
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: 'slc_line'"; \
  echo "verilog_design2_top: 'slc_line'"; \
  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(PLACED_EQUIV_LIBS),'$(lib)'))]"; \
  echo "mode: replace"; \
  if grep -q '^x ' $(3)/in/findings.txt; then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
  echo "coarse_cells: true"; \
  echo "clock: ['clk_core']"; \
  echo "reset: {rst_n: 0}"; \
  echo "reset_cycles: 8"; \
  echo "constants: {scan_en: 0, scan_mode: 0}"; \
  echo "hints: ['in/stages']"; \
  echo "budget_wall_s: $(EQUIV_BUDGET)"; \
  echo "threads: $(THREADS)"; } > $(3)/job.yaml
endef

# $(call prove_layout_equal,NETLIST,STAGES,EQUIV_DIR,RTL)
define prove_layout_equal
$(call layout_equiv_job,$(1),$(2),$(3),$(4))
cd $$(realpath $(3)) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1 \
    || { tail -20 equiv.log >&2; exit 1; }
grep -h 'Verdict' $(3)/equiv.log
endef

$(SLC_LINE_PLACED_EQUIV)/passed: $(BUILD)/slc_line/layout/results/5_place.def $(SLC_LINE_SYNTH_DIR)/synth.done
	$(call prove_layout_equal,$(SLC_LINE_PLACED_NETLIST),$(SLC_LINE_SYNTH_DIR)/run/stages,$(@D),$(SLC_LINE_RTL))
	touch $@

.PHONY: equiv-slc_line-placed
equiv-slc_line-placed: $(SLC_LINE_PLACED_EQUIV)/passed
