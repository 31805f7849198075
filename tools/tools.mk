# ------------------------------------------------------------------
# tools.mk : synthesis and equivalence tool invocations
# ------------------------------------------------------------------

SYNTH_TOOL   := gatesyn
EQUIV_TOOL   := eqcheck
PNR          := laypnr
SIM_TOOL     := poppy
TOOL_THREADS := 4

SYNTH_VERSION = $(shell $(SYNTH_TOOL) --version 2>&1 | head -n 1)
EQUIV_VERSION = $(shell $(EQUIV_TOOL) --version 2>&1 | head -n 1)

# Slow-corner views, RVT first, as tools/synth.tcl reads them
SLOW_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(KIT)/lib/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*))) \
            $(KIT)/lib/fakeram_256x64.lib $(KIT)/lib/fakeram7_128x64.lib

# ------------------------------------------------------------------
# Synthesis, one level at a time
# ------------------------------------------------------------------

SYNTH_RTL_mfsr_lane   := $(LANE_RTL)
SYNTH_SDC_mfsr_lane   := constraints/mfsr_lane.func.sdc
SYNTH_BOXES_mfsr_lane :=

# The lane is a black box here, to be replaced by its timing view
SYNTH_RTL_mfsr        := $(TOP_RTL)
SYNTH_SDC_mfsr        := constraints/mfsr.func.sdc
SYNTH_BOXES_mfsr      := mfsr_lane

STAMP_INPUTS_synth-mfsr_lane   = tools/synth.tcl $(LANE_RTL) $(LANE_SDC) $(APPROVED)
STAMP_SETTINGS_synth-mfsr_lane = $(SYNTH_VERSION) threads $(TOOL_THREADS)
STAMP_INPUTS_synth-mfsr        = tools/synth.tcl $(TOP_RTL) $(TOP_SDC) $(APPROVED)
STAMP_SETTINGS_synth-mfsr      = $(SYNTH_VERSION) threads $(TOOL_THREADS) boxes $(SYNTH_BOXES_mfsr)

$(STAMPS)/synth-mfsr_lane.sha $(STAMPS)/synth-mfsr.sha: $(APPROVED)

$(BUILD)/synth/%/netlist.v: $(STAMPS)/synth-%.sha
	@mkdir -p $(@D)
	@printf '%s\n' $(SYNTH_RTL_$*) > $(@D)/files.f
	$(SYNTH_TOOL) tools/synth.tcl $* $(KIT) $(SYNTH_SDC_$*) $(@D) $(@D)/files.f $(SYNTH_BOXES_$*) \
	    > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	@grep -E '^(Warning|Error|Note): \[(FLOW-04[0-6]|PROOF|OUT|SV|SDC|SEQ|MAP)' $(@D)/synth.log > $(@D)/log_excerpt.txt || true
	@cat $(@D)/log_excerpt.txt

# ------------------------------------------------------------------
# Equivalence of the lane netlist with its RTL
# ------------------------------------------------------------------

# The checker refuses paths through links and inputs in its working
# folder, so it runs in the real folder with its inputs in in/. The
# scan outputs are tied in the RTL until the chains are stitched, so
# they are taken off both designs, and scan_en is held at 0. An x that
# the RTL leaves open (an index past the end of an array, say) may take
# any value, as the reference findings then ask.
EQUIV_BUDGET_S := 3600

STAMP_INPUTS_equiv-mfsr_lane   = tools/tools.mk tools/drop_outputs.tcl $(LANE_RTL) $(APPROVED) $(BUILD)/synth/mfsr_lane/netlist.v
STAMP_SETTINGS_equiv-mfsr_lane = $(EQUIV_VERSION) $(SYNTH_VERSION) budget $(EQUIV_BUDGET_S) threads $(TOOL_THREADS)
$(STAMPS)/equiv-mfsr_lane.sha: $(BUILD)/synth/mfsr_lane/netlist.v $(APPROVED)

$(BUILD)/equiv/mfsr_lane/passed: $(STAMPS)/equiv-mfsr_lane.sha
	rm -rf $(@D)
	@mkdir -p $(@D)/in
	$(SYNTH_TOOL) ref --top mfsr_lane $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	    --findings $(@D)/in/findings.txt -o $(@D)/in/ref.v $(LANE_RTL) > $(@D)/ref.log 2>&1 \
	    || { tail -n 20 $(@D)/ref.log; exit 1; }
	tclsh tools/drop_outputs.tcl $(BUILD)/synth/mfsr_lane/netlist.v $(@D)/in/netlist.v mfsr_lane scan_out
	cp -r $(BUILD)/synth/mfsr_lane/stages $(@D)/in/stages
	@golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(@D)/in/findings.txt; then \
	    golden_x=dont_care; echo "RTL leaves values open, so an x of the reference may take any value:"; \
	    grep -E '^(x|undriven|full_case|parallel_case|warning) ' $(@D)/in/findings.txt; fi; \
	{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: 'mfsr_lane'"; \
	   echo "verilog_design2_top: 'mfsr_lane'"; \
	   echo "liberty_files: [$$(for lib in $(SLOW_LIBS); do printf "'%s', " "$$(realpath $$lib)"; done | sed 's/, $$//')]"; \
	   echo "mode: replace"; \
	   echo "golden_x: $$golden_x"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['merge_clk']"; \
	   echo "reset: {merge_rst_n: 0}"; \
	   echo "reset_cycles: 4"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "hints: ['in/stages']"; \
	   echo "threads: $(TOOL_THREADS)"; \
	   echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	   echo "report_json: 'report.json'"; \
	   echo "log_file: 'equiv.log'"; } > $(@D)/job.yaml
	cd $(@D) && cd "$$(pwd -P)" && { $(EQUIV_TOOL) --config job.yaml > run.txt 2>&1; status=$$?; \
	    grep -E 'Verdict|diagnosis' run.txt | head -n 20; exit $$status; }
	@touch $@

.PHONY: eqcheck-lane
eqcheck-lane: equiv-lane

# ------------------------------------------------------------------
# Four-state reset check of the top
# ------------------------------------------------------------------

.PHONY: reset-x-check
reset-x-check:
	tools/reset_x_check.sh
