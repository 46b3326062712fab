# Scan and reset checks

CHECKS ?= build/checks
OUT ?= build/flow
OPENROAD ?= openroad -no_init -exit

# Inputs, overridable on the command line
NETLIST ?= $(CHECKS)/place.v
XCHECK_NETLIST ?= $(OUT)/synth.v

# Database for the gated-register timing check
GATED_STAGE ?= final

# Demonstration inputs: the chain to break, and the flop behind out_valid to strip of its reset
BROKEN_CHAIN ?= 3
UNRESET_FLOP ?= u_framer.slot_valid[0]$$_SDFF_PN0_

.PHONY: scan-flush scan-flush-demo xcheck xcheck-demo gated-timing gated-timing-demo

# Netlist of a flow checkpoint
$(CHECKS)/%.v: $(OUT)/%.odb
	@mkdir -p $(CHECKS)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(CHECKS)/write_$*.tcl
	$(OPENROAD) $(CHECKS)/write_$*.tcl

# Scan flush through every chain
scan-flush: $(NETLIST)
	@mkdir -p $(CHECKS)
	python3 scripts/scan_flush.py $(NETLIST) --work $(CHECKS)/scan_flush 2>&1 | tee $(CHECKS)/scan_flush.log

# Scan flush on a copy with one SI pin moved, which must fail
scan-flush-demo: $(NETLIST)
	@mkdir -p $(CHECKS)
	python3 scripts/scan_flush.py $(NETLIST) --break-chain $(BROKEN_CHAIN) --output $(CHECKS)/broken.v
	if python3 scripts/scan_flush.py $(CHECKS)/broken.v --work $(CHECKS)/scan_flush_broken 2>&1 \
	    | tee $(CHECKS)/scan_flush_broken.log; then \
	  echo "scan-flush-demo: the broken netlist passed"; \
	  exit 1; \
	fi
	grep -Eq '^ +$(BROKEN_CHAIN) .* FAIL ' $(CHECKS)/scan_flush_broken.log
	@echo "scan-flush-demo: the check failed on chain $(BROKEN_CHAIN) of the broken netlist, as it must"

# Four-state reset check of the RTL and the synthesized netlist
xcheck: $(XCHECK_NETLIST)
	@mkdir -p $(CHECKS)
	python3 tests/xcheck/run_xcheck.py --netlist $(XCHECK_NETLIST) --work $(CHECKS)/xcheck 2>&1 | tee $(CHECKS)/xcheck.log

# Reset check on a netlist copy whose out_valid flop has no reset, which must flag out_valid
xcheck-demo: $(XCHECK_NETLIST)
	@mkdir -p $(CHECKS)
	python3 tests/xcheck/run_xcheck.py --netlist $(XCHECK_NETLIST) --unreset '$(UNRESET_FLOP)' --output $(CHECKS)/xcheck_unreset.v
	python3 tests/xcheck/run_xcheck.py --rtl none --netlist $(CHECKS)/xcheck_unreset.v --work $(CHECKS)/xcheck_unreset 2>&1 \
	  | tee $(CHECKS)/xcheck_unreset.log || true
	grep -q '^  FAIL out_valid' $(CHECKS)/xcheck_unreset.log
	@echo "xcheck-demo: the check flagged out_valid in the netlist without its reset, as it must"

# Hold checks in scan shift on every register behind a clock gate
gated-timing: $(OUT)/$(GATED_STAGE).odb
	@mkdir -p $(CHECKS)
	KIT=$(KIT) ODB=$< MODE_SDC=constraints/scan_shift.sdc $(OPENROAD) scripts/check_gated_timing.tcl 2>&1 \
	  | tee $(CHECKS)/gated_timing.log

# The same with scan_enable held at 1, which leaves the gated registers untimed and must fail
gated-timing-demo: $(OUT)/$(GATED_STAGE).odb
	@mkdir -p $(CHECKS)
	sed '/^# Scan enable, left free/,/^$$/d' constraints/scan_shift.sdc > $(CHECKS)/scan_shift_held.sdc
	echo 'set_case_analysis 1 [get_ports scan_enable]' >> $(CHECKS)/scan_shift_held.sdc
	KIT=$(KIT) ODB=$< MODE_SDC=$(CHECKS)/scan_shift_held.sdc $(OPENROAD) scripts/check_gated_timing.tcl 2>&1 \
	  | tee $(CHECKS)/gated_timing_held.log || true
	grep -q 'inputs behind clock gates are not timed' $(CHECKS)/gated_timing_held.log
	@echo "gated-timing-demo: the check failed with scan_enable held at 1, as it must"
