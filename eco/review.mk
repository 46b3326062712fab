# ECO 1 reset review

REVIEW_OUT ?= build/review
REVIEW_RUN = python3 eco/review/run_review.py --models $(sort $(wildcard rtl/models/*.sv))
REVIEW_PACKET_RUNS := pulse-1,pulse-2,pulse-3,pulse-4,pulse-5,pulse-15,glitch,glitch-skew,glitch-skew-input,edge-before,edge-after,scan-pulse-1,scan-glitch

.PHONY: eco-review eco-review-frozen eco-review-timing

# Every run on the patched copy
eco-review: $(ECO_SRC)/patched
	@mkdir -p $(REVIEW_OUT)
	set -o pipefail; $(REVIEW_RUN) --rtl $(ECO_RTL) --work $(REVIEW_OUT)/eco1 2>&1 | tee $(REVIEW_OUT)/eco1.log

# Release 1.1 keeps every packet whole through the same pulses, but leaves its ports open after rst_n falls, so the
# closure check must fail on it
eco-review-frozen:
	@mkdir -p $(REVIEW_OUT)
	set -o pipefail; $(REVIEW_RUN) --rtl $(RTL_FILES) --runs $(REVIEW_PACKET_RUNS) --consistency-only \
	  --work $(REVIEW_OUT)/frozen 2>&1 | tee $(REVIEW_OUT)/frozen.log
	$(REVIEW_RUN) --rtl $(RTL_FILES) --runs powerhigh-1,stall-1 --work $(REVIEW_OUT)/frozen \
	  > $(REVIEW_OUT)/frozen_closure.log 2>&1 || true
	grep -E '^eco-review: |REVIEW FAIL' $(REVIEW_OUT)/frozen_closure.log | head -8
	grep -q '^eco-review: powerhigh-1: FAIL' $(REVIEW_OUT)/frozen_closure.log
	grep -q '^eco-review: stall-1: FAIL' $(REVIEW_OUT)/frozen_closure.log
	@echo "eco-review-frozen: release 1.1 kept every packet whole and failed the closure check, as it must"

# Hold check and synchronous margin of the rst_n paths to the ports, on the patched copy's netlist
eco-review-timing: $(ECO_OUT)/synth.v
	@mkdir -p $(REVIEW_OUT)
	for mode in $(ECO_MODES); do for corner in SS FF; do \
	  KIT=$(KIT) NETLIST=$< MODE_SDC=$(ECO_SRC)/constraints/$$mode.sdc CORNER=$$corner $(STA) eco/review/reset_paths.tcl \
	    > $(REVIEW_OUT)/reset_paths_$${mode}_$$corner.log 2>&1 || failed="$$failed $$mode/$$corner"; \
	  grep -E '^reset-paths|^Error' $(REVIEW_OUT)/reset_paths_$${mode}_$$corner.log; \
	done; done; \
	if [ -n "$$failed" ]; then echo "eco-review-timing: failed in$$failed"; exit 1; fi
