# ------------------------------------------------------------------
# eco.mk : release 1.1 ECO on the routed release 1.0 top
# ------------------------------------------------------------------

# Included by the root Makefile after the flow includes. The release 1.0
# sources stay as they are. The ECO's RTL and testbench are a patched
# copy under build/eco1/src, which the synthesis reference, the bench and
# the sign-off configuration read.
ECO1_DIR      := $(BUILD)/eco1
ECO1_SRC      := $(ECO1_DIR)/src
ECO1_PATCHES  := eco/eco1/rtl.patch $(wildcard eco/eco1/tb.patch)
ECO1_COPIED   := $(sort $(wildcard rtl/*/*.sv rtl/*/*.v tb/*.sv tb/*.f model/*.sv tests/*.sh tests/*.py tests/models/*.v tests/gates/*.sv))
ECO1_TOP_RTL  := $(addprefix $(ECO1_SRC)/,$(TOP_RTL))
ECO1_NETLIST  := $(ECO1_DIR)/synth/netlist.v
ECO1_PNR      := $(PNR_DIR)/top_eco1
ECO1_FINAL    := $(ECO1_PNR)/final

.PHONY: eco1-src eco1-synth eco1-cone eco1-top eco1 bench-eco1

eco1-src:   $(ECO1_DIR)/src.done
eco1-synth: $(ECO1_NETLIST)
eco1-cone:  $(ECO1_DIR)/cone.tcl

# ------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------

STAMP_INPUTS_eco1-src = $(ECO1_COPIED) $(ECO1_PATCHES)

$(ECO1_DIR)/src.done: $(STAMPS)/eco1-src.sha
	rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)
	cp --parents $(ECO1_COPIED) $(ECO1_SRC)
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || exit 1; \
	done
	@touch $@

$(ECO1_TOP_RTL): $(ECO1_DIR)/src.done

# ------------------------------------------------------------------
# Bench on the patched RTL
# ------------------------------------------------------------------

# Every run of the release 1.0 bench, and the ERROR response's own run
ECO1_BENCH_RUNS := '+test=workload' '+test=edges +seed=1' '+test=edges +seed=2' '+test=bands +seed=1' \
                   '+test=bands +seed=2' '+test=order' '+test=disable' '+test=stall' '+test=resets' \
                   '+test=reset_min' '+test=errors' '+test=tile_edges +seed=1' '+test=tile_edges +seed=2' \
                   '+test=ahb_error'

bench-eco1: $(ECO1_DIR)/src.done
	cd $(ECO1_SRC) && tests/run_bench.sh $(ECO1_BENCH_RUNS)

# ------------------------------------------------------------------
# Changed cones
# ------------------------------------------------------------------

# The registers that the patched netlist adds, and the outputs that they
# reach, are copied into the routed top with their fan-in cones.
STAMP_INPUTS_eco1-cone = scripts/eco_cone.py $(TOP_NETLIST) $(ECO1_NETLIST)

$(STAMPS)/eco1-cone.sha: $(TOP_NETLIST) $(ECO1_NETLIST)

$(ECO1_DIR)/cone.tcl: $(STAMPS)/eco1-cone.sha
	$(PYTHON) scripts/eco_cone.py --base $(TOP_NETLIST) --patched $(ECO1_NETLIST) --out $@

# ------------------------------------------------------------------
# ECO stage on the routed top
# ------------------------------------------------------------------

# The stage starts from the release 1.0 top after its timing ECO and
# writes the ECO database, DEF, netlist and extracted SPEF.
ECO1_STAGE_ENV = $(TOP_STAGE_ENV) ECO_DIR=$(ECO1_PNR) ECO_CONE=$(ECO1_DIR)/cone.tcl

STAMP_INPUTS_eco1-top   = flow/top/9_eco1.tcl $(TOP_FLOW) $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_ROUTER_SETTINGS) \
                          $(TOP_LANE_VIEWS) $(TOP_DIR)/7_eco.odb $(ECO1_DIR)/cone.tcl
STAMP_SETTINGS_eco1-top = $(PNR_VERSION) threads $(TOP_THREADS) corners slow fast, modes func shift

$(STAMPS)/eco1-top.sha: $(TOP_DIR)/7_eco.odb $(ECO1_DIR)/cone.tcl

$(ECO1_PNR)/9_eco1.odb: $(STAMPS)/eco1-top.sha
	$(call run_stage,flow/top/9_eco1.tcl,$(ECO1_STAGE_ENV))
	@grep -E '^top 9_eco1: ' $(ECO1_PNR)/logs/9_eco1.log

$(ECO1_PNR)/9_eco1.def $(ECO1_FINAL)/mfsr.v $(ECO1_FINAL)/mfsr.spef: $(ECO1_PNR)/9_eco1.odb

eco1-top: $(ECO1_PNR)/9_eco1.odb

# ------------------------------------------------------------------
# GDS, views and pictures of the ECO top
# ------------------------------------------------------------------

ECO1_VIEWS := $(ECO1_FINAL)/mfsr.lef $(ECO1_FINAL)/mfsr_slow.lib $(ECO1_FINAL)/mfsr_typical.lib $(ECO1_FINAL)/mfsr_fast.lib

STAMP_INPUTS_eco1-views   = flow/top/9_eco1_views.tcl $(TOP_FLOW) $(TOP_SDC) $(TOP_LANE_VIEWS) $(ECO1_PNR)/9_eco1.odb \
                            $(ECO1_FINAL)/mfsr.spef
STAMP_SETTINGS_eco1-views = $(PNR_VERSION) threads $(TOP_THREADS) corners slow typical fast, no port drivers

$(STAMPS)/eco1-views.sha: $(ECO1_PNR)/9_eco1.odb

$(ECO1_VIEWS) &: $(STAMPS)/eco1-views.sha
	@for corner in slow typical fast; do \
	  echo "ECO top routed timing view, $$corner corner"; \
	  $(ECO1_STAGE_ENV) SDC_NO_DRIVERS=1 PNR_CORNER=$$corner $(PNR) -exit flow/top/9_eco1_views.tcl \
	    > $(ECO1_PNR)/logs/9_eco1_views_$$corner.log 2>&1 || \
	    { tail -n 30 $(ECO1_PNR)/logs/9_eco1_views_$$corner.log; exit 1; }; \
	done

STAMP_INPUTS_eco1-gds   = scripts/stream_gds.py scripts/merge_gds.py $(ECO1_PNR)/9_eco1.def $(STAMPS)/kit.sha \
                          $(LANE_GDS_CELLS) $(PLATFORM)/KLayout/asap7.lyt $(LANE_FINAL)/mfsr_lane.lef \
                          $(LANE_FINAL)/mfsr_lane.gds
STAMP_SETTINGS_eco1-gds = $(KLAYOUT_VERSION)

$(STAMPS)/eco1-gds.sha: $(ECO1_PNR)/9_eco1.odb $(LANE_FINAL)/mfsr_lane.gds

$(ECO1_FINAL)/mfsr.gds: $(STAMPS)/eco1-gds.sha
	@mkdir -p $(@D)
	$(KLAYOUT) -zz -r scripts/stream_gds.py -rd def=$(ECO1_PNR)/9_eco1.def -rd out=$(@:.gds=.cells.gds) \
	  -rd lefs="$(wildcard $(KIT)/lef/*tech*.lef) $(wildcard $(KIT)/lef/asap7sc7p5t_28_*.lef) $(wildcard $(KIT)/lef/fakeram*.lef) $(LANE_FINAL)/mfsr_lane.lef" \
	  -rd gds="$(LANE_GDS_CELLS)" -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd empty='^(fakeram.*|mfsr_lane)$$' \
	  > $(ECO1_PNR)/logs/stream_gds.log 2>&1 || { tail -n 20 $(ECO1_PNR)/logs/stream_gds.log; exit 1; }
	$(KLAYOUT) -zz -r scripts/merge_gds.py -rd top=$(@:.gds=.cells.gds) -rd blocks=$(LANE_FINAL)/mfsr_lane.gds -rd out=$@ \
	  >> $(ECO1_PNR)/logs/stream_gds.log 2>&1 || { tail -n 20 $(ECO1_PNR)/logs/stream_gds.log; exit 1; }
	@rm -f $(@:.gds=.cells.gds)
	@grep -E '^(stream|merge)_gds:' $(ECO1_PNR)/logs/stream_gds.log

STAMP_INPUTS_picture-eco1   = scripts/layout_picture.tcl $(ECO1_PNR)/9_eco1.def $(LANE_FINAL)/mfsr_lane.lef
STAMP_SETTINGS_picture-eco1 = width $(PICTURE_WIDTH) drawn $(PICTURE_DRAWN)

$(STAMPS)/picture-eco1.sha: $(ECO1_PNR)/9_eco1.odb

$(ECO1_FINAL)/mfsr.png: $(STAMPS)/picture-eco1.sha
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_KIT=$(KIT) PICTURE_WIDTH=$(PICTURE_DRAWN) \
	  PICTURE_BLOCKS=$(LANE_FINAL)/mfsr_lane.lef PICTURE_DEF=$(ECO1_PNR)/9_eco1.def PICTURE_PNG=$(@:.png=.full.png) \
	  $(OPENROAD) -exit scripts/layout_picture.tcl > $(ECO1_PNR)/logs/picture_final.log 2>&1 || \
	  { tail -n 20 $(ECO1_PNR)/logs/picture_final.log; exit 1; }
	$(MAGICK) $(@:.png=.full.png) -resize $(PICTURE_WIDTH)x -colors 32 PNG8:$@
	@rm -f $(@:.png=.full.png)
	@echo "picture $@, $$(stat -c %s $@) bytes"

eco1: eco1-top $(ECO1_FINAL)/mfsr.gds $(ECO1_FINAL)/mfsr.png $(ECO1_VIEWS)

# ------------------------------------------------------------------
# Own checks on the ECO layout
# ------------------------------------------------------------------

.PHONY: eco1-checks eco1-scan-check eco1-flat-timing eco1-count eco1-floorplan

# Scan shift through every chain of the ECO top, chain 55 with the two
# new flops, and the lanes' chains on the release 1.0 lane netlist.
STAMP_INPUTS_scan-eco1   = $(SCAN_SOURCES) $(ECO1_PNR)/9_eco1.def $(LANE_FINAL)/mfsr_lane.lef $(STAMPS)/kit.sha
STAMP_SETTINGS_scan-eco1 = $(SCAN_SIM_VERSION)

$(STAMPS)/scan-eco1.sha: $(ECO1_PNR)/9_eco1.odb

eco1-scan-check: $(ECO1_DIR)/scan/passed

$(ECO1_DIR)/scan/passed: $(STAMPS)/scan-eco1.sha
	@rm -f $@
	$(SCAN_CHECK) --level top --layout $(ECO1_PNR)/9_eco1.def --out $(@D) \
	  --clock merge_clk --clock fabric_clk --reset merge_rst_n --reset fabric_rst_n \
	  --block-cell mfsr_lane --block-lef $(LANE_FINAL)/mfsr_lane.lef --block-clock merge_clk --block-chains 8
	@grep -E '^ +55 ' $(@D)/report.txt
	@touch $@

# Flat timing of the ECO top with the release 1.0 lanes, each from its
# own sign-off run, by the release 1.0 rules and modes.
ECO1_FLAT_SIGNOFF := $(ECO1_DIR)/flat_signoff

eco1-flat-timing:
	@test -f $(BUILD)/signoff/mfsr_eco1/report.json || { echo "eco1-flat-timing: FAIL no sign-off run of mfsr_eco1"; exit 1; }
	@test -f $(BUILD)/signoff/mfsr_lane/report.json || { echo "eco1-flat-timing: FAIL no sign-off run of mfsr_lane"; exit 1; }
	rm -rf $(ECO1_FLAT_SIGNOFF)
	@mkdir -p $(ECO1_FLAT_SIGNOFF)
	ln -s $(abspath $(BUILD)/signoff/mfsr_eco1) $(ECO1_FLAT_SIGNOFF)/mfsr
	ln -s $(abspath $(BUILD)/signoff/mfsr_lane) $(ECO1_FLAT_SIGNOFF)/mfsr_lane
	$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(ECO1_DIR)/flat FLAT_SIGNOFF=$(ECO1_FLAT_SIGNOFF)

# Routed counts and the floorplan, as for the release 1.0 top
eco1-count:
	tclsh scripts/count_cells.tcl -level mfsr_eco1 -approved $(APPROVED) \
	    -report $(BUILD)/count/mfsr_eco1_routed.txt $(ECO1_PNR)/9_eco1.def

eco1-floorplan:
	$(PYTHON) scripts/check_floorplan.py top --kit $(KIT) --pnr $(PNR_DIR) --placed $(ECO1_PNR)/9_eco1.def

# Four-state reset check of the ECO top's routed netlist with the release
# 1.0 lane netlist and the kit's cell models
.PHONY: eco1-reset-x
eco1-reset-x:
	$(MAKE) --no-print-directory reset-x-gates RESET_X_TOP=$(ECO1_FINAL)/mfsr.v RESET_X_OUT=$(ECO1_DIR)/reset_x_gates

eco1-checks: eco1-scan-check eco1-count eco1-floorplan eco1-flat-timing eco1-reset-x

# ------------------------------------------------------------------
# Hand-off of release 1.1
# ------------------------------------------------------------------

# The release 1.1 folder holds the release 1.0 lane and the ECO top,
# gathered and checked by the release 1.0 rules from the ECO's database,
# views and sign-off run.
ECO1_HANDOFF         := $(HANDOFF)/release_1.1
ECO1_HANDOFF_SIGNOFF := $(ECO1_DIR)/handoff_signoff

.PHONY: handoff-eco1
handoff: handoff-eco1

handoff-eco1:
	@test -f $(BUILD)/signoff/mfsr_eco1/report.json || { echo "handoff: no sign-off run of mfsr_eco1"; exit 1; }
	rm -rf $(ECO1_HANDOFF_SIGNOFF)
	@mkdir -p $(ECO1_HANDOFF_SIGNOFF)
	ln -s $(abspath $(BUILD)/signoff/mfsr_eco1) $(ECO1_HANDOFF_SIGNOFF)/mfsr
	ln -s $(abspath $(BUILD)/signoff/mfsr_lane) $(ECO1_HANDOFF_SIGNOFF)/mfsr_lane
	$(MAKE) --no-print-directory handoff-mfsr HANDOFF=$(ECO1_HANDOFF) HANDOFF_LOGS=$(ECO1_DIR)/handoff_logs \
	  HANDOFF_SIGNOFF=$(ECO1_HANDOFF_SIGNOFF) TOP_FINAL_DB=$(ECO1_PNR)/9_eco1 TOP_FINAL=$(ECO1_FINAL)
	$(PYTHON) scripts/check_handoff.py --handoff $(ECO1_HANDOFF) --signoff $(ECO1_HANDOFF_SIGNOFF) mfsr_lane mfsr \
	  | tee $(ECO1_HANDOFF)/check.txt
	@echo "handoff: release 1.1 views in $(ECO1_HANDOFF)"

# The corner of the ECO top around the register block and the north-west
# pins, with each added cell boxed in yellow (doc/images/eco1_corner.png)
ECO1_PICTURE_AREA := 5 180 50 258.66

$(ECO1_FINAL)/eco1_corner.png: $(ECO1_PNR)/9_eco1.odb scripts/eco_picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_KIT=$(KIT) PICTURE_BLOCKS=$(LANE_FINAL)/mfsr_lane.lef \
	  PICTURE_DEF=$(ECO1_PNR)/9_eco1.def PICTURE_PNG=$(@:.png=.full.png) PICTURE_AREA="$(ECO1_PICTURE_AREA)" \
	  PICTURE_REPORT=$(ECO1_PNR)/reports/9_eco1.rpt \
	  $(OPENROAD) -exit scripts/eco_picture.tcl > $(ECO1_PNR)/logs/picture_corner.log 2>&1 || \
	  { tail -n 20 $(ECO1_PNR)/logs/picture_corner.log; exit 1; }
	$(MAGICK) $(@:.png=.full.png) -fill none -stroke yellow -strokewidth 3 \
	  -draw "$$(tr '\n' ' ' < $(@:.png=.full.boxes))" -resize 600x -colors 64 PNG8:$@
	@rm -f $(@:.png=.full.png) $(@:.png=.full.boxes)
	@echo "picture $@, $$(stat -c %s $@) bytes"

eco1: $(ECO1_FINAL)/eco1_corner.png
