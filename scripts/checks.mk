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
scan-check-top:  $(SCAN_DIR)/$(TOP_LEVEL)/passed $(SCAN_DIR)/lane/passed

STAMP_INPUTS_scan-lane   = $(SCAN_SOURCES) $(LANE_DIR)/$(SCAN_STAGE_LANE).def $(STAMPS)/kit.sha
STAMP_INPUTS_scan-$(TOP_LEVEL) = $(SCAN_SOURCES) $(TOP_DIR)/$(SCAN_STAGE_TOP).def $(SCAN_LANE_LEF) $(STAMPS)/kit.sha
STAMP_SETTINGS_scan-lane = $(SCAN_STAGE_LANE) $(SCAN_SIM_VERSION)
STAMP_SETTINGS_scan-$(TOP_LEVEL) = $(SCAN_STAGE_TOP) $(SCAN_SIM_VERSION)

$(SCAN_DIR)/lane/passed: $(STAMPS)/scan-lane.sha
	@rm -f $@
	$(SCAN_CHECK) --level lane --layout $(LANE_DIR)/$(SCAN_STAGE_LANE).def --out $(@D) \
	  --clock merge_clk --reset merge_rst_n $(SCAN_MODELS)
	@touch $@

# The lanes are black boxes in the top's netlist, so their chains are
# checked on the lane's own netlist and the top's wiring through them here.
$(SCAN_DIR)/$(TOP_LEVEL)/passed: $(STAMPS)/scan-$(TOP_LEVEL).sha
	@rm -f $@
	$(SCAN_CHECK) --level $(TOP_LEVEL) --layout $(TOP_DIR)/$(SCAN_STAGE_TOP).def --out $(@D) \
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

# Both levels' netlists and parasitics come from their sign-off runs, and
# so do the cell views and the top's constraints as those runs read them.
# The modes are fixed here and their SDC files are those of the top's
# sign-off configuration, which must name exactly these modes. Each mode
# and corner is one session, so make -j runs them side by side.
FLAT_DIR      := $(BUILD)/flat$(if $(filter compact,$(TOP_LEVEL)),_compact)
FLAT_SIGNOFF  ?= $(BUILD)/signoff
FLAT_CONFIG   := signoff/$(TOP_CONFIG).toml
FLAT_CORNERS  := SS FF
FLAT_MODES    := func shift capture
FLAT_MODES_OF := $(PYTHON) -c 'import sys, tomllib; print(*(mode["name"] for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"]))'
FLAT_SDC_OF   := $(PYTHON) -c 'import sys, tomllib; print(*next(mode["sdc"] for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"] if mode["name"] == sys.argv[2]))'
FLAT_RUNS     := $(foreach mode,$(FLAT_MODES),$(addprefix $(mode).,$(FLAT_CORNERS)))
FLAT_SECTIONS := "Cell views" "Constraints" "Constraint checks" "Parasitic annotation" "Worst paths" \
                 "Comparison with sign-off" "end of report"

# Result lines: mode, corner, check, verdict, flat slack, the top's and
# the lane's sign-off slack (ns), paths more than 5 ps from sign-off, and
# the worst path; or mode, corner, error and its reason.
FLAT_NUMBER := -?[0-9]+\.[0-9]{4}
FLAT_LINE   := ^[a-z]+ +(SS|FF) +((setup|hold) +(pass|FAIL) +$(FLAT_NUMBER) +$(FLAT_NUMBER) +$(FLAT_NUMBER) +[0-9]+ +[^ ].* <- [^ ].*|error +FAIL +.+)$$

# flat_session,sign-off folder,mode,corner,output prefix[,configuration]
flat_session = FLAT_SDC="$$($(FLAT_SDC_OF) $(or $(5),$(FLAT_CONFIG)) $(2) 2>/dev/null)" FLAT_MODE=$(2) FLAT_CORNER=$(3) \
  FLAT_LANES=6 FLAT_TOP=$(TOP_CONFIG) FLAT_SIGNOFF=$(1) FLAT_OUT=$(4) $(STA) -no_splash -exit scripts/flat_timing.tcl > $(4).log 2>&1

