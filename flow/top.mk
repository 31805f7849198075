# ------------------------------------------------------------------
# top.mk : top clock trees, routing, ECO, GDS and picture
# ------------------------------------------------------------------

# Included by the root Makefile after flow/flow.mk, whose stamps,
# run_stage and lane rules it uses.
TOP_FINAL           := $(TOP_DIR)/final
TOP_THREADS         := 4
TOP_ROUTER_SETTINGS := tools/router_settings.tcl
TOP_STAGE_ENV        = PNR_THREADS=$(TOP_THREADS) LANE_FINAL=$(LANE_FINAL) ROUTER_SETTINGS=$(TOP_ROUTER_SETTINGS)
TOP_LANE_VIEWS       = $(LANE_ROUTED_VIEWS)
TOP_VIEWS           := $(TOP_FINAL)/mfsr.lef $(TOP_FINAL)/mfsr_slow.lib $(TOP_FINAL)/mfsr_typical.lib $(TOP_FINAL)/mfsr_fast.lib
TOP_SHIFT_SDC       := constraints/mfsr.shift.sdc
TOP_CAPTURE_SDC     := constraints/mfsr.capture.sdc

.PHONY: cts-top route-top eco-top final-top top

cts-top:   $(TOP_DIR)/4_cts.odb
route-top: $(TOP_DIR)/5_route.odb
eco-top:   $(TOP_DIR)/7_eco.odb
final-top: eco-top $(TOP_FINAL)/mfsr.gds $(TOP_FINAL)/mfsr.png $(TOP_FINAL)/mfsr_spares.png $(TOP_VIEWS)
top:       final-top

# ------------------------------------------------------------------
# Floorplan and placement on the routed lane
# ------------------------------------------------------------------

# The top is floorplanned and placed on the routed lane's abstract and
# slow view, which the route and the sign-off need. The placed lane's
# views close fewer layers and give the lane no clock insertion delay.
TOP_PLACE_STAGES := $(TOP_DIR)/1_floorplan.odb $(TOP_DIR)/2_place_global.odb $(TOP_DIR)/3_place.odb

$(TOP_PLACE_STAGES): export LANE_LEF = $(LANE_FINAL)/mfsr_lane.lef
$(TOP_PLACE_STAGES): export LANE_LIB = $(LANE_FINAL)/mfsr_lane.lib
$(TOP_PLACE_STAGES): export PNR_THREADS = $(TOP_THREADS)

STAMP_INPUTS_$(TOP_LEVEL)-floorplan    += $(LANE_FINAL)/mfsr_lane.lef $(LANE_FINAL)/mfsr_lane.lib
STAMP_INPUTS_$(TOP_LEVEL)-place_global += $(LANE_FINAL)/mfsr_lane.lib
STAMP_INPUTS_$(TOP_LEVEL)-place        += $(LANE_FINAL)/mfsr_lane.lib

$(STAMPS)/$(TOP_LEVEL)-floorplan.sha:    $(LANE_FINAL)/mfsr_lane.lef $(LANE_FINAL)/mfsr_lane.lib
$(STAMPS)/$(TOP_LEVEL)-place_global.sha: $(LANE_FINAL)/mfsr_lane.lib
$(STAMPS)/$(TOP_LEVEL)-place.sha:        $(LANE_FINAL)/mfsr_lane.lib

# ------------------------------------------------------------------
# Clock trees, routing and final database
# ------------------------------------------------------------------

STAMP_INPUTS_$(TOP_LEVEL)-cts   = flow/top/4_cts.tcl $(TOP_FLOW) $(TOP_SDC) $(TOP_ROUTER_SETTINGS) $(TOP_LANE_VIEWS) \
                         $(TOP_DIR)/3_place.odb
STAMP_INPUTS_$(TOP_LEVEL)-route = flow/top/5_route.tcl $(TOP_FLOW) $(TOP_SDC) $(TOP_ROUTER_SETTINGS) $(TOP_LANE_VIEWS) \
                         $(TOP_DIR)/4_cts.odb
STAMP_INPUTS_$(TOP_LEVEL)-final = flow/top/6_final.tcl $(TOP_FLOW) $(TOP_SDC) $(TOP_ROUTER_SETTINGS) $(TOP_LANE_VIEWS) \
                         $(TOP_DIR)/5_route.odb
STAMP_SETTINGS_$(TOP_LEVEL)-cts   = $(PNR_VERSION) threads $(TOP_THREADS) corners slow fast
STAMP_SETTINGS_$(TOP_LEVEL)-route = $(PNR_VERSION) threads $(TOP_THREADS) corners slow fast
STAMP_SETTINGS_$(TOP_LEVEL)-final = $(PNR_VERSION) threads $(TOP_THREADS) corners slow fast

