# ------------------------------------------------------------------
# checks.mk : scan shift and flat timing checks
# ------------------------------------------------------------------

# Included by the root Makefile after flow/flow.mk, whose layout
# folders and stages these checks read. The layouts are prerequisites by
# content only, never by rule, so that a check never starts a layout
# run. A layout that is missing fails its check.
STA ?= sta

SCAN_DIR          := $(BUILD)/scan
SCAN_STAGE        ?= 3_place
SCAN_STAGE_LANE   ?= $(SCAN_STAGE)
SCAN_STAGE_TOP    ?= $(SCAN_STAGE)
SCAN_LANE_LEF     ?= $(if $(filter 6_final,$(SCAN_STAGE_LANE)),$(LANE_FINAL),$(LANE_DIR))/mfsr_lane.lef
SCAN_SIM_VERSION   = $(shell $(SIM_TOOL) --version 2>&1 | head -n 1)
SCAN_CHECK        := $(PYTHON) scripts/scan_shift_check.py --kit $(KIT)
SCAN_MODELS       := --model rtl/macros/fakeram_256x64.v --model rtl/macros/fakeram7_128x64.v

SCAN_SOURCES := scripts/scan_shift_check.py scripts/def_to_verilog.tcl tools/scan_shift_sim.sh \
                tests/scan/scan_shift_tb.sv tests/scan/scan_flops.v tests/models/ICGx2_ASAP7_75t_R.v \
                rtl/macros/fakeram_256x64.v rtl/macros/fakeram7_128x64.v

.PHONY: scan-check-lane scan-check-top scan-check-fails flat-timing

# ------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------

scan-check-lane: $(SCAN_DIR)/lane/passed
scan-check-top:  $(SCAN_DIR)/top/passed $(SCAN_DIR)/lane/passed

STAMP_INPUTS_scan-lane   = $(SCAN_SOURCES) $(LANE_DIR)/$(SCAN_STAGE_LANE).def $(STAMPS)/kit.sha
STAMP_INPUTS_scan-top    = $(SCAN_SOURCES) $(TOP_DIR)/$(SCAN_STAGE_TOP).def $(SCAN_LANE_LEF) $(STAMPS)/kit.sha
STAMP_SETTINGS_scan-lane = $(SCAN_STAGE_LANE) $(SCAN_SIM_VERSION)
STAMP_SETTINGS_scan-top  = $(SCAN_STAGE_TOP) $(SCAN_SIM_VERSION)

$(SCAN_DIR)/lane/passed: $(STAMPS)/scan-lane.sha
	@rm -f $@
	$(SCAN_CHECK) --level lane --layout $(LANE_DIR)/$(SCAN_STAGE_LANE).def --out $(@D) \
	  --clock merge_clk --reset merge_rst_n $(SCAN_MODELS)
	@touch $@

# The lanes are black boxes in the top's netlist, so their chains are
# checked on the lane's own netlist and the top's wiring through them here.
$(SCAN_DIR)/top/passed: $(STAMPS)/scan-top.sha
	@rm -f $@
	$(SCAN_CHECK) --level top --layout $(TOP_DIR)/$(SCAN_STAGE_TOP).def --out $(@D) \
	  --clock merge_clk --clock fabric_clk --reset merge_rst_n --reset fabric_rst_n \
	  --block-cell mfsr_lane --block-lef $(SCAN_LANE_LEF) --block-clock merge_clk --block-chains 8
	@touch $@

# The lane netlist gets one fault at a time, and each copy must fail:
# two neighbours that trade scan inputs break a chain, and a flop without
# its clock must spoil the shifted pattern.
scan-check-fails: $(SCAN_DIR)/lane/passed
	@mkdir -p $(SCAN_DIR)/faults
	@for fault in si-swap clock-cut; do \
	  $(PYTHON) tests/scan/scan_fault.py $$fault $(SCAN_DIR)/lane/netlist.v $(SCAN_DIR)/faults/$$fault.v || exit 1; \
	  if $(SCAN_CHECK) --level lane-$$fault --netlist $(SCAN_DIR)/faults/$$fault.v --out $(SCAN_DIR)/faults/$$fault \
	      --clock merge_clk --reset merge_rst_n $(SCAN_MODELS) > $(SCAN_DIR)/faults/$$fault.log 2>&1; then \
	    echo "scan-check-fails: $$fault was not refused"; exit 1; fi; \
	  grep -q "^SCAN CHECK FAIL lane-$$fault" $(SCAN_DIR)/faults/$$fault.log || \
	    { echo "scan-check-fails: $$fault ended without a verdict"; tail -n 5 $(SCAN_DIR)/faults/$$fault.log; exit 1; }; \
	  grep "^FAIL" $(SCAN_DIR)/faults/$$fault.log | head -n 1; \
	done
	@grep -q "is in no chain" $(SCAN_DIR)/faults/si-swap.log
	@grep -q "bits differ" $(SCAN_DIR)/faults/clock-cut.log
	@echo "scan-check-fails: every fault was refused"

