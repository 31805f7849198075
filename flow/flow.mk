# ------------------------------------------------------------------
# flow.mk : layout stages, abstract, pictures and checks
# ------------------------------------------------------------------

# Included by the root Makefile after the tool include, which names the
# router (PNR). Pictures are drawn by OpenROAD, which reads DEF only.
OPENROAD ?= openroad
MAGICK   ?= magick
PYTHON   ?= python3
KLAYOUT  ?= klayout

# TOP_LEVEL=compact lays out the compact top from the top's scripts with
# the settings of flow/compact, in a folder of its own
TOP_LEVEL     ?= top
ifeq ($(filter top compact,$(TOP_LEVEL)),)
$(error TOP_LEVEL is top or compact, not '$(TOP_LEVEL)')
endif
TOP_CONFIG    := $(if $(filter compact,$(TOP_LEVEL)),mfsr_compact,mfsr)
TOP_SETTINGS_FILES := $(if $(filter compact,$(TOP_LEVEL)),flow/compact/config.tcl $(wildcard flow/compact/pin_places.tcl))

PNR_DIR       := $(BUILD)/pnr
LANE_DIR      := $(PNR_DIR)/lane
TOP_DIR       := $(PNR_DIR)/$(TOP_LEVEL)
LANE_NETLIST  := $(BUILD)/synth/mfsr_lane/netlist.v
TOP_NETLIST   := $(BUILD)/synth/mfsr/netlist.v
LANE_VIEWS    := $(LANE_DIR)/mfsr_lane.lef $(LANE_DIR)/mfsr_lane.lib \
                 $(LANE_DIR)/mfsr_lane_typical.lib $(LANE_DIR)/mfsr_lane_fast.lib
LANE_FINAL    := $(LANE_DIR)/final
LANE_ROUTED_VIEWS := $(LANE_FINAL)/mfsr_lane.lef $(LANE_FINAL)/mfsr_lane.lib \
                 $(LANE_FINAL)/mfsr_lane_typical.lib $(LANE_FINAL)/mfsr_lane_fast.lib
PNR_THREADS   := 8
LANE_THREADS  := 8
LANE_STAGE_ENV = PNR_THREADS=$(LANE_THREADS)
PICTURE_WIDTH := 1200
PICTURE_DRAWN := 4800

export KIT_DIR := $(KIT)
export PNR_DIR LANE_NETLIST TOP_NETLIST PNR_THREADS
export TOP_SETTINGS := $(if $(filter compact,$(TOP_LEVEL)),$(abspath flow/compact/config.tcl))

PNR_VERSION = $(shell $(PNR) -version 2>&1 | head -n 1)

FLOW_COMMON := flow/common/settings.tcl flow/common/checks.tcl flow/common/scan.tcl flow/common/spares.tcl
LANE_FLOW   := flow/lane/config.tcl flow/lane/pin_places.tcl $(FLOW_COMMON)
TOP_FLOW    := flow/top/config.tcl flow/top/pin_places.tcl $(FLOW_COMMON) $(TOP_SETTINGS_FILES)

# Each stage runs one script under a content stamp, logs beside its
# database and shows the tail of the log where it fails.
define run_stage
	@mkdir -p $(dir $@)logs
	@test -n "$(PNR)" || { echo "PNR is not set: the tool include defines it"; exit 1; }
	$(2) $(PNR) -exit $(1) > $(dir $@)logs/$(basename $(notdir $(1))).log 2>&1 || \
	  { tail -n 30 $(dir $@)logs/$(basename $(notdir $(1))).log; exit 1; }
	@grep -E '^(lane|top|compact) [0-9]_[a-z_]+: ' $(dir $@)logs/$(basename $(notdir $(1))).log || true
endef

.PHONY: place-lane-global place-lane abstract-lane place-top pictures
.PHONY: cts-lane route-lane final-lane lane
.PHONY: check-floorplan check-floorplan-global check-stage-fails check-route-fails

# ------------------------------------------------------------------
# Lane
# ------------------------------------------------------------------

place-lane-global: $(LANE_DIR)/2_place_global.odb
place-lane:        $(LANE_DIR)/3_place.odb
abstract-lane:     $(LANE_VIEWS)

