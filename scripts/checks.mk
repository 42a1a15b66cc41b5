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
SCAN_NETLIST ?= $(FLOW_OUT)/6_final.v
SCAN_CHAIN_LIST ?= $(FLOW_OUT)/scan_chains.txt
RESET_NETLIST ?= $(FLOW_OUT)/1_synth.v

.PHONY: stage-report stage-report-broken check-floorplan check-floorplan-broken vt-share scan-shift scan-shift-broken \
  reset-x reset-x-broken

# Worst path of every pipeline stage at the setup corner
# Give STAGE_SPEF for routed timing and RUN=name for a copy in runs/.
stage-report:
	$(PYTHON) scripts/stage_balance.py --db $(STAGE_DB) --out $(CHECKS_OUT)/stage --threads $(CHECKS_THREADS) \
	  $(if $(STAGE_SPEF),--spef $(STAGE_SPEF)) $(if $(RUN),--copy runs/$(RUN).stage.txt)

# The stage report must fail on a copy with one out_format register moved to a gate of no stage,
# and on a pass count that its table does not know
STAGE_BROKEN = $(CHECKS_OUT)/stage_broken

stage-report-broken:
	@mkdir -p $(STAGE_BROKEN)
	BROKEN_DB=$(STAGE_DB) BROKEN_OUT=$(STAGE_BROKEN)/spare_gate.odb \
	  $(OPENROAD) -no_init -exit -threads 1 scripts/stage_balance_broken.tcl
	@{ $(PYTHON) scripts/stage_balance.py --db $(STAGE_BROKEN)/spare_gate.odb --out $(STAGE_BROKEN)/spare_gate \
	    --threads $(CHECKS_THREADS); echo $$? > $(STAGE_BROKEN)/spare_gate.status; } | tee $(STAGE_BROKEN)/spare_gate.log
	@if [ "$$(cat $(STAGE_BROKEN)/spare_gate.status)" = 0 ]; then \
	  echo "stage-report-broken: FAILED: the report passed a register clocked through a gate of no stage"; exit 1; \
	fi; \
	if ! grep -q "^  u_out_format\..* (clocked by u_out_format.u_spare_gate.u_icg, which names no stage)$$" \
	    $(STAGE_BROKEN)/spare_gate.log; then \
	  echo "stage-report-broken: FAILED: the report failed, but not on the moved register"; exit 1; \
	fi
	@{ N_PASSES=5 $(PYTHON) scripts/stage_balance.py --dump $(STAGE_BROKEN)/spare_gate/stage_paths.tsv \
	    --out $(STAGE_BROKEN)/five_passes 2>&1; echo $$? > $(STAGE_BROKEN)/five_passes.status; } \
	  | tee $(STAGE_BROKEN)/five_passes.log
	@if [ "$$(cat $(STAGE_BROKEN)/five_passes.status)" = 0 ] || \
	    ! grep -q "N_PASSES is 5, the stage table knows 2 to 4 passes" $(STAGE_BROKEN)/five_passes.log; then \
	  echo "stage-report-broken: FAILED: the report did not fail on N_PASSES=5"; exit 1; \
	fi; \
	echo "stage-report-broken: the report failed on the moved register and on N_PASSES=5 as it should"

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

# Clock tree, SLVT share and bump map checks

CLOCK_DB ?= $(FLOW_OUT)/4_cts.odb
CLOCK_SPEF ?=
CLOCK_IDEAL_DB ?= $(FLOW_OUT)/3_3_place.odb
CLOCK_SESSIONS := 3
POWER_DB ?= $(FLOW_OUT)/2_floorplan.odb
BROKEN_OUT := $(CHECKS_OUT)/broken

.PHONY: clock-report clock-report-broken vt-share-broken power-sources check-power-sources

# Insertion delay, skew and port registers at SS, TT and FF
# Give CLOCK_SPEF for routed parasitics.
clock-report:
	$(PYTHON) scripts/clock_tree_report.py --db $(CLOCK_DB) $(if $(CLOCK_SPEF),--spef $(CLOCK_SPEF)) \
	  --out $(CHECKS_OUT)/clock --threads $(CLOCK_SESSIONS)

