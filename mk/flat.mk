# Flat timing of the top with its four partition copies, and the clk_core skew and insertion delay

# FLAT_DESIGN = dptrg_lane times the partition alone, from its own files and constraints.
FLAT_OUT ?= build/flat
FLAT_DESIGN ?= dptrg_top
FLAT_TOP_BUILD ?= build/top
FLAT_LANE_BUILD ?= build/lane
FLAT_STA := sta -no_init -no_splash -threads 4 -exit

flat-timing check-clock-skew: export FLAT_OUT := $(FLAT_OUT)
flat-timing check-clock-skew: export FLAT_DESIGN := $(FLAT_DESIGN)
flat-timing check-clock-skew: export FLAT_TOP_BUILD := $(FLAT_TOP_BUILD)
flat-timing check-clock-skew: export FLAT_LANE_BUILD := $(FLAT_LANE_BUILD)

# Both targets run every time, because the routed inputs come from other targets' runs.
# Each session is one mode at one corner. A session that can't read or link its inputs stops the target, and so
# does any negative slack in the summary.
flat-timing:
	@mkdir -p $(FLAT_OUT)
	@rm -f $(FLAT_OUT)/summary.txt $(FLAT_OUT)/*.figures
	@for mode in func shift; do \
	  for corner in slow fast; do \
	    echo "Flat timing, $$mode mode, $$corner corner"; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner $(FLAT_STA) flow/flat_timing.tcl > $(FLAT_OUT)/$${mode}_$$corner.log 2>&1 \
	      || { tail -n 30 $(FLAT_OUT)/$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	@cat $(FLAT_OUT)/func_slow.figures $(FLAT_OUT)/func_fast.figures $(FLAT_OUT)/shift_slow.figures \
	  $(FLAT_OUT)/shift_fast.figures > $(FLAT_OUT)/summary.txt
	@awk '$$3 != "all" && $$5 == "wns_ns" { checks++; if ($$6 < 0) failed++ } \
	  END { verdict = (failed || !checks) ? "FAIL" : "PASS"; \
	    printf "flat timing %s: negative slack in %d of %d checks\n", verdict, failed, checks; \
	    exit verdict == "PASS" ? 0 : 1 }' \
	  $(FLAT_OUT)/summary.txt > $(FLAT_OUT)/verdict.txt; status=$$?; \
	cat $(FLAT_OUT)/summary.txt $(FLAT_OUT)/verdict.txt; \
	cat $(FLAT_OUT)/verdict.txt >> $(FLAT_OUT)/summary.txt; \
	rm -f $(FLAT_OUT)/verdict.txt; \
	exit $$status

# Functional mode at both corners. CLOCK_SKEW_LIMIT_NS and CLOCK_INSERTION_LIMIT_NS can tighten the limits for a
# test of the check.
check-clock-skew:
	@mkdir -p $(FLAT_OUT)
	@status=0; \
	for corner in slow fast; do \
	  rm -f $(FLAT_OUT)/clock_skew_$$corner.rpt; \
	  FLAT_MODE=func FLAT_CORNER=$$corner $(FLAT_STA) flow/flat_clock_skew.tcl > $(FLAT_OUT)/clock_skew_$$corner.log 2>&1 \
	    || status=1; \
	  if [ -f $(FLAT_OUT)/clock_skew_$$corner.rpt ]; then \
	    cat $(FLAT_OUT)/clock_skew_$$corner.rpt; \
	  else \
	    tail -n 30 $(FLAT_OUT)/clock_skew_$$corner.log; \
	    echo "clk_core $$corner check did not run: FAIL"; \
	  fi; \
	  echo; \
	done; \
	exit $$status

.PHONY: flat-timing check-clock-skew
