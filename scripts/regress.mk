# ------------------------------------------------------------------
# regress.mk : full-frame regression, outside CI
# ------------------------------------------------------------------

REGRESS_ROWS       ?= 540
REGRESS_SHORT_ROWS ?= 96
REGRESS_RUN        := tests/regress/run_regress.sh
REGRESS_LOGS       := $(BUILD)/regress

.PHONY: regress check-regress-fails

regress:
	REGRESS_ROWS=$(REGRESS_ROWS) bash $(REGRESS_RUN)

# The short mode must pass as it is, then fail on each fault: one output
# pixel spoilt before the checker, a cycle bound below the run, the last
# unit of the frame left out, and a time limit too short to finish.
check-regress-fails:
	@REGRESS_ROWS=$(REGRESS_SHORT_ROWS) REGRESS_TAG=fails_clean bash $(REGRESS_RUN) > $(REGRESS_LOGS)/fails_clean.txt 2>&1 || \
	  { cat $(REGRESS_LOGS)/fails_clean.txt; echo "check-regress-fails: the short mode fails without a fault"; exit 1; }
	@echo "clean:"; grep "^REGRESS cycles\|^REGRESS PASS" $(REGRESS_LOGS)/fails_clean.txt | sed 's/^/  /'
	@for fault in pixel bound count timeout; do \
	  case $$fault in \
	    pixel)   plusargs="+corrupt_x=3839 +corrupt_y=2159"; limit=600; reason="checked, 1 misses" ;; \
	    bound)   plusargs="+cycle_bound=1000000"; limit=600; reason="^MISS [0-9]* cycles against a bound of 1000000" ;; \
	    count)   plusargs="+skip_unit=59"; limit=600; reason="^MISS [0-9]* pixels out, [0-9]* in the frame" ;; \
	    timeout) plusargs=""; limit=5; reason="^REGRESS FAIL: time-out after 5 s" ;; \
	  esac; \
	  out=$(REGRESS_LOGS)/fails_$$fault.txt; \
	  if REGRESS_ROWS=$(REGRESS_SHORT_ROWS) REGRESS_TAG=fails_$$fault REGRESS_TIMEOUT=$$limit \
	      bash $(REGRESS_RUN) $$plusargs > $$out 2>&1; then \
	    cat $$out; echo "check-regress-fails: $$fault was not refused"; exit 1; fi; \
	  grep -q "$$reason" $$out || { cat $$out; echo "check-regress-fails: $$fault failed for another reason"; exit 1; }; \
	  echo "$$fault:"; grep "^MISS\|^REGRESS FAIL:" $$out | sed 's/^/  /'; \
	done
	@echo "check-regress-fails: every fault was refused"