$(STAMPS)/$(TOP_LEVEL)-cts.sha:   $(TOP_DIR)/3_place.odb $(TOP_LANE_VIEWS)
$(STAMPS)/$(TOP_LEVEL)-route.sha: $(TOP_DIR)/4_cts.odb
$(STAMPS)/$(TOP_LEVEL)-final.sha: $(TOP_DIR)/5_route.odb

$(TOP_DIR)/4_cts.odb: $(STAMPS)/$(TOP_LEVEL)-cts.sha
	$(call run_stage,flow/top/4_cts.tcl,$(TOP_STAGE_ENV))

$(TOP_DIR)/5_route.odb: $(STAMPS)/$(TOP_LEVEL)-route.sha
	$(call run_stage,flow/top/5_route.tcl,$(TOP_STAGE_ENV))

$(TOP_DIR)/6_final.odb: $(STAMPS)/$(TOP_LEVEL)-final.sha
	$(call run_stage,flow/top/6_final.tcl,$(TOP_STAGE_ENV))

$(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.spef: $(TOP_DIR)/6_final.odb

# ------------------------------------------------------------------
# Hold ECO
# ------------------------------------------------------------------

# The ECO times the routed top in every mode and repairs hold where it
# is short. Where nothing is short it changes nothing, but it still
# writes the database, the routed netlist and the extracted SPEF from
# which the GDS and the views are made.
STAMP_INPUTS_$(TOP_LEVEL)-eco   = flow/top/7_eco.tcl $(TOP_FLOW) $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_CAPTURE_SDC) $(TOP_ROUTER_SETTINGS) \
                         $(TOP_LANE_VIEWS) $(TOP_DIR)/6_final.odb
STAMP_SETTINGS_$(TOP_LEVEL)-eco = $(PNR_VERSION) threads $(TOP_THREADS) corners slow fast, modes func shift capture

$(STAMPS)/$(TOP_LEVEL)-eco.sha: $(TOP_DIR)/6_final.odb

$(TOP_DIR)/7_eco.odb: $(STAMPS)/$(TOP_LEVEL)-eco.sha
	$(call run_stage,flow/top/7_eco.tcl,$(TOP_STAGE_ENV))

$(TOP_DIR)/7_eco.def $(TOP_FINAL)/mfsr.v $(TOP_FINAL)/mfsr.spef: $(TOP_DIR)/7_eco.odb

# ------------------------------------------------------------------
# Abstract and timing views for the SoC
# ------------------------------------------------------------------

STAMP_INPUTS_$(TOP_LEVEL)-views   = flow/top/8_views.tcl $(TOP_FLOW) $(TOP_SDC) $(TOP_LANE_VIEWS) $(TOP_DIR)/7_eco.odb \
                           $(TOP_FINAL)/mfsr.spef
STAMP_SETTINGS_$(TOP_LEVEL)-views = $(PNR_VERSION) threads $(TOP_THREADS) corners slow typical fast, no port drivers

$(STAMPS)/$(TOP_LEVEL)-views.sha: $(TOP_DIR)/7_eco.odb

$(TOP_VIEWS) &: $(STAMPS)/$(TOP_LEVEL)-views.sha
	@for corner in slow typical fast; do \
	  echo "top routed timing view, $$corner corner"; \
	  $(TOP_STAGE_ENV) SDC_NO_DRIVERS=1 PNR_CORNER=$$corner $(PNR) -exit flow/top/8_views.tcl \
	    > $(TOP_DIR)/logs/8_views_$$corner.log 2>&1 || \
	    { tail -n 30 $(TOP_DIR)/logs/8_views_$$corner.log; exit 1; }; \
	done

# ------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------

# The top is streamed with the lane and the SRAMs as empty cells, then
# the lane's own GDS is merged in. The SRAMs have no layout in the kit
# and stay empty, as in the lane.
STAMP_INPUTS_$(TOP_LEVEL)-gds   = scripts/stream_gds.py scripts/merge_gds.py $(TOP_DIR)/7_eco.def $(STAMPS)/kit.sha \
                         $(LANE_GDS_CELLS) $(PLATFORM)/KLayout/asap7.lyt $(LANE_FINAL)/mfsr_lane.lef \
                         $(LANE_FINAL)/mfsr_lane.gds
STAMP_SETTINGS_$(TOP_LEVEL)-gds = $(KLAYOUT_VERSION)

