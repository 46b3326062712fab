# lustenau-fse

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE

TOP ?= fse_encoder
KIT ?= build/kit
OUT ?= build/flow
SDC ?= constraints/flow.sdc
OUTLINE ?= flow/settings/outline.tcl
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

# Threads of every OpenROAD session, fixed because the results depend on the count
THREADS ?= 12
export TOP KIT OUT SDC OUTLINE RTL_FILES THREADS

YOSYS ?= yosys
OPENROAD ?= openroad -no_init -exit
STAMP := python3 scripts/stamp.py
LOGS := $(OUT)/logs

# Everything CI runs: the model, then the bench through sign-off beside the flow to global placement, which share
# no files, then the early sign-off
.PHONY: ci
ci:
	$(MAKE) model-test vectors-check
	$(MAKE) -j2 function ci-flow
	$(MAKE) early
	$(MAKE) xcheck

# Kit set-up
.PHONY: setup
setup: $(KIT)/kit.tcl

$(KIT)/setup.hash: FORCE
	@$(STAMP) $@ scripts/setup_kit.py

$(KIT)/kit.tcl: $(KIT)/setup.hash
	python3 scripts/setup_kit.py --out $(KIT)

# Layout flow, one stage a target, each redone when the content of its inputs changes
FLOW_COMMON := flow/common.tcl flow/settings/rc.tcl flow/settings/rc_fitted.tcl $(SDC) $(KIT)/kit.tcl
SYNTH_INPUTS := flow/synth.tcl flow/settings/synth.tcl flow/clock_gate_map.v flow/reset_flop_map.v $(KIT)/kit.tcl $(RTL_FILES)
FLOORPLAN_INPUTS := flow/floorplan.tcl flow/settings/floorplan.tcl scripts/pin_order.tcl $(wildcard $(OUTLINE)) \
	$(FLOW_COMMON) $(OUT)/synth.v
PDN_INPUTS := flow/pdn.tcl flow/settings/pdn.tcl flow/drop.tcl flow/settings/drop.tcl signoff/power_sources.toml \
	$(FLOW_COMMON) $(OUT)/floorplan.odb
PLACE_INPUTS := flow/place.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/settings/place.tcl \
	flow/settings/margins.tcl flow/drop.tcl flow/settings/drop.tcl $(FLOW_COMMON) $(OUT)/pdn.odb

.PHONY: synth floorplan pdn place
synth: $(OUT)/synth.v
floorplan: $(OUT)/floorplan.odb
pdn: $(OUT)/pdn.odb
place: $(OUT)/place.odb

$(OUT)/synth.hash: $(KIT)/kit.tcl FORCE
	@$(STAMP) $@ $(SYNTH_INPUTS)

$(OUT)/synth.v: $(OUT)/synth.hash
	@mkdir -p $(LOGS)
	$(YOSYS) -q -l $(LOGS)/synth.log -c flow/synth.tcl

$(OUT)/floorplan.hash: $(OUT)/synth.v FORCE
	@$(STAMP) $@ $(FLOORPLAN_INPUTS)

$(OUT)/floorplan.odb: $(OUT)/floorplan.hash
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/floorplan.log

$(OUT)/pdn.hash: $(OUT)/floorplan.odb FORCE
	@$(STAMP) $@ $(PDN_INPUTS)

$(OUT)/pdn.odb: $(OUT)/pdn.hash
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/pdn.log

$(OUT)/place.hash: $(OUT)/pdn.odb FORCE
	@$(STAMP) $@ $(PLACE_INPUTS)

$(OUT)/place.odb: $(OUT)/place.hash
	@mkdir -p $(LOGS)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/place.log

# Global placement only, for CI
$(OUT)/place_global.hash: $(OUT)/pdn.odb FORCE
	@$(STAMP) $@ $(PLACE_INPUTS)

$(OUT)/place_global.odb: $(OUT)/place_global.hash
	@mkdir -p $(LOGS)
	STOP_AFTER=global_place $(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/place_global.log

# Flow checks
.PHONY: ci-flow check-floorplan
ci-flow: $(OUT)/place_global.odb
	STAGE=place_global $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

check-floorplan: $(OUT)/place.odb
	STAGE=place $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# Verification, back end and own checks
include tests/tests.mk
include flow/back_end.mk
include flow/checks.mk
include eco/eco.mk
include eco/tests.mk
include eco/review.mk