# ------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------

# Routed netlists and parasitics come from the sign-off runs of both
# levels. FLAT_ESTIMATE=1 times the placed DEFs with estimated parasitics
# instead, as a preview only: the clocks are ideal and hold is not yet
# repaired there.
FLAT_DIR      := $(BUILD)/flat
FLAT_SIGNOFF  ?= $(BUILD)/signoff
FLAT_ESTIMATE ?= 0
FLAT_STAGE    ?= 3_place
FLAT_MODES    := func shift
FLAT_CORNERS  := SS FF

FLAT_SETTINGS = FLAT_KIT=$(KIT) FLAT_LANES=6 FLAT_ESTIMATE=$(FLAT_ESTIMATE) FLAT_SIGNOFF=$(FLAT_SIGNOFF) \
                FLAT_ESTIMATED=$(FLAT_DIR)/estimate FLAT_RESULTS=$(FLAT_DIR)/flat_timing.txt

flat-timing: $(if $(filter 1,$(FLAT_ESTIMATE)),$(FLAT_DIR)/estimate/top.spef)
	@mkdir -p $(FLAT_DIR)
	@{ echo "flat timing of mfsr with 6 lanes, $(if $(filter 1,$(FLAT_ESTIMATE)),ESTIMATE from $(FLAT_STAGE) DEFs,routed from $(FLAT_SIGNOFF))"; \
	   echo "mode   cor  check      flat ns  sign-off  verdict   worst path"; } > $(FLAT_DIR)/flat_timing.txt
	@status=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  echo "flat timing, $$mode at $$corner"; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner $(FLAT_SETTINGS) $(STA) -no_splash -exit scripts/flat_timing.tcl \
	    > $(FLAT_DIR)/$$mode.$$corner.log 2>&1 || status=1; \
	  grep -q "^$$mode *$$corner " $(FLAT_DIR)/flat_timing.txt || \
	    { echo "$$mode $$corner  FAIL no result, log $(FLAT_DIR)/$$mode.$$corner.log" >> $(FLAT_DIR)/flat_timing.txt; status=1; }; \
	done; done; \
	cat $(FLAT_DIR)/flat_timing.txt; \
	if [ $$status -ne 0 ]; then echo "flat-timing: FAIL"; exit 1; fi; \
	echo "flat-timing: $(if $(filter 1,$(FLAT_ESTIMATE)),estimate only,pass)"

# Placed stand-ins for the routed netlists and parasitics
STAMP_INPUTS_flat-lane = scripts/flat_estimate.tcl $(LANE_DIR)/$(FLAT_STAGE).def $(STAMPS)/kit.sha
STAMP_INPUTS_flat-top  = scripts/flat_estimate.tcl $(TOP_DIR)/$(FLAT_STAGE).def $(LANE_DIR)/mfsr_lane.lef \
                         $(LANE_DIR)/mfsr_lane.lib $(STAMPS)/kit.sha

$(FLAT_DIR)/estimate/lane.spef: $(STAMPS)/flat-lane.sha
	@mkdir -p $(@D)
	ESTIMATE_KIT=$(KIT) ESTIMATE_BLOCKS= ESTIMATE_DEF=$(LANE_DIR)/$(FLAT_STAGE).def ESTIMATE_SPEF=$@ \
	  ESTIMATE_NETLIST=$(@D)/lane.v $(OPENROAD) -no_splash -exit scripts/flat_estimate.tcl > $(@D)/lane.log 2>&1 || \
	  { tail -n 20 $(@D)/lane.log; exit 1; }

$(FLAT_DIR)/estimate/top.spef: $(STAMPS)/flat-top.sha $(FLAT_DIR)/estimate/lane.spef
	ESTIMATE_KIT=$(KIT) ESTIMATE_BLOCKS="$(LANE_DIR)/mfsr_lane.lef $(LANE_DIR)/mfsr_lane.lib" \
	  ESTIMATE_DEF=$(TOP_DIR)/$(FLAT_STAGE).def ESTIMATE_SPEF=$@ ESTIMATE_NETLIST=$(@D)/top.v \
	  $(OPENROAD) -no_splash -exit scripts/flat_estimate.tcl > $(@D)/top.log 2>&1 || \
	  { tail -n 20 $(@D)/top.log; exit 1; }