$(STAMPS)/$(TOP_LEVEL)-gds.sha: $(TOP_DIR)/7_eco.odb $(LANE_FINAL)/mfsr_lane.gds

$(TOP_FINAL)/mfsr.gds: $(STAMPS)/$(TOP_LEVEL)-gds.sha
	@mkdir -p $(@D)
	$(KLAYOUT) -zz -r scripts/stream_gds.py -rd def=$(TOP_DIR)/7_eco.def -rd out=$(@:.gds=.cells.gds) \
	  -rd lefs="$(wildcard $(KIT)/lef/*tech*.lef) $(wildcard $(KIT)/lef/asap7sc7p5t_28_*.lef) $(wildcard $(KIT)/lef/fakeram*.lef) $(LANE_FINAL)/mfsr_lane.lef" \
	  -rd gds="$(LANE_GDS_CELLS)" -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd empty='^(fakeram.*|mfsr_lane)$$' \
	  > $(TOP_DIR)/logs/stream_gds.log 2>&1 || { tail -n 20 $(TOP_DIR)/logs/stream_gds.log; exit 1; }
	$(KLAYOUT) -zz -r scripts/merge_gds.py -rd top=$(@:.gds=.cells.gds) -rd blocks=$(LANE_FINAL)/mfsr_lane.gds -rd out=$@ \
	  >> $(TOP_DIR)/logs/stream_gds.log 2>&1 || { tail -n 20 $(TOP_DIR)/logs/stream_gds.log; exit 1; }
	@rm -f $(@:.gds=.cells.gds)
	@grep -E '^(stream|merge)_gds:' $(TOP_DIR)/logs/stream_gds.log

# ------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------

STAMP_INPUTS_picture-$(TOP_LEVEL)-final   = scripts/layout_picture.tcl $(TOP_DIR)/7_eco.def $(LANE_FINAL)/mfsr_lane.lef
STAMP_SETTINGS_picture-$(TOP_LEVEL)-final = width $(PICTURE_WIDTH) drawn $(PICTURE_DRAWN)

$(STAMPS)/picture-$(TOP_LEVEL)-final.sha: $(TOP_DIR)/7_eco.odb

$(TOP_FINAL)/mfsr.png: $(STAMPS)/picture-$(TOP_LEVEL)-final.sha
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_KIT=$(KIT) PICTURE_WIDTH=$(PICTURE_DRAWN) \
	  PICTURE_BLOCKS=$(LANE_FINAL)/mfsr_lane.lef PICTURE_DEF=$(TOP_DIR)/7_eco.def PICTURE_PNG=$(@:.png=.full.png) \
	  $(OPENROAD) -exit scripts/layout_picture.tcl > $(TOP_DIR)/logs/picture_final.log 2>&1 || \
	  { tail -n 20 $(TOP_DIR)/logs/picture_final.log; exit 1; }
	$(MAGICK) $(@:.png=.full.png) -resize $(PICTURE_WIDTH)x -colors 32 PNG8:$@
	@rm -f $(@:.png=.full.png)
	@echo "picture $@, $$(stat -c %s $@) bytes"

STAMP_INPUTS_picture-$(TOP_LEVEL)-spares   = scripts/layout_picture.tcl $(TOP_DIR)/7_eco.def $(LANE_FINAL)/mfsr_lane.lef
STAMP_SETTINGS_picture-$(TOP_LEVEL)-spares = width $(PICTURE_WIDTH) drawn $(PICTURE_DRAWN) mark spare_*

$(STAMPS)/picture-$(TOP_LEVEL)-spares.sha: $(TOP_DIR)/7_eco.odb

$(TOP_FINAL)/mfsr_spares.png: $(STAMPS)/picture-$(TOP_LEVEL)-spares.sha
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_KIT=$(KIT) PICTURE_WIDTH=$(PICTURE_DRAWN) PICTURE_MARK='spare_*' \
	  PICTURE_BLOCKS=$(LANE_FINAL)/mfsr_lane.lef PICTURE_DEF=$(TOP_DIR)/7_eco.def PICTURE_PNG=$(@:.png=.full.png) \
	  $(OPENROAD) -exit scripts/layout_picture.tcl > $(TOP_DIR)/logs/picture_spares.log 2>&1 || \
	  { tail -n 20 $(TOP_DIR)/logs/picture_spares.log; exit 1; }
	$(MAGICK) $(@:.png=.full.png) -resize $(PICTURE_WIDTH)x -colors 32 PNG8:$@
	@rm -f $(@:.png=.full.png)
	@echo "picture $@, $$(stat -c %s $@) bytes"