# flat_modes,configuration: the configuration names every mode of
# FLAT_MODES and no other, each with SDC files that exist
flat_modes = \
	named="$$($(FLAT_MODES_OF) $(1) 2>/dev/null)" || { echo "flat-timing: FAIL no modes read from $(1)"; exit 1; }; \
	[ "$$(echo $$named | tr ' ' '\n' | sort)" = "$$(echo $(FLAT_MODES) | tr ' ' '\n' | sort)" ] || \
	  { echo "flat-timing: FAIL $(1) names the modes $$named, flat timing needs $(FLAT_MODES)"; exit 1; }; \
	for mode in $(FLAT_MODES); do \
	  sdc="$$($(FLAT_SDC_OF) $(1) $$mode 2>/dev/null)"; \
	  [ -n "$$sdc" ] || { echo "flat-timing: FAIL $(1) gives no SDC for $$mode"; exit 1; }; \
	  for file in $$sdc; do \
	    [ -s $$file ] || { echo "flat-timing: FAIL $$file of $$mode is missing"; exit 1; }; \
	  done; \
	done

.PHONY: check-flat-fails flat-modes

# Checked ahead of the sessions, so that a missing mode stops them
flat-modes:
	@$(call flat_modes,$(FLAT_CONFIG))

# A session records its exit status and never stops make, so that every
# mode and corner is reported.
$(FLAT_DIR)/%.status: FORCE | flat-modes
	@mkdir -p $(@D)
	@echo "flat timing, $(basename $*) at $(subst .,,$(suffix $*))"
	@status=0; $(call flat_session,$(FLAT_SIGNOFF),$(basename $*),$(subst .,,$(suffix $*)),$(FLAT_DIR)/$*) || status=$$?; \
	echo $$status > $@