STAMP_INPUTS_lane-floorplan     = flow/lane/1_floorplan.tcl $(LANE_FLOW) $(LANE_SDC) $(LANE_NETLIST) $(STAMPS)/kit.sha
STAMP_INPUTS_lane-place_global  = flow/lane/2_place_global.tcl $(LANE_FLOW) $(LANE_SDC) $(LANE_DIR)/1_floorplan.odb
STAMP_INPUTS_lane-place         = flow/lane/3_place.tcl $(LANE_FLOW) $(LANE_SDC) $(LANE_DIR)/2_place_global.odb
STAMP_INPUTS_lane-abstract      = flow/lane/4_abstract.tcl $(LANE_FLOW) $(LANE_SDC) $(LANE_DIR)/3_place.odb
STAMP_SETTINGS_lane-floorplan    = $(PNR_VERSION) threads $(LANE_THREADS)
STAMP_SETTINGS_lane-place_global = $(PNR_VERSION) threads $(LANE_THREADS)
STAMP_SETTINGS_lane-place        = $(PNR_VERSION) threads $(LANE_THREADS)
STAMP_SETTINGS_lane-abstract     = $(PNR_VERSION) threads $(LANE_THREADS) corners slow typical fast, no port drivers

$(STAMPS)/lane-floorplan.sha:    $(LANE_NETLIST) $(APPROVED)
$(STAMPS)/lane-place_global.sha: $(LANE_DIR)/1_floorplan.odb
$(STAMPS)/lane-place.sha:        $(LANE_DIR)/2_place_global.odb
$(STAMPS)/lane-abstract.sha:     $(LANE_DIR)/3_place.odb

$(LANE_DIR)/1_floorplan.odb: $(STAMPS)/lane-floorplan.sha
	$(call run_stage,flow/lane/1_floorplan.tcl,$(LANE_STAGE_ENV))

$(LANE_DIR)/2_place_global.odb: $(STAMPS)/lane-place_global.sha
	$(call run_stage,flow/lane/2_place_global.tcl,$(LANE_STAGE_ENV))

$(LANE_DIR)/3_place.odb: $(STAMPS)/lane-place.sha
	$(call run_stage,flow/lane/3_place.tcl,$(LANE_STAGE_ENV))

# The timing views are written without port drivers, which they would
# otherwise count into every arc, and one corner to a session. The slow
# view also brings the abstract.
$(LANE_VIEWS) &: $(STAMPS)/lane-abstract.sha
	@mkdir -p $(LANE_DIR)/logs
	@for corner in slow typical fast; do \
	  echo "lane timing view, $$corner corner"; \
	  $(LANE_STAGE_ENV) SDC_NO_DRIVERS=1 PNR_CORNER=$$corner $(PNR) -exit flow/lane/4_abstract.tcl \
	    > $(LANE_DIR)/logs/4_abstract_$$corner.log 2>&1 || \
	    { tail -n 30 $(LANE_DIR)/logs/4_abstract_$$corner.log; exit 1; }; \
	done

# ------------------------------------------------------------------
# Lane: clock tree, routing and final views
# ------------------------------------------------------------------

cts-lane:   $(LANE_DIR)/4_cts.odb
route-lane: $(LANE_DIR)/5_route.odb
final-lane: $(LANE_DIR)/6_final.odb $(LANE_ROUTED_VIEWS) $(LANE_FINAL)/mfsr_lane.gds $(LANE_FINAL)/mfsr_lane.png $(LANE_FINAL)/mfsr_lane_spares.png
lane:       final-lane

STAMP_INPUTS_lane-cts      = flow/lane/4_cts.tcl $(LANE_FLOW) $(LANE_SDC) $(LANE_DIR)/3_place.odb
STAMP_INPUTS_lane-route    = flow/lane/5_route.tcl $(LANE_FLOW) $(LANE_SDC) $(LANE_DIR)/4_cts.odb
STAMP_INPUTS_lane-final    = flow/lane/6_final.tcl $(LANE_FLOW) $(LANE_SDC) $(LANE_DIR)/5_route.odb
STAMP_INPUTS_lane-views    = flow/lane/6_abstract.tcl $(LANE_FLOW) $(LANE_SDC) $(LANE_DIR)/6_final.odb \
                             $(LANE_DIR)/6_final.def signoff/mfsr_lane.toml signoff/mfsr_lane.limits.toml
STAMP_INPUTS_lane-gds      = scripts/stream_gds.py $(LANE_DIR)/6_final.def $(STAMPS)/kit.sha \
                             $(LANE_GDS_CELLS) $(PLATFORM)/KLayout/asap7.lyt
