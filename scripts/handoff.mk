# ------------------------------------------------------------------
# handoff.mk : hand-off views, cell counts and their check
# ------------------------------------------------------------------

# Included by the root Makefile after flow/top.mk, whose layout folders
# it reads. The routed databases, their views and the sign-off runs are
# taken as they stand and never rebuilt from here, so a missing one
# fails the hand-off.
HANDOFF         := $(BUILD)/handoff
HANDOFF_LOGS    := $(BUILD)/handoff_logs
HANDOFF_SIGNOFF := $(BUILD)/signoff
HANDOFF_LEVELS  := mfsr_lane mfsr mfsr_compact
HANDOFF_THREADS := 2
HANDOFF_CHECK   := $(PYTHON) scripts/check_handoff.py --handoff $(HANDOFF) --signoff $(HANDOFF_SIGNOFF)

# Both tops are taken from their own layout folders whatever TOP_LEVEL
# names, since TOP_DIR and TOP_FINAL follow it.
HANDOFF_TOP_DIR     := $(BUILD)/pnr/top
HANDOFF_COMPACT_DIR := $(BUILD)/pnr/compact

# Routed database of the top (.odb and .def) whose views are in its final folder
TOP_FINAL_DB ?= $(HANDOFF_TOP_DIR)/7_eco

# ------------------------------------------------------------------
# Sources of each level
# ------------------------------------------------------------------

# The folder is named by the level and its files by the cell. The
# compact top keeps the cell mfsr, and its layout settings are the top's
# with flow/compact read over them.
HANDOFF_CELL_mfsr_lane        := mfsr_lane
HANDOFF_FLOW_mfsr_lane        := lane
HANDOFF_SETTINGS_mfsr_lane    :=
HANDOFF_DB_mfsr_lane          := $(LANE_DIR)/6_final
HANDOFF_VIEWS_mfsr_lane       := $(LANE_FINAL)
HANDOFF_SLOW_LIB_mfsr_lane    := $(LANE_FINAL)/mfsr_lane.lib

HANDOFF_CELL_mfsr             := mfsr
HANDOFF_FLOW_mfsr             := top
HANDOFF_SETTINGS_mfsr         :=
HANDOFF_DB_mfsr               := $(TOP_FINAL_DB)
HANDOFF_VIEWS_mfsr            := $(HANDOFF_TOP_DIR)/final
HANDOFF_SLOW_LIB_mfsr         := $(HANDOFF_TOP_DIR)/final/mfsr_slow.lib

HANDOFF_CELL_mfsr_compact     := mfsr
HANDOFF_FLOW_mfsr_compact     := compact
HANDOFF_SETTINGS_mfsr_compact := $(abspath flow/compact/config.tcl)
HANDOFF_DB_mfsr_compact       := $(HANDOFF_COMPACT_DIR)/7_eco
HANDOFF_VIEWS_mfsr_compact    := $(HANDOFF_COMPACT_DIR)/final
HANDOFF_SLOW_LIB_mfsr_compact := $(HANDOFF_COMPACT_DIR)/final/mfsr_slow.lib

# ------------------------------------------------------------------
# Views of one level
# ------------------------------------------------------------------

HANDOFF_TARGETS := $(addprefix handoff-,$(HANDOFF_LEVELS))

.PHONY: handoff check-handoff check-handoff-fails $(HANDOFF_TARGETS)

# A top's check compares the lane views that its sign-off read with the
# lane's folder, so the lane is gathered first.
handoff-mfsr handoff-mfsr_compact: handoff-mfsr_lane

# GDS, abstract and Liberty come from the final stage's folder, SPEF from
# the level's sign-off run, which extracted it from the same DEF. The
# netlists and the mode constraints are written from the database.
$(HANDOFF_TARGETS): handoff-%:
	@test -f $(HANDOFF_SIGNOFF)/$*/report.json || { echo "handoff: no sign-off run of $* in $(HANDOFF_SIGNOFF)"; exit 1; }
	@test -f $(APPROVED) || { echo "handoff: no approved list $(APPROVED), run make kit"; exit 1; }
	rm -rf $(HANDOFF)/$* $(HANDOFF_LOGS)/$*
	@mkdir -p $(HANDOFF)/$* $(HANDOFF_LOGS)/$*
	cp $(HANDOFF_DB_$*).odb $(HANDOFF)/$*/$(HANDOFF_CELL_$*).odb
	cp $(HANDOFF_DB_$*).def $(HANDOFF)/$*/$(HANDOFF_CELL_$*).def
	cp $(HANDOFF_VIEWS_$*)/$(HANDOFF_CELL_$*).gds $(HANDOFF_VIEWS_$*)/$(HANDOFF_CELL_$*).lef $(HANDOFF)/$*/
	cp $(HANDOFF_SLOW_LIB_$*) $(HANDOFF)/$*/$(HANDOFF_CELL_$*)_slow.lib
	cp $(HANDOFF_VIEWS_$*)/$(HANDOFF_CELL_$*)_typical.lib $(HANDOFF_VIEWS_$*)/$(HANDOFF_CELL_$*)_fast.lib $(HANDOFF)/$*/
	cp $(HANDOFF_SIGNOFF)/$*/parasitics/SS.spef $(HANDOFF)/$*/$(HANDOFF_CELL_$*)_slow.spef
	cp $(HANDOFF_SIGNOFF)/$*/parasitics/TT.spef $(HANDOFF)/$*/$(HANDOFF_CELL_$*)_typical.spef
	cp $(HANDOFF_SIGNOFF)/$*/parasitics/FF.spef $(HANDOFF)/$*/$(HANDOFF_CELL_$*)_fast.spef
	PNR_THREADS=$(HANDOFF_THREADS) HANDOFF_DB=$(HANDOFF_DB_$*).odb HANDOFF_DESIGN=$(HANDOFF_CELL_$*) HANDOFF_OUT=$(HANDOFF)/$* \
	  $(PNR) -exit scripts/write_netlists.tcl > $(HANDOFF_LOGS)/$*/netlists.log 2>&1 || \
	  { tail -n 20 $(HANDOFF_LOGS)/$*/netlists.log; exit 1; }
	@for mode in func shift capture; do \
	  echo "$* constraints, $$mode mode"; \
	  PNR_THREADS=$(HANDOFF_THREADS) HANDOFF_LEVEL=$(HANDOFF_FLOW_$*) TOP_SETTINGS=$(HANDOFF_SETTINGS_$*) HANDOFF_MODE=$$mode \
	    HANDOFF_DB=$(HANDOFF_DB_$*).odb HANDOFF_SPEF=$(HANDOFF)/$*/$(HANDOFF_CELL_$*)_slow.spef HANDOFF_OUT=$(HANDOFF)/$* \
	    $(PNR) -exit scripts/write_mode_sdc.tcl > $(HANDOFF_LOGS)/$*/sdc_$$mode.log 2>&1 || \
	    { tail -n 20 $(HANDOFF_LOGS)/$*/sdc_$$mode.log; exit 1; }; \
	done
	tclsh scripts/count_report.tcl $(HANDOFF_CELL_$*) $(APPROVED) $(HANDOFF)/$*/$(HANDOFF_CELL_$*).v $(HANDOFF)/$*/$(HANDOFF_CELL_$*).counts.txt
	cd $(HANDOFF)/$* && sha256sum $$(ls | grep -v '^SHA256SUMS$$') > SHA256SUMS