# flat_summary,folder,runs: the results of every run in one table,
# then each run's status, result lines and report sections checked
flat_summary = \
	{ echo "flat timing of $(TOP_CONFIG) with 6 lanes, from $(FLAT_SIGNOFF)"; \
	  echo "mode    cor  check  verd   flat ns     top ns    lane ns   >5ps  worst path"; \
	  for run in $(2); do \
	    cat $(1)/$$run.txt 2>/dev/null || echo "$${run%.*} $${run\#*.}  error  FAIL  no result"; \
	  done; } > $(1)/flat_timing.txt; \
	cat $(1)/flat_timing.txt; \
	status=0; \
	for run in $(2); do \
	  mode=$${run%.*}; corner=$${run\#*.}; \
	  [ "$$(cat $(1)/$$run.status 2>/dev/null)" = 0 ] || \
	    { echo "flat-timing: $$run ended with status $$(cat $(1)/$$run.status 2>/dev/null), log $(1)/$$run.log"; status=1; }; \
	  for check in setup hold; do \
	    [ "$$(grep -Ec "^$$mode +$$corner +$$check " $(1)/$$run.txt 2>/dev/null)" = 1 ] || \
	      { echo "flat-timing: $$run has no single $$check line"; status=1; }; \
	  done; \
	  for title in $(FLAT_SECTIONS); do \
	    grep -qx "$$title" $(1)/$$run.rpt 2>/dev/null || \
	      { echo "flat-timing: $(1)/$$run.rpt has no section '$$title'"; status=1; }; \
	  done; \
	done; \
	sed 1,2d $(1)/flat_timing.txt | grep -Ev '$(FLAT_LINE)' | sed 's/^/flat-timing: unparsed line: /' | grep . && status=1; \
	grep -Eq '^[a-z]+ +(SS|FF) +[a-z]+ +FAIL' $(1)/flat_timing.txt && status=1; \
	if [ $$status -ne 0 ]; then echo "flat-timing: FAIL"; exit 1; fi; \
	echo "flat-timing: pass, reports in $(1)"

flat-timing: $(FLAT_RUNS:%=$(FLAT_DIR)/%.status)
	@$(call flat_summary,$(FLAT_DIR),$(FLAT_RUNS))

# Each fault is a copy of the sign-off runs, made of links, with one input
# spoiled, and its session must end with status 1 and give the expected
# reason. The gate fault reads the restricted kit's clock-gate views,
# which pass only the falling clock edge where scan enable holds a gate
# open, so that the lanes' registers go unconstrained in shift mode. The
# mode faults take a copy of the top's configuration without the capture
# mode or with its SDC file gone, which the mode check must refuse too.
# Two more faults give the summary a result line with a unit in it, and a
# mode with no result at all.
FLAT_FAULTS := missing-spef tight-clock gate-views absent-report missing-mode missing-sdc

flat_links = rm -rf $(1) && for run in mfsr mfsr_lane; do \
  mkdir -p $(1)/$$run/layout && ln -s $(abspath $(FLAT_SIGNOFF))/$$run/report.json $(1)/$$run/ && \
  ln -s $(abspath $(FLAT_SIGNOFF))/$$run/layout/final.v $(1)/$$run/layout/ && \
  cp -rs $(abspath $(FLAT_SIGNOFF))/$$run/parasitics $(abspath $(FLAT_SIGNOFF))/$$run/timing \
    $(abspath $(FLAT_SIGNOFF))/$$run/liberty $(1)/$$run/ || exit 1; done

check-flat-fails:
	@for fault in $(FLAT_FAULTS); do \
	  copy=$(FLAT_DIR)/faults/$$fault; config=$(FLAT_CONFIG); \
	  $(call flat_links,$$copy/signoff); \
	  case $$fault in \
	    missing-spef) \
	      run=func.SS; reason='error +FAIL +missing .*/mfsr_lane/parasitics/SS.spef$$'; \
	      rm $$copy/signoff/mfsr_lane/parasitics/SS.spef ;; \
	    tight-clock) \
	      run=func.SS; reason='^func +SS +setup +FAIL +-0\.[0-9]+ '; \
	      sdc=$$copy/signoff/mfsr/timing/func/SS/effective.sdc; cp --remove-destination $$(readlink $$sdc) $$sdc; \
	      sed -i 's/^set_clock_uncertainty -setup 0.030000 merge_clk$$/set_clock_uncertainty -setup 0.130000 merge_clk/' $$sdc; \
	      grep -q "setup 0.130000 merge_clk" $$sdc || { echo "check-flat-fails: no merge_clk setup uncertainty to raise"; exit 1; } ;; \
	    gate-views) \
	      run=shift.SS; reason='error +FAIL +check_setup: .* [0-9]+ unconstrained endpoints'; \
	      for lib in $$(find $$copy/signoff -name 'asap7sc7p5t_SEQ_*.lib'); do \
	        ln -sf $(abspath $(KIT))/lib/$$(basename $$lib) $$lib || exit 1; done ;; \
	    absent-report) \
	      run=capture.SS; reason='error +FAIL +missing .*/mfsr/timing/capture/SS/sta.tcl$$'; \
	      rm -r $$copy/signoff/mfsr/timing/capture ;; \
	    missing-mode) \
	      run=capture.SS; reason='error +FAIL +the top.s configuration gives no SDC for the capture mode'; \
	      config=$$copy/mfsr.toml; sed '/^\[\[mode\]\]$$/{N;/\nname = "capture"$$/{N;d}}' $(FLAT_CONFIG) > $$config; \
	      ! grep -q '"capture"' $$config || { echo "check-flat-fails: capture mode not removed"; exit 1; } ;; \
	    missing-sdc) \
	      run=capture.SS; reason='error +FAIL +missing .*/constraints/mfsr.absent.sdc$$'; \
	      config=$$copy/mfsr.toml; sed 's|"constraints/mfsr.capture.sdc"|"constraints/mfsr.absent.sdc"|' $(FLAT_CONFIG) > $$config; \
	      grep -q 'mfsr.absent.sdc' $$config || { echo "check-flat-fails: no capture SDC to remove"; exit 1; } ;; \
	  esac; \
	  echo "check-flat-fails: $$fault, $$run"; \
	  if $(call flat_session,$$copy/signoff,$${run%.*},$${run#*.},$$copy/$$run,$$config); then \
	    echo "check-flat-fails: $$fault was not refused"; exit 1; fi; \
	  grep -Eq "$$reason" $$copy/$$run.txt || \
	    { echo "check-flat-fails: $$fault ended without the expected reason"; cat $$copy/$$run.txt; tail -n 5 $$copy/$$run.log; exit 1; }; \
	  sed 's/^/  /' $$copy/$$run.txt; \
	done
	@copy=$(FLAT_DIR)/faults/garbled-line; rm -rf $$copy; mkdir -p $$copy; \
	cp $(FLAT_DIR)/faults/tight-clock/func.SS.txt $(FLAT_DIR)/faults/tight-clock/func.SS.rpt $$copy/; \
	echo 0 > $$copy/func.SS.status; \
	sed -i 's/ hold   pass     0\.\([0-9]*\) / hold   pass     0.\1 ps /' $$copy/func.SS.txt; \
	echo "check-flat-fails: garbled-line, func.SS"; \
	if ( $(call flat_summary,$$copy,func.SS) ) > $$copy/summary.log 2>&1; then \
	  echo "check-flat-fails: garbled-line was not refused"; exit 1; fi; \
	grep "unparsed line" $$copy/summary.log | sed 's/^/  /'; \
	grep -q "unparsed line: func    SS   hold   pass     0\.[0-9]* ps " $$copy/summary.log || \
	  { echo "check-flat-fails: garbled-line ended without the expected reason"; cat $$copy/summary.log; exit 1; }
	@copy=$(FLAT_DIR)/faults/absent-result; rm -rf $$copy; mkdir -p $$copy; \
	cp $(FLAT_DIR)/faults/tight-clock/func.SS.txt $(FLAT_DIR)/faults/tight-clock/func.SS.rpt $$copy/; \
	sed -i 's/ setup  FAIL  / setup  pass  /' $$copy/func.SS.txt; echo 0 > $$copy/func.SS.status; \
	echo "check-flat-fails: absent-result, func.SS capture.SS"; \
	if ( $(call flat_summary,$$copy,func.SS capture.SS) ) > $$copy/summary.log 2>&1; then \
	  echo "check-flat-fails: absent-result was not refused"; exit 1; fi; \
	grep "^capture\|^flat-timing: capture" $$copy/summary.log | sed 's/^/  /'; \
	grep -Eq "^capture +SS +error +FAIL +no result$$" $$copy/summary.log && \
	  ! grep -q "^flat-timing: func.SS" $$copy/summary.log || \
	  { echo "check-flat-fails: absent-result ended without the expected reason"; cat $$copy/summary.log; exit 1; }
	@for fault in missing-mode missing-sdc; do \
	  echo "check-flat-fails: mode check, $$fault"; \
	  if ( $(call flat_modes,$(FLAT_DIR)/faults/$$fault/mfsr.toml) ) > $(FLAT_DIR)/faults/$$fault/modes.log 2>&1; then \
	    echo "check-flat-fails: the mode check took $$fault"; exit 1; fi; \
	  sed 's/^/  /' $(FLAT_DIR)/faults/$$fault/modes.log; \
	done
	@grep -q "names the modes func shift, flat timing needs" $(FLAT_DIR)/faults/missing-mode/modes.log
	@grep -q "constraints/mfsr.absent.sdc of capture is missing" $(FLAT_DIR)/faults/missing-sdc/modes.log
	@echo "check-flat-fails: every fault was refused"

# ------------------------------------------------------------------
# SRAM clock slew
# ------------------------------------------------------------------

# The sign-off bounds clock slew at register clock pins at TT only. The
# SRAM clock paths are held to the same limit at every pin and every
# corner, because the tree is built to meet it at SS. One session for
# each mode and corner reads the lane's sign-off run with the Liberty,
# extraction and mode SDC files of that run.
SRAM_SLEW_DIR     := $(BUILD)/sram_slew
SRAM_SLEW_SIGNOFF ?= $(BUILD)/signoff/mfsr_lane
SRAM_SLEW_CONFIG  := signoff/mfsr_lane.toml
SRAM_SLEW_LIMIT   ?= 60
SRAM_SLEW_SRAMS   := 9
SRAM_SLEW_CORNERS := SS TT FF
SRAM_SLEW_MODES   := func shift capture
SRAM_SLEW_RUNS    := $(foreach mode,$(SRAM_SLEW_MODES),$(addprefix $(mode).,$(SRAM_SLEW_CORNERS)))

# Result lines: pin, part of the path, corner, mode, slew and limit (ps),
# verdict; or error, corner, mode, FAIL and the reason.
SRAM_SLEW_LINE := ^([^ ]+ +(SRAM|buffer|gate|tree) +(SS|TT|FF) +[a-z]+ +[0-9]+\.[0-9]{2} +[0-9]+\.[0-9]{2} +(pass|FAIL)|error +(SS|TT|FF) +[a-z]+ +FAIL +.+)$$

# sram_slew_session,sign-off folder,mode,corner,output prefix[,limit]
sram_slew_session = SRAM_SLEW_SDC="$$($(FLAT_SDC_OF) $(SRAM_SLEW_CONFIG) $(2) 2>/dev/null)" SRAM_SLEW_MODE=$(2) \
  SRAM_SLEW_CORNER=$(3) SRAM_SLEW_LIMIT=$(or $(5),$(SRAM_SLEW_LIMIT)) \
  SRAM_SLEW_COUNT=$(SRAM_SLEW_SRAMS) SRAM_SLEW_SIGNOFF=$(1) SRAM_SLEW_OUT=$(4) \
  $(STA) -no_splash -exit scripts/sram_clock_slew.tcl > $(4).log 2>&1

.PHONY: sram-clock-slew check-sram-clock-slew-fails

$(SRAM_SLEW_DIR)/%.status: FORCE
	@mkdir -p $(@D)
	@echo "SRAM clock slew, $(basename $*) at $(subst .,,$(suffix $*))"
	@status=0; $(call sram_slew_session,$(SRAM_SLEW_SIGNOFF),$(basename $*),$(subst .,,$(suffix $*)),$(SRAM_SLEW_DIR)/$*) || status=$$?; \
	echo $$status > $@

# sram_slew_summary,folder,runs: every run's lines in one table, the
# worst slew of each corner, and each run's status and lines checked
sram_slew_summary = \
	{ echo "SRAM clock slew of mfsr_lane from $(SRAM_SLEW_SIGNOFF), limit $(SRAM_SLEW_LIMIT) ps"; \
	  echo "pin                                              part    cor mode     slew ps    limit  verdict"; \
	  for run in $(2); do \
	    cat $(1)/$$run.txt 2>/dev/null || echo "error  $${run\#*.}  $${run%.*}  FAIL  no result"; \
	  done; } > $(1)/sram_clock_slew.txt; \
	status=0; \
	named="$$($(FLAT_MODES_OF) $(SRAM_SLEW_CONFIG) 2>/dev/null)"; \
	[ "$$(echo $$named | tr ' ' '\n' | sort)" = "$$(echo $(SRAM_SLEW_MODES) | tr ' ' '\n' | sort)" ] || \
	  { echo "sram-clock-slew: $(SRAM_SLEW_CONFIG) names the modes '$$named', the check runs $(SRAM_SLEW_MODES)"; status=1; }; \
	for run in $(2); do \
	  [ "$$(cat $(1)/$$run.status 2>/dev/null)" = 0 ] || \
	    { echo "sram-clock-slew: $$run ended with status $$(cat $(1)/$$run.status 2>/dev/null || echo unknown), log $(1)/$$run.log"; status=1; }; \
	  [ "$$(grep -Ec "^[^ ]+ +SRAM +$${run\#*.} +$${run%.*} " $(1)/$$run.txt 2>/dev/null)" = $(SRAM_SLEW_SRAMS) ] || \
	    { echo "sram-clock-slew: $$run has no slew for each of the $(SRAM_SLEW_SRAMS) SRAM clock pins"; status=1; }; \
	done; \
	sed 1,2d $(1)/sram_clock_slew.txt | grep -Ev '$(SRAM_SLEW_LINE)' | sed 's/^/sram-clock-slew: unparsed line: /' | grep . && status=1; \
	sed 1,2d $(1)/sram_clock_slew.txt | awk '$$1 != "error" { \
	    if (!($$3 in path) || $$5 > path[$$3]) { path[$$3] = $$5; path_mode[$$3] = $$4; path_pin[$$3] = $$1 } \
	    if ($$2 == "SRAM" && (!($$3 in sram) || $$5 > sram[$$3])) { sram[$$3] = $$5; sram_mode[$$3] = $$4; sram_pin[$$3] = $$1 } } \
	  END { printf "%-4s %-5s %8s %8s  %-8s %s\n", "cor", "pins", "worst ps", "limit", "mode", "pin"; \
	    for (i = 1; i <= 3; i++) { corner = substr("SS TT FF", 3 * i - 2, 2); \
	      if (!(corner in path)) { printf "%-4s no slew read\n", corner; continue } \
	      printf "%-4s %-5s %8.2f %8.2f  %-8s %s\n", corner, "path", path[corner], limit, path_mode[corner], path_pin[corner]; \
	      printf "%-4s %-5s %8.2f %8.2f  %-8s %s\n", corner, "SRAM", sram[corner], limit, sram_mode[corner], sram_pin[corner] } }' \
	  limit=$(SRAM_SLEW_LIMIT) > $(1)/summary.txt; \
	cat $(1)/summary.txt; \
	failures=$$(grep -Ec ' FAIL( |$$)' $(1)/sram_clock_slew.txt); \
	grep -E ' FAIL( |$$)' $(1)/sram_clock_slew.txt | head -n 20 | sed 's/^/sram-clock-slew: /'; \
	[ $$failures -gt 20 ] && echo "sram-clock-slew: $$failures failing lines, the first 20 shown"; \
	[ $$failures -eq 0 ] || status=1; \
	if [ $$status -ne 0 ]; then echo "sram-clock-slew: FAIL, table in $(1)/sram_clock_slew.txt"; exit 1; fi; \
	echo "sram-clock-slew: PASS, every SRAM clock path within $(SRAM_SLEW_LIMIT) ps, table in $(1)/sram_clock_slew.txt"

sram-clock-slew: $(SRAM_SLEW_RUNS:%=$(SRAM_SLEW_DIR)/%.status)
	@$(call sram_slew_summary,$(SRAM_SLEW_DIR),$(SRAM_SLEW_RUNS))

# Each fault is a copy of the sign-off run, made of links, with one input
# spoiled, and its session must end with status 1 and give the expected
# reason: a 200 fF load on the record SRAM's clock pin, a limit of 10 ps,
# a corner's extraction gone, the record SRAM's gate fed past its buffer,
# that SRAM clocked past its gate, and that SRAM taken out. The summary
# must refuse a result line with a unit in it and a run with no result.
SRAM_SLEW_FAULTS := spef-load low-limit missing-spef bypass ungated missing-sram
SRAM_SLEW_RECORD := u_memory\.u_record_sram\.u_macro

sram_slew_links = rm -rf $(1) && mkdir -p $(1)/layout $(1)/parasitics && \
  ln -s $(abspath $(SRAM_SLEW_SIGNOFF))/report.json $(1)/ && \
  ln -s $(abspath $(SRAM_SLEW_SIGNOFF))/layout/final.v $(1)/layout/ && \
  for corner in $(SRAM_SLEW_CORNERS); do ln -s $(abspath $(SRAM_SLEW_SIGNOFF))/parasitics/$$corner.spef $(1)/parasitics/ || exit 1; done && \
  cp -rs $(abspath $(SRAM_SLEW_SIGNOFF))/timing $(abspath $(SRAM_SLEW_SIGNOFF))/liberty $(1)/

# sram_slew_rewire,fault,netlist,copy: the record SRAM's gate moved to
# the net at its buffer's input (bypass), or the SRAM's clock pin moved to
# the net at its gate's clock input (ungated). Statements are read whole,
# since an instance spans several lines.
sram_slew_rewire = awk -v fault=$(1) ' \
  function net(text, pin) { return match(text, "\\." pin "\\([^)]*\\)") ? substr(text, RSTART + length(pin) + 2, RLENGTH - length(pin) - 3) : "" } \
  function moved(text, pin, name) { match(text, "\\." pin "\\([^)]*\\)"); return substr(text, 1, RSTART - 1) "." pin "(" name ")" substr(text, RSTART + RLENGTH) } \
  FNR == 1 { text = "" } \
  { text = text $$0 "\n" } \
  !/;[ \t]*$$/ { next } \
  FNR == NR { if (text ~ /(^|\n)[ \t]*fakeram7_128x64 /) clock = net(text, "clk"); \
    if (net(text, "Y") != "") fed[net(text, "Y")] = net(text, "A"); \
    if (net(text, "GCLK") != "") gated[net(text, "GCLK")] = net(text, "CLK"); \
    text = ""; next } \
  fault == "ungated" && text ~ /(^|\n)[ \t]*fakeram7_128x64 / && gated[clock] != "" { text = moved(text, "clk", gated[clock]); done++ } \
  fault == "bypass" && clock != "" && net(text, "GCLK") == clock && fed[net(text, "CLK")] != "" { text = moved(text, "CLK", fed[net(text, "CLK")]); done++ } \
  { printf "%s", text; text = "" } \
  END { printf "%s", text; exit done != 1 }' $(2) $(2) > $(3)

check-sram-clock-slew-fails:
	@for fault in $(SRAM_SLEW_FAULTS); do \
	  copy=$(SRAM_SLEW_DIR)/faults/$$fault; limit=$(SRAM_SLEW_LIMIT); \
	  $(call sram_slew_links,$$copy/signoff); \
	  case $$fault in \
	    spef-load) \
	      run=func.TT; reason='^$(SRAM_SLEW_RECORD)/clk +SRAM +TT +func +[0-9.]+ +[0-9.]+ +FAIL$$'; \
	      spef=$$copy/signoff/parasitics/TT.spef; rm $$spef; \
	      grep -qx '\*C_UNIT 1 PF' $(SRAM_SLEW_SIGNOFF)/parasitics/TT.spef || { echo "check-sram-clock-slew-fails: the SPEF is not in pF"; exit 1; }; \
	      awk '/^\*D_NET / { node = "" } /^\*I [^ ]+:clk I \*D fakeram7_128x64$$/ { node = $$2 } { print } \
	        /^\*CAP$$/ && node != "" { print "999999 " node " 0.2" }' $(SRAM_SLEW_SIGNOFF)/parasitics/TT.spef > $$spef; \
	      [ "$$(grep -c '^999999 ' $$spef)" = 1 ] || { echo "check-sram-clock-slew-fails: no single record SRAM clock net in the SPEF"; exit 1; } ;; \
	    low-limit) \
	      run=func.SS; limit=10; reason='^$(SRAM_SLEW_RECORD)/clk +SRAM +SS +func +[0-9.]+ +10\.00 +FAIL$$' ;; \
	    missing-spef) \
	      run=capture.FF; reason='^error +FF +capture +FAIL +missing .*/parasitics/FF\.spef$$'; \
	      rm $$copy/signoff/parasitics/FF.spef ;; \
	    bypass|ungated) \
	      run=shift.TT; netlist=$$copy/signoff/layout/final.v; rm $$netlist; \
	      reason='^error +TT +shift +FAIL +u_memory\.u_record_clock_gate\.u_icg/CLK is not driven by a clock buffer of its own '; \
	      [ $$fault = bypass ] || { run=shift.SS; reason='^error +SS +shift +FAIL +the clock of $(SRAM_SLEW_RECORD) is not gated: '; }; \
	      $(call sram_slew_rewire,$$fault,$(SRAM_SLEW_SIGNOFF)/layout/final.v,$$netlist) || \
	        { echo "check-sram-clock-slew-fails: the record SRAM's clock path was not rewired"; exit 1; } ;; \
	    missing-sram) \
	      run=func.FF; reason="^error +FF +func +FAIL +$$(($(SRAM_SLEW_SRAMS) - 1)) SRAMs of .*, expected $(SRAM_SLEW_SRAMS)\$$"; \
	      netlist=$$copy/signoff/layout/final.v; rm $$netlist; \
	      awk '/^[ \t]*fakeram7_128x64 / { skip = 1; done++ } !skip { print } skip && /;[ \t]*$$/ { skip = 0 } END { exit done != 1 }' \
	        $(SRAM_SLEW_SIGNOFF)/layout/final.v > $$netlist || { echo "check-sram-clock-slew-fails: no single record SRAM to take out"; exit 1; } ;; \
	  esac; \
	  echo "check-sram-clock-slew-fails: $$fault, $$run"; \
	  if $(call sram_slew_session,$$copy/signoff,$${run%.*},$${run#*.},$$copy/$$run,$$limit); then \
	    echo "check-sram-clock-slew-fails: $$fault was not refused"; exit 1; fi; \
	  grep -Eq "$$reason" $$copy/$$run.txt || \
	    { echo "check-sram-clock-slew-fails: $$fault ended without the expected reason"; tail -n 5 $$copy/$$run.txt $$copy/$$run.log; exit 1; }; \
	  grep -E "$$reason" $$copy/$$run.txt | head -n 1 | sed 's/^/  /'; \
	done
	@copy=$(SRAM_SLEW_DIR)/faults/garbled; rm -rf $$copy; mkdir -p $$copy; \
	grep -v ' FAIL' $(SRAM_SLEW_DIR)/faults/spef-load/func.TT.txt > $$copy/func.TT.txt; echo 0 > $$copy/func.TT.status; \
	sed -i '1s/^\([^ ]* *SRAM *TT *func *[0-9.]*\) /\1 ps /' $$copy/func.TT.txt; \
	echo "check-sram-clock-slew-fails: garbled and absent results, func.TT capture.TT"; \
	if ( $(call sram_slew_summary,$$copy,func.TT capture.TT) ) > $$copy/summary.log 2>&1; then \
	  echo "check-sram-clock-slew-fails: the garbled results were not refused"; exit 1; fi; \
	grep "unparsed line\|capture\.TT\|capture  *FAIL" $$copy/summary.log | sed 's/^/  /'; \
	grep -Eq "unparsed line: [^ ]+/clk +SRAM +TT +func +[0-9.]+ ps " $$copy/summary.log && \
	  grep -Eq "^sram-clock-slew: error +TT +capture +FAIL +no result$$" $$copy/summary.log || \
	  { echo "check-sram-clock-slew-fails: the garbled results ended without the expected reasons"; cat $$copy/summary.log; exit 1; }
	@echo "check-sram-clock-slew-fails: every fault was refused"

# ------------------------------------------------------------------
# Timing record
# ------------------------------------------------------------------

# Times the layouts of sign-off runs (RECORD_SIGNOFF holds mfsr_lane and
# mfsr) against the func SDC of this checkout, setup at SS and hold at FF,
# for the run records. It is a report, not a check.
RECORD_SIGNOFF ?= $(BUILD)/signoff
RECORD_DIR     ?= $(BUILD)/timing_record

.PHONY: timing-record
timing-record:
	@mkdir -p $(RECORD_DIR)
	@for level in mfsr_lane mfsr; do \
	  for corner in SS FF; do \
	    RECORD_SIGNOFF=$(RECORD_SIGNOFF)/$$level RECORD_CORNER=$$corner \
	      RECORD_SDC=constraints/$$level.func.sdc RECORD_OUT=$(RECORD_DIR)/$$level.$$corner.txt \
	      $(STA) -no_splash -exit scripts/timing_record.tcl > $(RECORD_DIR)/$$level.$$corner.log 2>&1 || exit 1; \
	    tail -n 1 $(RECORD_DIR)/$$level.$$corner.log; \
	  done; \
	done

# ------------------------------------------------------------------
# Release 4.0 lane unchanged
# ------------------------------------------------------------------

# The lane's final DEF must equal, byte for byte, the one that a clean
# checkout of release 4.0 builds, whose hash runs/release40_layouts.sha256
# holds with its path under the build folder. RELEASE40_ROOT names the
# folder that the path starts from.
RELEASE40_SHA  := runs/release40_layouts.sha256
RELEASE40_ROOT ?= $(BUILD)

# release40_compare,root: every listed file exists under root and has its hash
release40_compare = \
	status=0; count=0; \
	while read -r want path; do \
	  count=$$((count + 1)); \
	  [ -f $(1)/$$path ] || { echo "check-release40: FAIL $(1)/$$path is missing"; status=1; continue; }; \
	  have=$$(sha256sum $(1)/$$path | cut -d' ' -f1); \
	  if [ "$$have" = "$$want" ]; then echo "check-release40: $$path equals release 4.0"; \
	  else echo "check-release40: FAIL $$path differs from release 4.0"; status=1; fi; \
	done < <(grep -v '^\#' $(RELEASE40_SHA)); \
	[ $$count = 1 ] || { echo "check-release40: FAIL $(RELEASE40_SHA) lists $$count layouts, not 1"; status=1; }; \
	[ $$status = 0 ] && echo "check-release40: PASS"

.PHONY: check-release40 check-release40-fails
check-release40:
	@$(call release40_compare,$(RELEASE40_ROOT))

# A copy of the lane's DEF with one line changed, and a folder without it,
# must each be refused.
check-release40-fails:
	@faults=$(BUILD)/release40_faults; rm -rf $$faults; \
	for fault in changed missing; do \
	  mkdir -p $$faults/$$fault/pnr/lane; \
	done; \
	cp $(RELEASE40_ROOT)/pnr/lane/6_final.def $$faults/changed/pnr/lane/; \
	sed -i '0,/^DIEAREA/s/^DIEAREA.*/DIEAREA ( 0 0 ) ( 1 1 ) ;/' $$faults/changed/pnr/lane/6_final.def; \
	for fault in changed missing; do \
	  if $(MAKE) --no-print-directory check-release40 RELEASE40_ROOT=$$faults/$$fault > $$faults/$$fault.log 2>&1; then \
	    echo "check-release40-fails: $$fault was not refused"; exit 1; fi; \
	  grep FAIL $$faults/$$fault.log; \
	done; \
	echo "check-release40-fails: both faults refused"