# The clock report must fail on ideal clocks and on a copy with one slow leaf buffer
clock-report-broken:
	@mkdir -p $(BROKEN_OUT)
	@{ $(PYTHON) scripts/clock_tree_report.py --db $(CLOCK_IDEAL_DB) --out $(BROKEN_OUT)/clock_ideal \
	    --threads $(CLOCK_SESSIONS); echo $$? > $(BROKEN_OUT)/clock_ideal.status; } | tee $(BROKEN_OUT)/clock_ideal.log
	@if [ "$$(cat $(BROKEN_OUT)/clock_ideal.status)" = 0 ] || \
	    ! grep -q "the clock tree is missing" $(BROKEN_OUT)/clock_ideal.log; then \
	  echo "clock-report-broken: FAILED: the report did not fail on the missing tree of $(CLOCK_IDEAL_DB)"; exit 1; \
	fi
	BROKEN_DB=$(CLOCK_DB) BROKEN_OUT=$(BROKEN_OUT)/clock_slow_leaf.odb \
	  $(OPENROAD) -no_init -exit -threads 1 scripts/clock_tree_broken.tcl
	@{ $(PYTHON) scripts/clock_tree_report.py --db $(BROKEN_OUT)/clock_slow_leaf.odb \
	    $(if $(CLOCK_SPEF),--spef $(CLOCK_SPEF)) --out $(BROKEN_OUT)/clock_slow_leaf --threads $(CLOCK_SESSIONS); \
	    echo $$? > $(BROKEN_OUT)/clock_slow_leaf.status; } | tee $(BROKEN_OUT)/clock_slow_leaf.log
	@if [ "$$(cat $(BROKEN_OUT)/clock_slow_leaf.status)" = 0 ]; then \
	  echo "clock-report-broken: FAILED: the report passed a tree with a slow leaf buffer"; exit 1; \
	fi; \
	if ! grep -Eq "^SS +register skew at most 30 ps +FAIL" $(BROKEN_OUT)/clock_slow_leaf.log; then \
	  echo "clock-report-broken: FAILED: the report failed, but not on the skew"; exit 1; \
	fi; \
	echo "clock-report-broken: the report failed on the missing tree and on the slow leaf as it should"

# The SLVT check must fail on a copy with 30% of the cells swapped to SLVT
vt-share-broken:
	@mkdir -p $(BROKEN_OUT)
	BROKEN_DB=$(VT_DB) BROKEN_OUT=$(BROKEN_OUT)/vt_slvt.odb \
	  $(OPENROAD) -no_init -exit -threads 1 scripts/vt_share_broken.tcl
	@{ VT_DB=$(BROKEN_OUT)/vt_slvt.odb $(OPENROAD) -no_init -exit -threads 1 scripts/vt_share.tcl; \
	    echo $$? > $(BROKEN_OUT)/vt_slvt.status; } | tee $(BROKEN_OUT)/vt_slvt.log
	@if [ "$$(cat $(BROKEN_OUT)/vt_slvt.status)" = 0 ]; then \
	  echo "vt-share-broken: FAILED: the check passed 30% SLVT cells"; exit 1; \
	fi; \
	if ! grep -q "SLVT share above the limit" $(BROKEN_OUT)/vt_slvt.log; then \
	  echo "vt-share-broken: FAILED: the check failed, but not on the share"; exit 1; \
	fi; \
	echo "vt-share-broken: the check failed on the SLVT share as it should"

# Bump map for the sign-off IR drop, from the floorplan
power-sources:
	$(PYTHON) scripts/power_sources.py --db $(POWER_DB) --out signoff/mrf_engine.sources.toml
	$(SIGNOFF) validate $(SIGNOFF_CONFIG)

# The committed bump map must match the floorplan
check-power-sources:
	$(PYTHON) scripts/power_sources.py --db $(POWER_DB) --out signoff/mrf_engine.sources.toml --check

# RTL and final netlist in lockstep

LOCKSTEP_NETLIST ?= $(FLOW_OUT)/6_final.v
LOCKSTEP_OUT := $(CHECKS_OUT)/rtl_lockstep
LOCKSTEP_BROKEN := $(LOCKSTEP_OUT)/broken

.PHONY: rtl-lockstep rtl-lockstep-broken

# Compare every output of the RTL and the netlist in every cycle, on a test case and random traffic
rtl-lockstep:
	$(PYTHON) scripts/rtl_lockstep.py --netlist $(LOCKSTEP_NETLIST) --out $(LOCKSTEP_OUT)

# The lockstep simulation must fail on a copy with the D inputs of two rc_data flops swapped
rtl-lockstep-broken:
	@mkdir -p $(LOCKSTEP_BROKEN)
	$(PYTHON) scripts/rtl_lockstep_broken.py --netlist $(LOCKSTEP_NETLIST) --out $(LOCKSTEP_BROKEN)/netlist_broken.v
	@{ $(PYTHON) scripts/rtl_lockstep.py --netlist $(LOCKSTEP_BROKEN)/netlist_broken.v --out $(LOCKSTEP_BROKEN); \
	    echo $$? > $(LOCKSTEP_BROKEN)/status; } | tee $(LOCKSTEP_BROKEN)/check.log
	@if [ "$$(cat $(LOCKSTEP_BROKEN)/status)" = 0 ]; then \
	  echo "rtl-lockstep-broken: FAILED: the simulation passed two swapped rc_data flops"; exit 1; \
	fi; \
	if ! grep -q "^rtl_lockstep: mismatch .* rc_data, " $(LOCKSTEP_BROKEN)/check.log; then \
	  echo "rtl-lockstep-broken: FAILED: the simulation failed, but not on rc_data"; exit 1; \
	fi; \
	echo "rtl-lockstep-broken: the simulation failed on the swapped rc_data flops as it should"

# Layout picture by unit

UNIT_PICTURE_DEF ?= $(FLOW_OUT)/6_final.def
UNIT_PICTURE ?= runs/units.svg

.PHONY: unit-picture

# Placement coloured by top-level unit, with the SRAM macros named
unit-picture:
	$(PYTHON) scripts/unit_picture.py --def $(UNIT_PICTURE_DEF) --out $(UNIT_PICTURE)