STAMP_INPUTS_picture-final = scripts/layout_picture.tcl $(LANE_DIR)/6_final.def
STAMP_SETTINGS_lane-cts      = $(PNR_VERSION) threads $(LANE_THREADS) corners slow fast
STAMP_SETTINGS_lane-route    = $(PNR_VERSION) threads $(LANE_THREADS) corners slow fast
STAMP_SETTINGS_lane-final    = $(PNR_VERSION) threads $(LANE_THREADS) corners slow fast
STAMP_SETTINGS_lane-views    = $(PNR_VERSION) threads $(LANE_THREADS) corners slow typical fast, no port drivers, sign-off extraction
STAMP_SETTINGS_lane-gds      = $(KLAYOUT_VERSION)
STAMP_SETTINGS_picture-final = width $(PICTURE_WIDTH) drawn $(PICTURE_DRAWN)

LANE_GDS_CELLS  = $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_VERSION = $(shell $(KLAYOUT) -v 2>&1 | head -n 1)

$(STAMPS)/lane-cts.sha:      $(LANE_DIR)/3_place.odb
$(STAMPS)/lane-route.sha:    $(LANE_DIR)/4_cts.odb
$(STAMPS)/lane-final.sha:    $(LANE_DIR)/5_route.odb
$(STAMPS)/lane-views.sha:    $(LANE_DIR)/6_final.odb
$(STAMPS)/lane-gds.sha:      $(LANE_DIR)/6_final.odb
$(STAMPS)/picture-final.sha: $(LANE_DIR)/6_final.odb

$(LANE_DIR)/4_cts.odb: $(STAMPS)/lane-cts.sha
	$(call run_stage,flow/lane/4_cts.tcl,$(LANE_STAGE_ENV))

$(LANE_DIR)/5_route.odb: $(STAMPS)/lane-route.sha
	$(call run_stage,flow/lane/5_route.tcl,$(LANE_STAGE_ENV))

# The final stage also writes the routed netlist and the extracted SPEF
$(LANE_DIR)/6_final.odb: $(STAMPS)/lane-final.sha
	$(call run_stage,flow/lane/6_final.tcl,$(LANE_STAGE_ENV))

$(LANE_DIR)/6_final.def $(LANE_FINAL)/mfsr_lane.spef: $(LANE_DIR)/6_final.odb

# The routed views are timed on the sign-off's own extraction of the
# lane, one corner to a session as for the placed views. The layout
# tools' extraction gave 9% more wire capacitance than the sign-off's on
# the same lane, so views written on it timed the lane's boundary paths
# apart from the lane's sign-off.
LANE_EXTRACTION := $(LANE_DIR)/signoff_extraction