# ------------------------------------------------------------------
# Hand-off and its check
# ------------------------------------------------------------------

handoff: $(HANDOFF_TARGETS)
	$(HANDOFF_CHECK) $(HANDOFF_LEVELS) | tee $(HANDOFF)/check.txt
	@echo "handoff: views in $(HANDOFF)"

check-handoff:
	$(HANDOFF_CHECK) $(HANDOFF_LEVELS)

# Hard-linked copies of the lane's folder get one fault each and must be
# refused: a view taken away, and the slow and fast Liberty swapped. A
# copy of the compact top's folder with the 4.0 top's abstract in place of
# its own must be refused on the outline alone, since both macros are mfsr.
HANDOFF_FAULTS := $(BUILD)/handoff_faults

check-handoff-fails:
	@test -f $(HANDOFF)/mfsr_lane/mfsr_lane.lef || { echo "check-handoff-fails: no lane hand-off, run make handoff"; exit 1; }
	@test -f $(HANDOFF)/mfsr/mfsr.lef -a -f $(HANDOFF)/mfsr_compact/mfsr.lef || \
	  { echo "check-handoff-fails: no hand-off of both tops, run make handoff"; exit 1; }
	@rm -rf $(HANDOFF_FAULTS)
	@for fault in missing swapped; do \
	  copy=$(HANDOFF_FAULTS)/$$fault; mkdir -p $$copy; cp -al $(HANDOFF)/mfsr_lane $$copy/; \
	  case $$fault in \
	    missing) rm $$copy/mfsr_lane/mfsr_lane.lef; expected='FAIL  lef .* missing' ;; \
	    swapped) mv $$copy/mfsr_lane/mfsr_lane_slow.lib $$copy/slow.lib; \
	             mv $$copy/mfsr_lane/mfsr_lane_fast.lib $$copy/mfsr_lane/mfsr_lane_slow.lib; \
	             mv $$copy/slow.lib $$copy/mfsr_lane/mfsr_lane_fast.lib; \
	             expected='FAIL  liberty fast .* expected mfsr_lane_fast' ;; \
	  esac; \
	  if $(PYTHON) scripts/check_handoff.py --handoff $$copy --signoff $(HANDOFF_SIGNOFF) mfsr_lane \
	      > $(HANDOFF_FAULTS)/$$fault.log 2>&1; then \
	    echo "check-handoff-fails: $$fault was not refused"; exit 1; fi; \
	  grep -q "^HANDOFF CHECK FAIL mfsr_lane" $(HANDOFF_FAULTS)/$$fault.log && \
	    grep -E "$$expected" $(HANDOFF_FAULTS)/$$fault.log || \
	    { echo "check-handoff-fails: $$fault ended without the expected verdict"; tail -n 5 $(HANDOFF_FAULTS)/$$fault.log; exit 1; }; \
	done
	@copy=$(HANDOFF_FAULTS)/outline; mkdir -p $$copy; \
	cp -al $(HANDOFF)/mfsr_lane $(HANDOFF)/mfsr_compact $$copy/; \
	rm $$copy/mfsr_compact/mfsr.lef; ln $(HANDOFF)/mfsr/mfsr.lef $$copy/mfsr_compact/mfsr.lef; \
	if $(PYTHON) scripts/check_handoff.py --handoff $$copy --signoff $(HANDOFF_SIGNOFF) mfsr_compact \
	    > $(HANDOFF_FAULTS)/outline.log 2>&1; then \
	  echo "check-handoff-fails: outline was not refused"; exit 1; fi; \
	grep -q "^HANDOFF CHECK FAIL mfsr_compact, 1 failed$$" $(HANDOFF_FAULTS)/outline.log && \
	  grep -E 'FAIL  lef .* outline .* but the die of mfsr_compact is' $(HANDOFF_FAULTS)/outline.log || \
	  { echo "check-handoff-fails: outline ended without the expected verdict"; tail -n 5 $(HANDOFF_FAULTS)/outline.log; exit 1; }
	@echo "check-handoff-fails: every fault was refused"
