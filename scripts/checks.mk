# Checks that read the placed design

FLOW_OUT ?= build/mrf_engine
PYTHON ?= python3
OPENROAD ?= openroad
CHECKS_OUT := build/checks
CHECKS_THREADS := 4

STAGE_DB ?= $(FLOW_OUT)/3_3_place.odb
STAGE_SPEF ?=
FLOORPLAN_DB ?= $(FLOW_OUT)/3_1_place_global.odb
VT_DB ?= $(FLOW_OUT)/3_3_place.odb

.PHONY: stage-report check-floorplan check-floorplan-broken vt-share

# Worst path of every pipeline stage at the setup corner
# Give STAGE_SPEF for routed timing and RUN=name for a copy in runs/.
stage-report:
	$(PYTHON) scripts/stage_balance.py --db $(STAGE_DB) --out $(CHECKS_OUT)/stage --threads $(CHECKS_THREADS) \
	  $(if $(STAGE_SPEF),--spef $(STAGE_SPEF)) $(if $(RUN),--copy runs/$(RUN).stage.txt)

# Floorplan, pin, layer and scan targets
check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --db $(FLOORPLAN_DB) --floorplan-db $(FLOW_OUT)/2_floorplan.odb \
	  --out $(CHECKS_OUT)/floorplan --threads $(CHECKS_THREADS)

# The floorplan check must fail on a copy with a mirrored macro turned to R0
check-floorplan-broken:
	@mkdir -p $(CHECKS_OUT)/broken
	BROKEN_DB=$(FLOW_OUT)/2_floorplan.odb BROKEN_OUT=$(CHECKS_OUT)/broken/2_floorplan_broken.odb \
	  $(OPENROAD) -no_init -exit -threads $(CHECKS_THREADS) scripts/floorplan_broken.tcl
	@{ $(PYTHON) scripts/check_floorplan.py --db $(CHECKS_OUT)/broken/2_floorplan_broken.odb \
	    --floorplan-db $(CHECKS_OUT)/broken/2_floorplan_broken.odb --out $(CHECKS_OUT)/broken \
	    --threads $(CHECKS_THREADS); echo $$? > $(CHECKS_OUT)/broken/status; } | tee $(CHECKS_OUT)/broken/check.log
	@if [ "$$(cat $(CHECKS_OUT)/broken/status)" = 0 ]; then \
	  echo "check-floorplan-broken: FAILED: the check passed a macro turned to R0"; exit 1; \
	fi; \
	if ! grep -q "macro orientation  FAIL" $(CHECKS_OUT)/broken/check.log; then \
	  echo "check-floorplan-broken: FAILED: the check failed, but not on the macro orientation"; exit 1; \
	fi; \
	echo "check-floorplan-broken: the check failed on the turned macro as it should"

# SLVT share and utilization
vt-share:
	VT_DB=$(VT_DB) $(OPENROAD) -no_init -exit -threads $(CHECKS_THREADS) scripts/vt_share.tcl

# Clock tree, SLVT share and bump map checks

POWER_DB ?= $(FLOW_OUT)/2_floorplan.odb

.PHONY: power-sources check-power-sources

# Bump map for the sign-off IR drop, from the floorplan
power-sources:
	$(PYTHON) scripts/power_sources.py --db $(POWER_DB) --out signoff/mrf_engine.sources.toml
	$(SIGNOFF) validate $(SIGNOFF_CONFIG)

# The committed bump map must match the floorplan
check-power-sources:
	$(PYTHON) scripts/power_sources.py --db $(POWER_DB) --out signoff/mrf_engine.sources.toml --check
