# Back end, from the placed database to the signed-off GDS and the views

VIEWS ?= build/views
POWER_TABLE ?= build/signoff/$(TOP)/power/instances.tsv
RC_FITTED ?= flow/settings/rc_fitted.tcl
export VIEWS POWER_TABLE RC_FITTED

# Run one OpenROAD session of the back end at a time
BACK_END_LOCK := $(OUT)/back_end.lock
define back_end_run
	@mkdir -p $(LOGS)
	$(2) flock $(BACK_END_LOCK) $(OPENROAD) -threads $(THREADS) $(1) 2>&1 | tee $(LOGS)/$(3).log
endef

BACK_END_COMMON := flow/back_end.tcl flow/settings/extract.tcl $(FLOW_COMMON)
CTS_INPUTS := flow/cts.tcl flow/settings/cts.tcl $(BACK_END_COMMON) $(OUT)/place.odb
GROUTE_INPUTS := flow/groute.tcl flow/settings/groute.tcl $(BACK_END_COMMON) $(OUT)/cts.odb
ROUTE_INPUTS := flow/droute.tcl flow/settings/droute.tcl $(BACK_END_COMMON) $(OUT)/groute.odb
ECO_INPUTS := flow/eco.tcl flow/settings/eco.tcl $(BACK_END_COMMON) $(OUT)/route.odb $(OUT)/route.spef
FINAL_INPUTS := flow/finish.tcl flow/settings/finish.tcl scripts/stream_gds.py $(BACK_END_COMMON) $(OUT)/eco.odb
VIEWS_INPUTS := $(wildcard flow/views/*.tcl) flow/back_end.tcl flow/settings/extract.tcl constraints/func.sdc \
	constraints/scan_shift.sdc $(KIT)/kit.tcl $(OUT)/final.odb
IR_INPUTS := flow/ir.tcl flow/drop.tcl flow/settings/drop.tcl $(KIT)/kit.tcl $(OUT)/final.odb $(POWER_TABLE)

.PHONY: back-end cts groute route eco final views ir
back-end: final views
cts: $(OUT)/cts.odb
groute: $(OUT)/groute.odb
route: $(OUT)/route.odb
eco: $(OUT)/eco.odb
final: $(OUT)/final.odb
views: $(VIEWS)/views.done
ir: $(OUT)/reports/ir.txt

# Clock tree
$(OUT)/cts.hash: $(OUT)/place.odb FORCE
	@$(STAMP) $@ $(CTS_INPUTS)

$(OUT)/cts.odb: $(OUT)/cts.hash
	$(call back_end_run,flow/cts.tcl,,cts)

# Global route
$(OUT)/groute.hash: $(OUT)/cts.odb FORCE
	@$(STAMP) $@ $(GROUTE_INPUTS)

$(OUT)/groute.odb: $(OUT)/groute.hash
	$(call back_end_run,flow/groute.tcl,,groute)

# Detailed route, with the extraction that the ECO reads
$(OUT)/route.hash: $(OUT)/groute.odb FORCE
	@$(STAMP) $@ $(ROUTE_INPUTS)

$(OUT)/route.odb: $(OUT)/route.hash
	$(call back_end_run,flow/droute.tcl,QT_QPA_PLATFORM=offscreen,route)

$(OUT)/route.spef: $(OUT)/route.odb

# ECO on the extracted parasitics
$(OUT)/eco.hash: $(OUT)/route.odb FORCE
	@$(STAMP) $@ $(ECO_INPUTS)

$(OUT)/eco.odb: $(OUT)/eco.hash
	$(call back_end_run,flow/eco.tcl,,eco)

# Fill, DEF and GDS
$(OUT)/final.hash: $(OUT)/eco.odb FORCE
	@$(STAMP) $@ $(FINAL_INPUTS)

$(OUT)/final.odb: $(OUT)/final.hash
	$(call back_end_run,flow/finish.tcl,,final)

$(OUT)/final.def $(OUT)/final.gds: $(OUT)/final.odb

# Views: Liberty and SPEF a corner each, then the constraints a mode each, the abstract, netlist and GDS
$(VIEWS)/views.hash: $(OUT)/final.odb FORCE
	@$(STAMP) $@ $(VIEWS_INPUTS)

$(VIEWS)/views.done: $(VIEWS)/views.hash
	$(call back_end_run,flow/views/corner.tcl,CORNER=SS,views_SS)
	$(call back_end_run,flow/views/corner.tcl,CORNER=TT,views_TT)
	$(call back_end_run,flow/views/corner.tcl,CORNER=FF,views_FF)
	$(call back_end_run,flow/views/mode.tcl,MODE=func,views_func)
	$(call back_end_run,flow/views/mode.tcl,MODE=scan_shift,views_scan_shift)
	$(call back_end_run,flow/views/abstract.tcl,,views_abstract)
	@touch $@

# Static drop at the workload's power, which sign-off's power check writes
$(OUT)/reports/ir.hash: $(OUT)/final.odb FORCE
	@test -f $(POWER_TABLE) || { echo "ir: no $(POWER_TABLE); run signoff run signoff/$(TOP).toml --only power first"; exit 1; }
	@$(STAMP) $@ $(IR_INPUTS)

$(OUT)/reports/ir.txt: $(OUT)/reports/ir.hash
	$(call back_end_run,flow/ir.tcl,,ir)

# Analyses of the back end
.PHONY: rc-fit rc-fit-paths rc-split check-rc-fit check-margins slvt-share power-sources drop-demo rc-routed

# Bump feed points for sign-off's drop analysis, which the power-grid stage writes from its grid
power-sources:
	@test -f $(OUT)/power_sources.toml || { echo "power-sources: no $(OUT)/power_sources.toml; run make pdn first"; exit 1; }
	cp $(OUT)/power_sources.toml signoff/power_sources.toml

rc-fit: $(OUT)/route.odb
	$(call back_end_run,scripts/fit_rc.tcl,,rc_fit)

rc-fit-paths: $(OUT)/route.odb
	$(call back_end_run,scripts/fit_rc_paths.tcl,,rc_fit_paths)

rc-split: $(OUT)/route.odb
	$(call back_end_run,scripts/rc_fit_split.tcl,,rc_split)

check-rc-fit: $(OUT)/route.odb
	$(call back_end_run,scripts/check_rc_fit.tcl,,check_rc_fit)

check-margins: $(OUT)/reports/place.metrics
	python3 scripts/check_margins.py

slvt-share: $(VIEWS)/views.done
	python3 scripts/slvt_share.py $(VIEWS)/$(TOP).v

# Metrics line of the placement, for the stage-margin check
$(OUT)/reports/place.metrics: $(OUT)/place.odb flow/place_report.tcl
	$(call back_end_run,flow/place_report.tcl,,place_report)

# Layout picture of one stage's database for the README, titled with the run given as RUN (RUN=11)
.PHONY: layout-picture
layout-picture: STAGE ?= final
layout-picture:
	STAGE=$(STAGE) RUN='$(RUN)' PICTURE=runs/layout.png $(OPENROAD) -threads 4 scripts/layout_picture.tcl

# Views read back as the engine's integration would, against the final database and the port budgets
VIEW_CHECKS ?= $(CHECKS)/views
DEMO_PIN ?= out_last

.PHONY: check-views check-views-demo
check-views:
	@mkdir -p $(VIEW_CHECKS)
	WORK=$(VIEW_CHECKS) PART=block $(OPENROAD) -threads 4 scripts/check_views.tcl 2>&1 | tee $(VIEW_CHECKS)/block.log
	WORK=$(VIEW_CHECKS) PART=nominal $(OPENROAD) -threads 4 scripts/check_views.tcl 2>&1 | tee $(VIEW_CHECKS)/nominal.log
	WORK=$(VIEW_CHECKS) PART=views $(OPENROAD) -threads 4 scripts/check_views.tcl 2>&1 | tee $(VIEW_CHECKS)/views.log

# The same on a copy of the abstract with one south pin moved 20 um west, which must fail
check-views-demo:
	@mkdir -p $(VIEW_CHECKS)
	awk -v pin='$(DEMO_PIN)' '$$1 == "PIN" { name = $$2 } $$1 == "END" && $$2 == name { name = "" } \
	  name == pin && $$1 == "RECT" { $$2 -= 20; $$4 -= 20 } { print }' $(VIEWS)/$(TOP).lef > $(VIEW_CHECKS)/moved_pin.lef
	! cmp -s $(VIEWS)/$(TOP).lef $(VIEW_CHECKS)/moved_pin.lef
	WORK=$(VIEW_CHECKS) PART=block $(OPENROAD) -threads 4 scripts/check_views.tcl 2>&1 | tee $(VIEW_CHECKS)/block.log
	WORK=$(VIEW_CHECKS) PART=nominal $(OPENROAD) -threads 4 scripts/check_views.tcl 2>&1 | tee $(VIEW_CHECKS)/nominal.log
	ABSTRACT=$(VIEW_CHECKS)/moved_pin.lef WORK=$(VIEW_CHECKS) PART=views $(OPENROAD) -threads 4 scripts/check_views.tcl 2>&1 \
	  | tee $(VIEW_CHECKS)/moved_pin.log || true
	grep -q '^FAIL south_order' $(VIEW_CHECKS)/moved_pin.log
	grep -q '^FAIL pin_shapes' $(VIEW_CHECKS)/moved_pin.log
	grep -q '^check_views: FAIL' $(VIEW_CHECKS)/moved_pin.log
	@echo "check-views-demo: the check failed on the abstract with $(DEMO_PIN) moved, as it must"

# The grid's and placement's drop checks on a copy of their settings with a 1% limit, each of which must fail
DROP_DEMO := $(CHECKS)/drop_demo
drop-demo: $(OUT)/place.odb
	@mkdir -p $(DROP_DEMO)/reports
	sed 's/^set drop(limit) .*/set drop(limit) 0.010/' flow/settings/drop.tcl > $(DROP_DEMO)/drop_1pct.tcl
	! cmp -s flow/settings/drop.tcl $(DROP_DEMO)/drop_1pct.tcl
	for stage in pdn place; do \
	  STAGE=$$stage DROP_DB=$(OUT)/$$stage.odb POWER_TABLE=$(OUT)/reports/$${stage}_drop_power.tsv \
	    DROP_SETTINGS=$(DROP_DEMO)/drop_1pct.tcl OUT=$(DROP_DEMO) $(OPENROAD) flow/ir.tcl 2>&1 | tee $(DROP_DEMO)/$$stage.log \
	    && { echo "drop-demo: $$stage passed at a 1% limit"; exit 1; }; \
	  grep -q "^drop: $$stage worst .* over the 1.00% limit" $(DROP_DEMO)/$$stage.log; \
	  echo "drop-demo: $$stage failed at a 1% limit, as it must"; \
	done

# The 500 worst endpoints timed with the fitted per-layer values on the global routes and on the detailed routes
rc-routed: $(OUT)/route.odb
	$(call back_end_run,scripts/rc_routed.tcl,,rc_routed)
