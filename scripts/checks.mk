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
SCAN_NETLIST ?= $(FLOW_OUT)/3_3_place.v
SCAN_CHAIN_LIST ?= $(FLOW_OUT)/scan_chains.txt
RESET_NETLIST ?= $(FLOW_OUT)/1_synth.v

.PHONY: stage-report check-floorplan check-floorplan-broken vt-share scan-shift scan-shift-broken reset-x \
  reset-x-broken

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

# Shift a pattern through every scan chain of the stitched netlist
scan-shift:
	$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAIN_LIST) --out $(CHECKS_OUT)/scan_shift

# The shift simulation must fail on a copy with two scan inputs of chain 3 swapped
scan-shift-broken:
	@mkdir -p $(CHECKS_OUT)/scan_broken
	$(PYTHON) scripts/scan_broken.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAIN_LIST) --chain 3 \
	  --out $(CHECKS_OUT)/scan_broken/netlist.v
	@{ $(PYTHON) scripts/scan_shift.py --netlist $(CHECKS_OUT)/scan_broken/netlist.v --chains $(SCAN_CHAIN_LIST) \
	    --out $(CHECKS_OUT)/scan_broken; echo $$? > $(CHECKS_OUT)/scan_broken/status; } | tee $(CHECKS_OUT)/scan_broken/check.log
	@if [ "$$(cat $(CHECKS_OUT)/scan_broken/status)" = 0 ]; then \
	  echo "scan-shift-broken: FAILED: the simulation passed a chain with two scan inputs swapped"; exit 1; \
	fi; \
	if ! grep -q "^scan_shift: chain 3: FAIL" $(CHECKS_OUT)/scan_broken/check.log; then \
	  echo "scan-shift-broken: FAILED: the simulation failed, but not on chain 3"; exit 1; \
	fi; \
	echo "scan-shift-broken: the simulation failed on the broken chain as it should"

# Control outputs known after reset, from an unknown start, on the RTL and the synthesized netlist
reset-x: $(RESET_NETLIST)
	$(PYTHON) scripts/reset_x.py --out $(CHECKS_OUT)/reset_x/rtl
	$(PYTHON) scripts/reset_x.py --out $(CHECKS_OUT)/reset_x/netlist --netlist $(RESET_NETLIST)

# The reset simulation must fail on a copy of the RTL whose rc_valid register has no reset
reset-x-broken:
	@mkdir -p $(CHECKS_OUT)/reset_x/broken
	@{ $(PYTHON) scripts/reset_x.py --out $(CHECKS_OUT)/reset_x/broken --broken; \
	    echo $$? > $(CHECKS_OUT)/reset_x/broken/status; } | tee $(CHECKS_OUT)/reset_x/broken/check.log
	@if [ "$$(cat $(CHECKS_OUT)/reset_x/broken/status)" = 0 ]; then \
	  echo "reset-x-broken: FAILED: the simulation passed an rc_valid register without reset"; exit 1; \
	fi; \
	if ! grep -q "^reset_x: rc_valid .* unknown in [1-9]" $(CHECKS_OUT)/reset_x/broken/check.log; then \
	  echo "reset-x-broken: FAILED: the simulation failed, but not on rc_valid"; exit 1; \
	fi; \
	echo "reset-x-broken: the simulation failed on rc_valid as it should"
