# Reset handshake tests

# Read once, whichever makefile includes it first
ifndef ECO_TESTS_MK
ECO_TESTS_MK := 1

# Design under test: RTL files, or a gate netlist when ECO_NETLIST is set
ECO_RTL_DIR ?=
ECO_RTL_FILES ?= $(if $(ECO_RTL_DIR),$(sort $(wildcard $(ECO_RTL_DIR)/*.sv)),$(or $(RTL_FILES),$(sort $(wildcard rtl/*.sv))))
ECO_MODELS ?= $(sort $(wildcard rtl/models/*.sv))
ECO_TOP ?= fse_encoder
ECO_NETLIST ?=

# Run settings
ECO_SIM ?= verilator
ECO_POWERUP_RUNS ?= 20
ECO_TRAFFIC_RUNS ?= 16
ECO_JOBS ?= 1
ECO_TIMEOUT ?= 600
ECO_SETTLE_NS ?= 0.010
ECO_WORK ?= build/eco_tb

ECO_DESIGN = $(if $(ECO_NETLIST),--netlist $(ECO_NETLIST),--rtl $(ECO_RTL_FILES) --models $(ECO_MODELS))
ECO_RUN = python3 eco/tb/run_reset_eco.py $(ECO_DESIGN) --top $(ECO_TOP) --simulator $(ECO_SIM) \
	--jobs $(ECO_JOBS) --timeout $(ECO_TIMEOUT) --settle-ns $(ECO_SETTLE_NS) --work $(ECO_WORK)

.PHONY: eco-reset eco-reset-powerup eco-reset-traffic

# Power-up from random flop state with rst_n low, then a case from the first cycle of in_ready
eco-reset-powerup:
	@mkdir -p $(ECO_WORK)
	set -o pipefail; $(ECO_RUN) --test powerup --runs $(ECO_POWERUP_RUNS) 2>&1 | tee $(ECO_WORK)/powerup.log

# Reset dropped in mid-traffic, then a second case from the first cycle of in_ready
eco-reset-traffic:
	@mkdir -p $(ECO_WORK)
	set -o pipefail; $(ECO_RUN) --test traffic --runs $(ECO_TRAFFIC_RUNS) 2>&1 | tee $(ECO_WORK)/traffic.log

# Both, each run even when the other fails
eco-reset:
	@failed=""; \
	$(MAKE) eco-reset-powerup || failed="$$failed eco-reset-powerup"; \
	$(MAKE) eco-reset-traffic || failed="$$failed eco-reset-traffic"; \
	if [ -n "$$failed" ]; then echo "eco-reset: failed:$$failed"; exit 1; fi; \
	echo "eco-reset: both runs passed"

endif
