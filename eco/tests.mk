# Reset handshake tests

# Read once, whichever makefile includes it first
ifndef ECO_TB_MK
ECO_TB_MK := 1

# Design under test: RTL files, or a gate netlist when ECO_TB_NETLIST is set
ECO_TB_RTL_DIR ?=
ECO_TB_RTL_FILES ?= $(if $(ECO_TB_RTL_DIR),$(sort $(wildcard $(ECO_TB_RTL_DIR)/*.sv)),$(or $(RTL_FILES),$(sort $(wildcard rtl/*.sv))))
ECO_TB_MODELS ?= $(sort $(wildcard rtl/models/*.sv))
ECO_TB_TOP ?= fse_encoder
ECO_TB_NETLIST ?=

# Run settings
ECO_TB_SIM ?= verilator
ECO_TB_POWERUP_RUNS ?= 20
ECO_TB_TRAFFIC_RUNS ?= 16
ECO_TB_JOBS ?= 1
ECO_TB_TIMEOUT ?= 600
ECO_TB_SETTLE_NS ?= 0.010
ECO_TB_WORK ?= build/eco_tb

ECO_TB_DESIGN = $(if $(ECO_TB_NETLIST),--netlist $(ECO_TB_NETLIST),--rtl $(ECO_TB_RTL_FILES) --models $(ECO_TB_MODELS))
ECO_TB_RUN = python3 eco/tb/run_reset_eco.py $(ECO_TB_DESIGN) --top $(ECO_TB_TOP) --simulator $(ECO_TB_SIM) \
	--jobs $(ECO_TB_JOBS) --timeout $(ECO_TB_TIMEOUT) --settle-ns $(ECO_TB_SETTLE_NS) --work $(ECO_TB_WORK)

.PHONY: eco-reset eco-reset-powerup eco-reset-traffic

# Power-up from random flop state with rst_n low, then a case from the first cycle of in_ready
eco-reset-powerup:
	@mkdir -p $(ECO_TB_WORK)
	set -o pipefail; $(ECO_TB_RUN) --test powerup --runs $(ECO_TB_POWERUP_RUNS) 2>&1 | tee $(ECO_TB_WORK)/powerup.log

# Reset dropped in mid-traffic, then a second case from the first cycle of in_ready
eco-reset-traffic:
	@mkdir -p $(ECO_TB_WORK)
	set -o pipefail; $(ECO_TB_RUN) --test traffic --runs $(ECO_TB_TRAFFIC_RUNS) 2>&1 | tee $(ECO_TB_WORK)/traffic.log

# Both, each run even when the other fails
eco-reset:
	@failed=""; \
	$(MAKE) eco-reset-powerup || failed="$$failed eco-reset-powerup"; \
	$(MAKE) eco-reset-traffic || failed="$$failed eco-reset-traffic"; \
	if [ -n "$$failed" ]; then echo "eco-reset: failed:$$failed"; exit 1; fi; \
	echo "eco-reset: both runs passed"

endif