$(LANE_ROUTED_VIEWS) &: $(STAMPS)/lane-views.sha $(LANE_FINAL)/mfsr_lane.gds
	@mkdir -p $(LANE_DIR)/logs
	signoff run signoff/mfsr_lane.toml --only parasitics --out $(LANE_EXTRACTION) \
	  > $(LANE_DIR)/logs/signoff_extraction.log 2>&1 || { tail -n 20 $(LANE_DIR)/logs/signoff_extraction.log; exit 1; }
	@for pair in slow:SS typical:TT fast:FF; do \
	  corner=$${pair%:*}; spef=$(LANE_EXTRACTION)/parasitics/$${pair#*:}.spef; \
	  test -s $$spef || { echo "no sign-off extraction $$spef"; exit 1; }; \
	  echo "lane routed timing view, $$corner corner, from $$spef"; \
	  $(LANE_STAGE_ENV) SDC_NO_DRIVERS=1 PNR_CORNER=$$corner VIEW_SPEF=$$spef $(PNR) -exit flow/lane/6_abstract.tcl \
	    > $(LANE_DIR)/logs/6_abstract_$$corner.log 2>&1 || \
	    { tail -n 30 $(LANE_DIR)/logs/6_abstract_$$corner.log; exit 1; }; \
	done

# The SRAMs have no layout in the kit, so their cells stay empty and the
# sign-off takes them as black boxes.
$(LANE_FINAL)/mfsr_lane.gds: $(STAMPS)/lane-gds.sha
	@mkdir -p $(@D)
	$(KLAYOUT) -zz -r scripts/stream_gds.py -rd def=$(LANE_DIR)/6_final.def -rd out=$@ \
	  -rd lefs="$(wildcard $(KIT)/lef/*tech*.lef) $(wildcard $(KIT)/lef/asap7sc7p5t_28_*.lef) $(wildcard $(KIT)/lef/fakeram*.lef)" \
	  -rd gds="$(LANE_GDS_CELLS)" -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd empty='^fakeram' \
	  > $(LANE_DIR)/logs/stream_gds.log 2>&1 || { tail -n 20 $(LANE_DIR)/logs/stream_gds.log; exit 1; }
	@grep '^stream_gds:' $(LANE_DIR)/logs/stream_gds.log

$(LANE_FINAL)/mfsr_lane.png: $(STAMPS)/picture-final.sha
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_KIT=$(KIT) PICTURE_WIDTH=$(PICTURE_DRAWN) \
	  PICTURE_DEF=$(LANE_DIR)/6_final.def PICTURE_PNG=$(@:.png=.full.png) \
	  $(OPENROAD) -exit scripts/layout_picture.tcl > $(LANE_DIR)/logs/picture_final.log 2>&1 || \
	  { tail -n 20 $(LANE_DIR)/logs/picture_final.log; exit 1; }
	$(MAGICK) $(@:.png=.full.png) -resize $(PICTURE_WIDTH)x -colors 32 PNG8:$@
	@rm -f $(@:.png=.full.png)
	@echo "picture $@, $$(stat -c %s $@) bytes"

# The spare groups are drawn in a colour of their own, without signal
# wires, to show where the specification puts them.
STAMP_INPUTS_picture-lane-spares   = scripts/layout_picture.tcl $(LANE_DIR)/6_final.def
STAMP_SETTINGS_picture-lane-spares = width $(PICTURE_WIDTH) drawn $(PICTURE_DRAWN) mark spare_*

$(STAMPS)/picture-lane-spares.sha: $(LANE_DIR)/6_final.odb

$(LANE_FINAL)/mfsr_lane_spares.png: $(STAMPS)/picture-lane-spares.sha
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_KIT=$(KIT) PICTURE_WIDTH=$(PICTURE_DRAWN) PICTURE_MARK='spare_*' \
	  PICTURE_DEF=$(LANE_DIR)/6_final.def PICTURE_PNG=$(@:.png=.full.png) \
	  $(OPENROAD) -exit scripts/layout_picture.tcl > $(LANE_DIR)/logs/picture_spares.log 2>&1 || \
	  { tail -n 20 $(LANE_DIR)/logs/picture_spares.log; exit 1; }
	$(MAGICK) $(@:.png=.full.png) -resize $(PICTURE_WIDTH)x -colors 32 PNG8:$@
	@rm -f $(@:.png=.full.png)
	@echo "picture $@, $$(stat -c %s $@) bytes"

# ------------------------------------------------------------------
# Top
# ------------------------------------------------------------------

place-top: $(TOP_DIR)/3_place.odb $(LANE_VIEWS)

STAMP_INPUTS_$(TOP_LEVEL)-floorplan     = flow/top/1_floorplan.tcl $(TOP_FLOW) $(TOP_SDC) $(TOP_NETLIST) $(STAMPS)/kit.sha \
                                 $(LANE_DIR)/mfsr_lane.lef $(LANE_DIR)/mfsr_lane.lib
STAMP_INPUTS_$(TOP_LEVEL)-place_global  = flow/top/2_place_global.tcl $(TOP_FLOW) $(TOP_SDC) $(LANE_DIR)/mfsr_lane.lib \
                                 $(TOP_DIR)/1_floorplan.odb
STAMP_INPUTS_$(TOP_LEVEL)-place         = flow/top/3_place.tcl $(TOP_FLOW) $(TOP_SDC) $(LANE_DIR)/mfsr_lane.lib \
                                 $(TOP_DIR)/2_place_global.odb
STAMP_SETTINGS_$(TOP_LEVEL)-floorplan    = $(PNR_VERSION) threads $(TOP_THREADS)
STAMP_SETTINGS_$(TOP_LEVEL)-place_global = $(PNR_VERSION) threads $(TOP_THREADS)
STAMP_SETTINGS_$(TOP_LEVEL)-place        = $(PNR_VERSION) threads $(TOP_THREADS)

$(STAMPS)/$(TOP_LEVEL)-floorplan.sha:    $(TOP_NETLIST) $(APPROVED) $(LANE_DIR)/mfsr_lane.lef $(LANE_DIR)/mfsr_lane.lib
$(STAMPS)/$(TOP_LEVEL)-place_global.sha: $(TOP_DIR)/1_floorplan.odb
$(STAMPS)/$(TOP_LEVEL)-place.sha:        $(TOP_DIR)/2_place_global.odb

$(TOP_DIR)/1_floorplan.odb: $(STAMPS)/$(TOP_LEVEL)-floorplan.sha
	$(call run_stage,flow/top/1_floorplan.tcl)

$(TOP_DIR)/2_place_global.odb: $(STAMPS)/$(TOP_LEVEL)-place_global.sha
	$(call run_stage,flow/top/2_place_global.tcl)

$(TOP_DIR)/3_place.odb: $(STAMPS)/$(TOP_LEVEL)-place.sha
	$(call run_stage,flow/top/3_place.tcl)

# ------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------

pictures: $(LANE_DIR)/3_place.png $(TOP_DIR)/3_place.png

STAMP_INPUTS_picture-lane   = scripts/layout_picture.tcl $(LANE_DIR)/3_place.def
STAMP_INPUTS_picture-$(TOP_LEVEL)    = scripts/layout_picture.tcl $(TOP_DIR)/3_place.def $(LANE_DIR)/mfsr_lane.lef
STAMP_SETTINGS_picture-lane = width $(PICTURE_WIDTH) drawn $(PICTURE_DRAWN)
STAMP_SETTINGS_picture-$(TOP_LEVEL)  = width $(PICTURE_WIDTH) drawn $(PICTURE_DRAWN)

$(STAMPS)/picture-lane.sha: $(LANE_DIR)/3_place.odb
$(STAMPS)/picture-$(TOP_LEVEL).sha:  $(TOP_DIR)/3_place.odb $(LANE_DIR)/mfsr_lane.lef

# The LEFs are listed when the picture is drawn, since the kit may not
# exist yet when make reads this file. OpenROAD leaves out cells under a
# few pixels, so the picture is drawn four times wider, then scaled down
# and cut to 32 colours by ImageMagick to stay small enough to commit.
$(PNR_DIR)/%/3_place.png: $(STAMPS)/picture-%.sha
	QT_QPA_PLATFORM=offscreen PICTURE_KIT=$(KIT) PICTURE_WIDTH=$(PICTURE_DRAWN) \
	  PICTURE_BLOCKS="$(if $(filter-out lane,$*),$(LANE_DIR)/mfsr_lane.lef)" \
	  PICTURE_DEF=$(PNR_DIR)/$*/3_place.def PICTURE_PNG=$(@:.png=.full.png) \
	  $(OPENROAD) -exit scripts/layout_picture.tcl > $(PNR_DIR)/$*/logs/picture.log 2>&1 || \
	  { tail -n 20 $(PNR_DIR)/$*/logs/picture.log; exit 1; }
	$(MAGICK) $(@:.png=.full.png) -resize $(PICTURE_WIDTH)x -colors 32 PNG8:$@
	@rm -f $(@:.png=.full.png)
	@echo "picture $@, $$(stat -c %s $@) bytes"

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

# A copy of a good DEF with one spare group broken must fail, and on
# that group: arguments are the case, level, good DEF, fault, group and
# further check options.
define refuse_spare_fault
	@mkdir -p $(PNR_DIR)/faults
	$(PYTHON) tests/cases/spare_fault.py $(3) $(PNR_DIR)/faults/$(1).def $(4)
	@if $(PYTHON) scripts/check_floorplan.py $(2) --kit $(KIT) --pnr $(PNR_DIR) $(6) \
	  --placed $(PNR_DIR)/faults/$(1).def > $(PNR_DIR)/faults/$(1).log; then \
	  echo "check-floorplan: $(1) was not refused"; exit 1; fi
	@grep "miss: spare group $(5) " $(PNR_DIR)/faults/$(1).log || \
	  { echo "check-floorplan: $(1) was refused, but not on spare group $(5)"; \
	    tail -n 5 $(PNR_DIR)/faults/$(1).log; exit 1; }
endef

# Spare groups are checked where the layout is placed and again where it
# is finished, since the tree and repair stages may move their flip-flops.
check-floorplan: $(LANE_DIR)/3_place.odb $(TOP_DIR)/3_place.odb $(LANE_DIR)/6_final.def $(TOP_DIR)/7_eco.def
	$(PYTHON) scripts/check_floorplan.py lane --kit $(KIT) --pnr $(PNR_DIR)
	$(PYTHON) scripts/check_floorplan.py $(TOP_LEVEL) --kit $(KIT) --pnr $(PNR_DIR)
	$(PYTHON) scripts/check_floorplan.py lane --kit $(KIT) --pnr $(PNR_DIR) --placed $(LANE_DIR)/6_final.def
	$(PYTHON) scripts/check_floorplan.py $(TOP_LEVEL) --kit $(KIT) --pnr $(PNR_DIR) --placed $(TOP_DIR)/7_eco.def
	! $(PYTHON) scripts/check_floorplan.py lane --kit $(KIT) --pnr $(PNR_DIR) --placed tests/cases/lane_rotated_sram.def
	$(call refuse_spare_fault,lane_spare_moved,lane,$(LANE_DIR)/3_place.def,--move mouth2 12 0,mouth2)
	$(call refuse_spare_fault,$(TOP_LEVEL)_spare_removed,$(TOP_LEVEL),$(TOP_DIR)/3_place.def,--remove spare_regblock1_xor2,regblock1)
	$(call refuse_spare_fault,$(TOP_LEVEL)_regblock_moved,$(TOP_LEVEL),$(TOP_DIR)/3_place.def,--move regblock1 -10 0,regblock1)
	$(call refuse_spare_fault,$(TOP_LEVEL)_strip_moved,$(TOP_LEVEL),$(TOP_DIR)/3_place.def,--move west3 0 12,west3)

# CI stops after the lane's global placement, and checks it there
check-floorplan-global: $(LANE_DIR)/2_place_global.odb check-stage-fails
	$(PYTHON) scripts/check_floorplan.py lane --kit $(KIT) --pnr $(PNR_DIR) --global --placed $(LANE_DIR)/2_place_global.def
	! $(PYTHON) scripts/check_floorplan.py lane --kit $(KIT) --pnr $(PNR_DIR) --placed tests/cases/lane_rotated_sram.def
	$(call refuse_spare_fault,lane_global_spare_removed,lane,$(LANE_DIR)/2_place_global.def,--remove spare_band5_xor2,band5,--global)

# Each stage check is run once on a lane floorplan with one fault put in,
# and must refuse it. The lane's floorplan stage must also stop on an
# outline 6.2 um lower than the fixed one, whose starting utilization
# lies about 9 points above the target.
check-stage-fails: $(LANE_DIR)/1_floorplan.odb
	@mkdir -p $(PNR_DIR)/faults
	@for fault in sdc_miss unconstrained supply_pin macro_overlap macro_outside; do \
	  if FAULT=$$fault $(PNR) -exit flow/common/faults.tcl > $(PNR_DIR)/faults/$$fault.log 2>&1; then \
	    echo "check-stage-fails: $$fault was not refused"; exit 1; fi; \
	  grep -q "^clean floorplan passes" $(PNR_DIR)/faults/$$fault.log && grep -q "^check: FAIL" $(PNR_DIR)/faults/$$fault.log || \
	    { echo "check-stage-fails: $$fault ended without a check's verdict"; tail -n 5 $(PNR_DIR)/faults/$$fault.log; exit 1; }; \
	  grep "^check: FAIL" $(PNR_DIR)/faults/$$fault.log | head -n 1; \
	done
	@printf '%s\n' 'set die_area  {0 0 206.01 67.23}' 'set core_area {1.08 1.08 204.93 66.15}' \
	  > $(PNR_DIR)/faults/outline_short.tcl
	@if PNR_DIR=$(PNR_DIR)/faults/outline_short FLOW_OVERRIDES=$(PNR_DIR)/faults/outline_short.tcl \
	  $(PNR) -exit flow/lane/1_floorplan.tcl > $(PNR_DIR)/faults/outline_short.log 2>&1; then \
	  echo "check-stage-fails: outline_short was not refused"; exit 1; fi
	@grep "^check: FAIL starting utilization" $(PNR_DIR)/faults/outline_short.log || \
	  { echo "check-stage-fails: outline_short ended without the check's verdict"; \
	    tail -n 5 $(PNR_DIR)/faults/outline_short.log; exit 1; }
	@grep -v 'cfg_cfa\[0\]' flow/lane/pin_places.tcl > $(PNR_DIR)/faults/pin_place_missing.tcl
	@echo 'set pin_places $(abspath $(PNR_DIR))/faults/pin_place_missing.tcl' > $(PNR_DIR)/faults/pin_place_missing_settings.tcl
	@if PNR_DIR=$(PNR_DIR)/faults/pin_place_missing FLOW_OVERRIDES=$(PNR_DIR)/faults/pin_place_missing_settings.tcl \
	  $(PNR) -exit flow/lane/1_floorplan.tcl > $(PNR_DIR)/faults/pin_place_missing.log 2>&1; then \
	  echo "check-stage-fails: pin_place_missing was not refused"; exit 1; fi
	@grep "^check: FAIL pins without a released place" $(PNR_DIR)/faults/pin_place_missing.log || \
	  { echo "check-stage-fails: pin_place_missing ended without the check's verdict"; \
	    tail -n 5 $(PNR_DIR)/faults/pin_place_missing.log; exit 1; }
	@echo "check-stage-fails: every fault was refused"

# The routing check must refuse the routed lane with one cell moved onto
# its neighbour, and the stream must refuse a GDS without the LVT and
# SLVT cells.
check-route-fails: $(LANE_DIR)/5_route.odb $(LANE_DIR)/6_final.def
	@mkdir -p $(PNR_DIR)/faults
	@if FAULT=route_short $(PNR) -exit flow/common/faults.tcl > $(PNR_DIR)/faults/route_short.log 2>&1; then \
	  echo "check-route-fails: route_short was not refused"; exit 1; fi
	@grep -q "^clean routed lane passes" $(PNR_DIR)/faults/route_short.log && \
	  grep "^check: FAIL routing violations" $(PNR_DIR)/faults/route_short.log || \
	  { echo "check-route-fails: route_short ended without the check's verdict"; tail -n 5 $(PNR_DIR)/faults/route_short.log; exit 1; }
	@if $(KLAYOUT) -zz -r scripts/stream_gds.py -rd def=$(LANE_DIR)/6_final.def -rd out=$(PNR_DIR)/faults/missing_cells.gds \
	  -rd lefs="$(wildcard $(KIT)/lef/*tech*.lef) $(wildcard $(KIT)/lef/asap7sc7p5t_28_*.lef) $(wildcard $(KIT)/lef/fakeram*.lef)" \
	  -rd gds="$(firstword $(LANE_GDS_CELLS))" -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd empty='^fakeram' \
	  > $(PNR_DIR)/faults/missing_cells.log 2>&1; then echo "check-route-fails: missing_cells was not refused"; exit 1; fi
	@grep "^stream_gds: cells without layout" $(PNR_DIR)/faults/missing_cells.log || \
	  { echo "check-route-fails: missing_cells ended without the check's verdict"; exit 1; }
	@echo "check-route-fails: every fault was refused"

# ------------------------------------------------------------------
# Area record
# ------------------------------------------------------------------

# A top's regions (strips, channels, margins) with their cells, density
# and routing use at global route, its pins by edge and its spare groups.
# It reads a stage's database as it stands and never starts the flow.
AREA_STAGE ?= 4_cts
AREA_ROUTE ?= global

.PHONY: area-record
area-record:
	@mkdir -p $(TOP_DIR)/reports $(TOP_DIR)/logs
	AREA_DB=$(TOP_DIR)/$(AREA_STAGE).odb AREA_ROUTE=$(AREA_ROUTE) AREA_OUT=$(TOP_DIR)/reports/$(AREA_STAGE).area.rpt \
	  AREA_SPARE_LOG=$(TOP_DIR)/logs/2_place_global.log PNR_THREADS=$(TOP_THREADS) LANE_FINAL=$(LANE_FINAL) \
	  $(PNR) -exit scripts/area_record.tcl > $(TOP_DIR)/logs/area_$(AREA_STAGE).log 2>&1 || \
	  { tail -n 20 $(TOP_DIR)/logs/area_$(AREA_STAGE).log; exit 1; }
	@echo "area record $(TOP_DIR)/reports/$(AREA_STAGE).area.rpt"

# ------------------------------------------------------------------
# Housekeeping
# ------------------------------------------------------------------

.PHONY: clean-pnr
clean-pnr:
	rm -rf $(PNR_DIR) $(STAMPS)/lane-*.sha $(STAMPS)/top-*.sha $(STAMPS)/compact-*.sha $(STAMPS)/picture-*.sha
