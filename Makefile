# ------------------------------------------------------------------
# Makefile : kit, synthesis, counts and checks of the merger
# ------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD    := build
KIT      := $(BUILD)/kit
STAMPS   := $(BUILD)/stamps
PLATFORM := $(FLOW_HOME)/platforms/asap7

APPROVED := $(KIT)/approved_cells.txt

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------

COMMON_RTL := $(sort $(wildcard rtl/common/*.sv))
LANE_RTL   := $(COMMON_RTL) $(sort $(wildcard rtl/lane/*.sv))
TOP_RTL    := $(COMMON_RTL) $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/lane/*.sv))

LANE_SDC   := constraints/mfsr_lane.func.sdc constraints/mfsr_lane.common.sdc
TOP_SDC    := constraints/mfsr.func.sdc constraints/mfsr.common.sdc

KIT_SOURCES := $(sort $(wildcard $(foreach group,AO INVBUF OA SEQ SIMPLE,$(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_*VT_*_nldm_*.lib*))) \
               $(wildcard $(PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
               $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
               $(foreach macro,fakeram_256x64 fakeram7_128x64,$(PLATFORM)/lef/$(macro).lef $(PLATFORM)/lib/NLDM/$(macro).lib)

# ------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------

# A stamp holds the hashes of its stage's inputs and settings, and is
# rewritten only when they change. Stages depend on stamps, so they are
# redone on a change of content and never on a file date alone.
# STAMP_INPUTS_name and STAMP_SETTINGS_name list what each stamp covers.
.PHONY: FORCE
.NOTINTERMEDIATE: $(STAMPS)/%.sha
FORCE:

$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(STAMP_INPUTS_$*) /dev/null; echo '$(STAMP_SETTINGS_$*)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp $* changed"; fi

# ------------------------------------------------------------------
# Restricted kit
# ------------------------------------------------------------------

STAMP_INPUTS_kit := scripts/kit/restrict_kit.tcl $(KIT_SOURCES)

.PHONY: kit
kit: $(APPROVED)

$(APPROVED): $(STAMPS)/kit.sha
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	tclsh scripts/kit/restrict_kit.tcl $(KIT)

# ------------------------------------------------------------------
# Synthesis (rules in tools/tools.mk)
# ------------------------------------------------------------------

.PHONY: synth-lane synth-top
synth-lane: $(BUILD)/synth/mfsr_lane/netlist.v
synth-top:  $(BUILD)/synth/mfsr/netlist.v

# ------------------------------------------------------------------
# Cell-list and threshold-voltage counts
# ------------------------------------------------------------------

.PHONY: count-lane count-top check-count-fails

count-lane: $(BUILD)/count/mfsr_lane.txt
count-top:  $(BUILD)/count/mfsr.txt

STAMP_INPUTS_count-mfsr_lane = scripts/count_cells.tcl $(APPROVED) $(BUILD)/synth/mfsr_lane/netlist.v
STAMP_INPUTS_count-mfsr      = scripts/count_cells.tcl $(APPROVED) $(BUILD)/synth/mfsr/netlist.v
$(STAMPS)/count-mfsr_lane.sha: $(BUILD)/synth/mfsr_lane/netlist.v $(APPROVED)
$(STAMPS)/count-mfsr.sha:      $(BUILD)/synth/mfsr/netlist.v $(APPROVED)

$(BUILD)/count/%.txt: $(STAMPS)/count-%.sha
	tclsh scripts/count_cells.tcl -level $* -approved $(APPROVED) -report $@ $(BUILD)/synth/$*/netlist.v

# The bad netlist holds a barred xp33 cell and 60% SLVT, and must fail
# with exit status 1 on both counts.
check-count-fails: $(APPROVED)
	@mkdir -p $(BUILD)/count
	@status=0; tclsh scripts/count_cells.tcl -level count_bad -approved $(APPROVED) \
	    -report $(BUILD)/count/count_bad.txt tests/cases/count_bad.v || status=$$?; \
	if [ $$status -ne 1 ]; then echo "check-count-fails: expected exit status 1, got $$status"; exit 1; fi
	@grep -q '^outside the list  1 ' $(BUILD)/count/count_bad.txt
	@grep -q '^SLVT share        60.00%' $(BUILD)/count/count_bad.txt
	@echo "check-count-fails: the count rejected tests/cases/count_bad.v as expected"

# ------------------------------------------------------------------
# Equivalence (rules in tools/tools.mk)
# ------------------------------------------------------------------

.PHONY: equiv-lane
equiv-lane: $(BUILD)/equiv/mfsr_lane/passed

# Routed layouts are counted by content, never rebuilt from here
.PHONY: count-routed-lane count-routed-top
count-routed-lane:
	tclsh scripts/count_cells.tcl -level mfsr_lane -approved $(APPROVED) \
	    -report $(BUILD)/count/mfsr_lane_routed.txt $(BUILD)/pnr/lane/6_final.def
count-routed-top:
	tclsh scripts/count_cells.tcl -level mfsr -approved $(APPROVED) \
	    -report $(BUILD)/count/$(TOP_CONFIG)_routed.txt $(TOP_DIR)/7_eco.def

# ------------------------------------------------------------------
# Whole sign-off (hand-off views in scripts/handoff.mk)
# ------------------------------------------------------------------

.PHONY: signoff
signoff:
	SIGNOFF_ARGS="$(SIGNOFF_ARGS)" bash scripts/signoff_all.sh

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

.PHONY: ci
ci:
	bash scripts/ci_steps.sh

# ------------------------------------------------------------------
# Housekeeping
# ------------------------------------------------------------------

.PHONY: clean
clean:
	rm -rf $(BUILD)/kit $(BUILD)/synth $(BUILD)/count $(BUILD)/equiv $(STAMPS)

include tools/tools.mk
-include flow/flow.mk
-include flow/top.mk
-include scripts/checks.mk
include scripts/handoff.mk
include scripts/regress.mk
include scripts/reset_x.mk
