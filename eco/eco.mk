# ------------------------------------------------------------------
# eco.mk : release 2.1 metal-only ECO on the routed 2.0 top
# ------------------------------------------------------------------

# Included by the root Makefile after the flow includes. The release 2.0
# sources stay as they are. The ECO's RTL and testbench are a patched
# copy under build/eco2/src, which the synthesis reference, the bench and
# the sign-off configuration read. The layout change is a stage on the
# routed 2.0 top that uses spare cells alone.
ECO2_DIR      := $(BUILD)/eco2
ECO2_SRC      := $(ECO2_DIR)/src
ECO2_PATCHES  := eco/eco2/rtl.patch eco/eco2/tb.patch
ECO2_COPIED   := $(sort $(wildcard rtl/*/*.sv rtl/*/*.v tb/*.sv tb/*.f model/*.sv tests/*.sh tests/*.py tests/models/*.v))
ECO2_NETLIST  := $(ECO2_DIR)/synth/netlist.v
ECO2_PNR      := $(PNR_DIR)/top_eco2
ECO2_FINAL    := $(ECO2_PNR)/final
ECO2_FLOW     := flow/top/eco_common.tcl $(TOP_FLOW)
ECO2_SDC      := $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_CAPTURE_SDC)

.PHONY: eco2-src eco2-synth eco2-top eco2 bench-eco2

eco2-src:   $(ECO2_DIR)/src.done
eco2-synth: $(ECO2_NETLIST)

# ------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------

STAMP_INPUTS_eco2-src = $(ECO2_COPIED) $(ECO2_PATCHES)

$(ECO2_DIR)/src.done: $(STAMPS)/eco2-src.sha
	rm -rf $(ECO2_SRC)
	@mkdir -p $(ECO2_SRC)
	cp --parents $(ECO2_COPIED) $(ECO2_SRC)
	for patch in $(ECO2_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO2_SRC) < $$patch || exit 1; \
	done
	@touch $@

# Every run of the bench on the patched RTL, the ERROR run among them
bench-eco2: $(ECO2_DIR)/src.done
	cd $(ECO2_SRC) && tests/run_bench.sh

# ------------------------------------------------------------------
# ECO stages on the routed top
# ------------------------------------------------------------------

# 9_eco2 wires the change from spares on the routed 2.0 top and times it
# before routing, 9_eco2_route routes the changed nets in a scratch
# session with every other net held, the splice copies their wiring into
# the patched DEF, and 9_eco2_final checks and times the result and
# writes its database, netlist and SPEF.
ECO2_ROUTER_SETTINGS := tools/eco_router_settings.tcl
ECO2_STAGE_ENV = $(TOP_STAGE_ENV) ECO_DIR=$(ECO2_PNR) ECO_ROUTER_SETTINGS=$(ECO2_ROUTER_SETTINGS)

STAMP_INPUTS_eco2-patch   = flow/top/9_eco2.tcl $(ECO2_FLOW) $(ECO2_SDC) $(TOP_ROUTER_SETTINGS) $(TOP_LANE_VIEWS) \
                            $(TOP_DIR)/7_eco.odb $(TOP_FINAL)/mfsr.spef
STAMP_SETTINGS_eco2-patch = $(PNR_VERSION) threads $(TOP_THREADS) corners slow fast, modes func shift capture
STAMP_INPUTS_eco2-route   = flow/top/9_eco2_route.tcl $(ECO2_FLOW) $(ECO2_ROUTER_SETTINGS) $(ECO2_PNR)/9_eco2_patched.def \
                            $(ECO2_PNR)/changed_nets.txt $(LANE_FINAL)/mfsr_lane.lef
STAMP_SETTINGS_eco2-route = $(PNR_VERSION) threads $(TOP_THREADS)
STAMP_INPUTS_eco2-splice  = scripts/splice_def.py $(ECO2_PNR)/9_eco2_patched.def $(ECO2_PNR)/9_eco2_routed.def \
                            $(ECO2_PNR)/changed_nets.txt
STAMP_INPUTS_eco2-final   = flow/top/9_eco2_final.tcl $(ECO2_FLOW) $(ECO2_SDC) $(ECO2_ROUTER_SETTINGS) $(TOP_LANE_VIEWS) $(ECO2_PNR)/9_eco2.def \
                            $(ECO2_PNR)/spares_used.txt
STAMP_SETTINGS_eco2-final = $(PNR_VERSION) threads $(TOP_THREADS) corners slow fast, modes func shift capture

$(STAMPS)/eco2-patch.sha:  $(TOP_DIR)/7_eco.odb $(TOP_FINAL)/mfsr.spef
$(STAMPS)/eco2-route.sha:  $(ECO2_PNR)/9_eco2_patched.odb
$(STAMPS)/eco2-splice.sha: $(ECO2_PNR)/9_eco2_routed.def
$(STAMPS)/eco2-final.sha:  $(ECO2_PNR)/9_eco2.def

$(ECO2_PNR)/9_eco2_patched.odb: $(STAMPS)/eco2-patch.sha
	$(call run_stage,flow/top/9_eco2.tcl,$(ECO2_STAGE_ENV))

$(ECO2_PNR)/9_eco2_patched.def $(ECO2_PNR)/changed_nets.txt $(ECO2_PNR)/spares_used.txt: $(ECO2_PNR)/9_eco2_patched.odb

$(ECO2_PNR)/9_eco2_routed.def: $(STAMPS)/eco2-route.sha
	$(call run_stage,flow/top/9_eco2_route.tcl,$(ECO2_STAGE_ENV))

$(ECO2_PNR)/9_eco2.def: $(STAMPS)/eco2-splice.sha
	$(PYTHON) scripts/splice_def.py --base $(ECO2_PNR)/9_eco2_patched.def --routed $(ECO2_PNR)/9_eco2_routed.def \
	  --nets $(ECO2_PNR)/changed_nets.txt --out $@

$(ECO2_PNR)/9_eco2.odb: $(STAMPS)/eco2-final.sha
	$(call run_stage,flow/top/9_eco2_final.tcl,$(ECO2_STAGE_ENV))

$(ECO2_FINAL)/mfsr.v $(ECO2_FINAL)/mfsr.spef: $(ECO2_PNR)/9_eco2.odb

$(ECO2_PNR)/changed_wires.txt: $(ECO2_PNR)/9_eco2_routed.def

eco2-top: $(ECO2_PNR)/9_eco2.odb

# ------------------------------------------------------------------
# GDS, views and pictures of the ECO top
# ------------------------------------------------------------------

ECO2_VIEWS := $(ECO2_FINAL)/mfsr.lef $(ECO2_FINAL)/mfsr_slow.lib $(ECO2_FINAL)/mfsr_typical.lib $(ECO2_FINAL)/mfsr_fast.lib

STAMP_INPUTS_eco2-views   = flow/top/9_eco2_views.tcl $(TOP_FLOW) $(TOP_SDC) $(TOP_LANE_VIEWS) $(ECO2_PNR)/9_eco2.odb \
                            $(ECO2_FINAL)/mfsr.spef
STAMP_SETTINGS_eco2-views = $(PNR_VERSION) threads $(TOP_THREADS) corners slow typical fast, no port drivers

$(STAMPS)/eco2-views.sha: $(ECO2_PNR)/9_eco2.odb

$(ECO2_VIEWS) &: $(STAMPS)/eco2-views.sha
	@for corner in slow typical fast; do \
	  echo "ECO top routed timing view, $$corner corner"; \
	  $(ECO2_STAGE_ENV) SDC_NO_DRIVERS=1 PNR_CORNER=$$corner $(PNR) -exit flow/top/9_eco2_views.tcl \
	    > $(ECO2_PNR)/logs/9_eco2_views_$$corner.log 2>&1 || \
	    { tail -n 30 $(ECO2_PNR)/logs/9_eco2_views_$$corner.log; exit 1; }; \
	done

STAMP_INPUTS_eco2-gds   = scripts/stream_gds.py scripts/merge_gds.py $(ECO2_PNR)/9_eco2.def $(STAMPS)/kit.sha \
                          $(LANE_GDS_CELLS) $(PLATFORM)/KLayout/asap7.lyt $(LANE_FINAL)/mfsr_lane.lef \
                          $(LANE_FINAL)/mfsr_lane.gds
STAMP_SETTINGS_eco2-gds = $(KLAYOUT_VERSION)

$(STAMPS)/eco2-gds.sha: $(ECO2_PNR)/9_eco2.def $(LANE_FINAL)/mfsr_lane.gds

$(ECO2_FINAL)/mfsr.gds: $(STAMPS)/eco2-gds.sha
	@mkdir -p $(@D) $(ECO2_PNR)/logs
	$(KLAYOUT) -zz -r scripts/stream_gds.py -rd def=$(ECO2_PNR)/9_eco2.def -rd out=$(@:.gds=.cells.gds) \
	  -rd lefs="$(wildcard $(KIT)/lef/*tech*.lef) $(wildcard $(KIT)/lef/asap7sc7p5t_28_*.lef) $(wildcard $(KIT)/lef/fakeram*.lef) $(LANE_FINAL)/mfsr_lane.lef" \
	  -rd gds="$(LANE_GDS_CELLS)" -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd empty='^(fakeram.*|mfsr_lane)$$' \
	  > $(ECO2_PNR)/logs/stream_gds.log 2>&1 || { tail -n 20 $(ECO2_PNR)/logs/stream_gds.log; exit 1; }
	$(KLAYOUT) -zz -r scripts/merge_gds.py -rd top=$(@:.gds=.cells.gds) -rd blocks=$(LANE_FINAL)/mfsr_lane.gds -rd out=$@ \
	  >> $(ECO2_PNR)/logs/stream_gds.log 2>&1 || { tail -n 20 $(ECO2_PNR)/logs/stream_gds.log; exit 1; }
	@rm -f $(@:.gds=.cells.gds)
	@grep -E '^(stream|merge)_gds:' $(ECO2_PNR)/logs/stream_gds.log

# The register block's corner of the ECO top, with the spare cells that
# the change uses boxed and the wiring of its changed nets drawn over it
# (doc/images/eco2_corner.png)
ECO2_PICTURE_AREA := 14 174 40 258.66

STAMP_INPUTS_picture-eco2   = scripts/eco_picture.tcl $(ECO2_PNR)/9_eco2.def $(ECO2_PNR)/spares_used.txt \
                              $(ECO2_PNR)/changed_wires.txt $(LANE_FINAL)/mfsr_lane.lef
STAMP_SETTINGS_picture-eco2 = area $(ECO2_PICTURE_AREA)

$(STAMPS)/picture-eco2.sha: $(ECO2_PNR)/9_eco2.def

$(ECO2_FINAL)/eco2_corner.png: $(STAMPS)/picture-eco2.sha
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_KIT=$(KIT) PICTURE_BLOCKS=$(LANE_FINAL)/mfsr_lane.lef \
	  PICTURE_DEF=$(ECO2_PNR)/9_eco2.def PICTURE_PNG=$(@:.png=.full.png) PICTURE_AREA="$(ECO2_PICTURE_AREA)" \
	  PICTURE_CELLS=$(ECO2_PNR)/spares_used.txt PICTURE_WIRES=$(ECO2_PNR)/changed_wires.txt \
	  $(OPENROAD) -exit scripts/eco_picture.tcl > $(ECO2_PNR)/logs/picture_corner.log 2>&1 || \
	  { tail -n 20 $(ECO2_PNR)/logs/picture_corner.log; exit 1; }
	$(MAGICK) $(@:.png=.full.png) -fill cyan -stroke none -draw "$$(tr '\n' ' ' < $(@:.png=.full.wires))" \
	  -fill none -stroke yellow -strokewidth 8 -draw "$$(tr '\n' ' ' < $(@:.png=.full.cells))" \
	  -resize 450x -colors 32 PNG8:$@
	@rm -f $(@:.png=.full.png) $(@:.png=.full.cells) $(@:.png=.full.wires)
	@echo "picture $@, $$(stat -c %s $@) bytes"

eco2: eco2-top $(ECO2_FINAL)/mfsr.gds $(ECO2_VIEWS) $(ECO2_FINAL)/eco2_corner.png

# ------------------------------------------------------------------
# Own checks on the ECO layout
# ------------------------------------------------------------------

.PHONY: eco2-checks eco2-scan-check eco2-flat-timing eco2-count eco2-floorplan eco2-reset-x

# Scan shift through every chain of the ECO top, with the lanes' chains
# on the 2.0 lane netlist
STAMP_INPUTS_scan-eco2   = $(SCAN_SOURCES) $(ECO2_PNR)/9_eco2.def $(LANE_FINAL)/mfsr_lane.lef $(STAMPS)/kit.sha
STAMP_SETTINGS_scan-eco2 = $(SCAN_SIM_VERSION)

$(STAMPS)/scan-eco2.sha: $(ECO2_PNR)/9_eco2.def

eco2-scan-check: $(ECO2_DIR)/scan/passed

$(ECO2_DIR)/scan/passed: $(STAMPS)/scan-eco2.sha
	@rm -f $@
	$(SCAN_CHECK) --level top --layout $(ECO2_PNR)/9_eco2.def --out $(@D) \
	  --clock merge_clk --clock fabric_clk --reset merge_rst_n --reset fabric_rst_n \
	  --block-cell mfsr_lane --block-lef $(LANE_FINAL)/mfsr_lane.lef --block-clock merge_clk --block-chains 8
	@touch $@

# Flat timing of the ECO top with the 2.0 lanes, each from its own
# sign-off run, in the three modes and by the 2.0 rules
ECO2_FLAT_SIGNOFF := $(ECO2_DIR)/flat_signoff

eco2-flat-timing:
	@test -f $(BUILD)/signoff/mfsr_eco2/report.json || { echo "eco2-flat-timing: FAIL no sign-off run of mfsr_eco2"; exit 1; }
	@test -f $(BUILD)/signoff/mfsr_lane/report.json || { echo "eco2-flat-timing: FAIL no sign-off run of mfsr_lane"; exit 1; }
	rm -rf $(ECO2_FLAT_SIGNOFF)
	@mkdir -p $(ECO2_FLAT_SIGNOFF)
	ln -s $(abspath $(BUILD)/signoff/mfsr_eco2) $(ECO2_FLAT_SIGNOFF)/mfsr
	ln -s $(abspath $(BUILD)/signoff/mfsr_lane) $(ECO2_FLAT_SIGNOFF)/mfsr_lane
	$(MAKE) --no-print-directory -j3 flat-timing FLAT_DIR=$(ECO2_DIR)/flat FLAT_SIGNOFF=$(ECO2_FLAT_SIGNOFF)

# Routed counts, with the spares used and left by kind
eco2-count:
	tclsh scripts/count_cells.tcl -level mfsr_eco2 -approved $(APPROVED) \
	    -report $(BUILD)/count/mfsr_eco2_routed.txt $(ECO2_PNR)/9_eco2.def

# Every spare group in place, used or not
eco2-floorplan:
	$(PYTHON) scripts/check_floorplan.py top --kit $(KIT) --pnr $(PNR_DIR) --placed $(ECO2_PNR)/9_eco2.def

# Four-state reset check of the ECO top's routed netlist with the 2.0
# lane netlist and the kit's cell models
eco2-reset-x:
	$(MAKE) --no-print-directory reset-x-gates RESET_X_TOP=$(ECO2_FINAL)/mfsr.v RESET_X_OUT=$(ECO2_DIR)/reset_x_gates

eco2-checks: eco2-scan-check eco2-count eco2-floorplan eco2-flat-timing eco2-reset-x

# ------------------------------------------------------------------
# Hand-off of release 2.1
# ------------------------------------------------------------------

# The release 2.1 folder holds the 2.0 lane and the ECO top, gathered
# and checked by the 2.0 rules from the ECO's database, views and
# sign-off run, beside the 2.0 folders.
ECO2_HANDOFF         := $(HANDOFF)/release_2.1
ECO2_HANDOFF_SIGNOFF := $(ECO2_DIR)/handoff_signoff

.PHONY: handoff-eco2
handoff: handoff-eco2

handoff-eco2:
	@test -f $(BUILD)/signoff/mfsr_eco2/report.json || { echo "handoff: no sign-off run of mfsr_eco2"; exit 1; }
	rm -rf $(ECO2_HANDOFF_SIGNOFF)
	@mkdir -p $(ECO2_HANDOFF_SIGNOFF)
	ln -s $(abspath $(BUILD)/signoff/mfsr_eco2) $(ECO2_HANDOFF_SIGNOFF)/mfsr
	ln -s $(abspath $(BUILD)/signoff/mfsr_lane) $(ECO2_HANDOFF_SIGNOFF)/mfsr_lane
	$(MAKE) --no-print-directory handoff-mfsr HANDOFF=$(ECO2_HANDOFF) HANDOFF_LOGS=$(ECO2_DIR)/handoff_logs \
	  HANDOFF_SIGNOFF=$(ECO2_HANDOFF_SIGNOFF) TOP_FINAL_DB=$(ECO2_PNR)/9_eco2 TOP_FINAL=$(ECO2_FINAL)
	$(PYTHON) scripts/check_handoff.py --handoff $(ECO2_HANDOFF) --signoff $(ECO2_HANDOFF_SIGNOFF) mfsr_lane mfsr \
	  | tee $(ECO2_HANDOFF)/check.txt
	@echo "handoff: release 2.1 views in $(ECO2_HANDOFF)"
