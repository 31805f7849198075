# ------------------------------------------------------------------
# flow.mk : layout stages through detailed placement
# ------------------------------------------------------------------

# PNR comes from the tool include. Pictures are drawn by OpenROAD.
OPENROAD ?= openroad
PYTHON   ?= python3

PNR_DIR   := build/pnr
LANE_DIR  := $(PNR_DIR)/lane
TOP_DIR   := $(PNR_DIR)/top
KIT_DIR      ?= build/kit
LANE_NETLIST ?= build/synth/mfsr_lane/netlist.v
TOP_NETLIST  ?= build/synth/mfsr/netlist.v
export KIT_DIR LANE_NETLIST TOP_NETLIST

FLOW_COMMON := flow/common/settings.tcl flow/common/scan.tcl
LANE_FLOW   := flow/lane/config.tcl $(FLOW_COMMON)
TOP_FLOW    := flow/top/config.tcl $(FLOW_COMMON)
LANE_SDC    := constraints/mfsr_lane.func.sdc constraints/mfsr_lane.common.sdc
TOP_SDC     := constraints/mfsr.func.sdc constraints/mfsr.common.sdc

# Each stage runs one script, logs beside its database and prints the
# tail of the log where it fails.
define run_stage
	@mkdir -p $(dir $@)logs
	@test -n "$(PNR)" || { echo "PNR is not set: the tool include defines it"; exit 1; }
	$(2) $(PNR) -exit $(1) > $(dir $@)logs/$(basename $(notdir $(1))).log 2>&1 || \
	  { tail -n 30 $(dir $@)logs/$(basename $(notdir $(1))).log; exit 1; }
endef

.PHONY: place-lane place-top pictures check-floorplan

# ------------------------------------------------------------------
# Lane
# ------------------------------------------------------------------

place-lane: $(LANE_DIR)/3_place.odb

$(LANE_DIR)/1_floorplan.odb: flow/lane/1_floorplan.tcl $(LANE_FLOW) $(LANE_SDC) $(LANE_NETLIST)
	$(call run_stage,$<)

$(LANE_DIR)/2_place_global.odb: flow/lane/2_place_global.tcl $(LANE_FLOW) $(LANE_DIR)/1_floorplan.odb
	$(call run_stage,$<)

$(LANE_DIR)/3_place.odb: flow/lane/3_place.tcl $(LANE_FLOW) $(LANE_DIR)/2_place_global.odb
	$(call run_stage,$<)

# The lane's timing view leaves the port drivers out, since the view
# would count them into every arc.
$(LANE_DIR)/mfsr_lane.lef $(LANE_DIR)/mfsr_lane.lib &: flow/lane/4_abstract.tcl $(LANE_FLOW) $(LANE_DIR)/3_place.odb
	$(call run_stage,$<,SDC_NO_DRIVERS=1)

# ------------------------------------------------------------------
# Top
# ------------------------------------------------------------------

place-top: $(TOP_DIR)/3_place.odb

$(TOP_DIR)/1_floorplan.odb: flow/top/1_floorplan.tcl $(TOP_FLOW) $(TOP_SDC) $(TOP_NETLIST) \
                            $(LANE_DIR)/mfsr_lane.lef $(LANE_DIR)/mfsr_lane.lib
	$(call run_stage,$<)

$(TOP_DIR)/2_place_global.odb: flow/top/2_place_global.tcl $(TOP_FLOW) $(TOP_DIR)/1_floorplan.odb
	$(call run_stage,$<)

$(TOP_DIR)/3_place.odb: flow/top/3_place.tcl $(TOP_FLOW) $(TOP_DIR)/2_place_global.odb
	$(call run_stage,$<)

# ------------------------------------------------------------------
# Pictures and checks
# ------------------------------------------------------------------

TECH_LEF     = $(wildcard $(KIT_DIR)/lef/*tech*.lef)
PICTURE_LEFS = $(TECH_LEF) $(filter-out $(TECH_LEF),$(wildcard $(KIT_DIR)/lef/*.lef))

pictures: $(LANE_DIR)/3_place.png $(TOP_DIR)/3_place.png

$(LANE_DIR)/3_place.png: $(LANE_DIR)/3_place.odb scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS)" \
	  PICTURE_DEF=$(LANE_DIR)/3_place.def PICTURE_PNG=$@ \
	  $(OPENROAD) -exit scripts/layout_picture.tcl > $(LANE_DIR)/logs/picture.log 2>&1

$(TOP_DIR)/3_place.png: $(TOP_DIR)/3_place.odb $(LANE_DIR)/mfsr_lane.lef scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS) $(LANE_DIR)/mfsr_lane.lef" \
	  PICTURE_DEF=$(TOP_DIR)/3_place.def PICTURE_PNG=$@ \
	  $(OPENROAD) -exit scripts/layout_picture.tcl > $(TOP_DIR)/logs/picture.log 2>&1

check-floorplan: $(LANE_DIR)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py lane --kit $(KIT_DIR)
	! $(PYTHON) scripts/check_floorplan.py lane --kit $(KIT_DIR) --placed tests/cases/lane_rotated_sram.def
