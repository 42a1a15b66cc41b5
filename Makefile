# mrf_engine

SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/mrf_engine.toml
SIGNOFF_JOBS ?= 8

include flow/flow.mk
include scripts/checks.mk

.PHONY: ci test-model check-cases test-rtl test-passes test-passes-broken early sram-views

sram-views: $(FLOW_OUT)/sram/done

# Model tests
test-model:
	$(PYTHON) -m pytest -q tests

# Committed vectors equal the generator's output
check-cases:
	$(PYTHON) tests/gen_cases.py --out build/cases
	diff -r --exclude=README* tests/cases build/cases
	@echo "check-cases: the committed vectors match tests/gen_cases.py"

# Testbench, coverage and mutants on the RTL
test-rtl: sram-views
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci

# The testbench at three and four passes, which sign-off's bench does not run: it builds the engine as
# design.json gives it (two passes) and overrides no parameter
PASS_BENCH_OUT := build/pass_bench

test-passes:
	$(PYTHON) scripts/pass_bench.py --passes 3 --out $(PASS_BENCH_OUT)/passes_3
	$(PYTHON) scripts/pass_bench.py --passes 4 --out $(PASS_BENCH_OUT)/passes_4

# The four-pass bench must fail on a copy with the reset condition of the four-pass valid chain inverted
test-passes-broken:
	@mkdir -p $(PASS_BENCH_OUT)/broken
	@{ $(PYTHON) scripts/pass_bench.py --passes 4 --broken --out $(PASS_BENCH_OUT)/broken; \
	    echo $$? > $(PASS_BENCH_OUT)/broken/status; } | tee $(PASS_BENCH_OUT)/broken/check.log
	@if [ "$$(cat $(PASS_BENCH_OUT)/broken/status)" = 0 ]; then \
	  echo "test-passes-broken: FAILED: the four-pass bench passed an inverted reset of the valid chain"; exit 1; \
	fi; \
	if ! grep -q "^  mismatch run .* rc_data: " $(PASS_BENCH_OUT)/broken/check.log; then \
	  echo "test-passes-broken: FAILED: the bench failed, but not on rc_data"; exit 1; \
	fi; \
	echo "test-passes-broken: the four-pass bench failed on rc_data as it should"

# Constraints and taps on the placed database
early: $(FLOW_OUT)/3_1_place_global.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_OUT)/3_1_place_global.odb -j $(SIGNOFF_JOBS) --out build/signoff/early

# Everything that continuous integration runs
ci: test-model check-cases test-rtl test-passes test-passes-broken ci-place early check-floorplan check-floorplan-broken check-power-sources

# Full sign-off: the flow to GDS, the sign-off command, then the project's own
# checks on the routed block. Both run even when the first fails. Give
# SIGNOFF_ARGS=--record to renew runs/signoff.csv after a change that moves
# the main figures.
SIGNOFF_ARGS ?=
.PHONY: signoff own-checks
signoff: gds views sram-views
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/full || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

# Each check runs even when one before it fails.
own-checks:
	@status=0; \
	$(MAKE) stage-report STAGE_DB=$(FLOW_OUT)/6_final.odb STAGE_SPEF=$(FLOW_OUT)/6_final.spef || status=1; \
	$(MAKE) stage-report-broken STAGE_DB=$(FLOW_OUT)/6_final.odb || status=1; \
	$(MAKE) -k clock-report clock-report-broken CLOCK_DB=$(FLOW_OUT)/6_final.odb \
	  CLOCK_SPEF=$(FLOW_OUT)/6_final.spef || status=1; \
	$(MAKE) -k vt-share vt-share-broken VT_DB=$(FLOW_OUT)/6_final.odb || status=1; \
	$(MAKE) check-floorplan FLOORPLAN_DB=$(FLOW_OUT)/6_final.odb || status=1; \
	$(MAKE) -k scan-shift scan-shift-broken reset-x reset-x-broken check-power-sources || status=1; \
	$(MAKE) -k rtl-lockstep rtl-lockstep-broken || status=1; \
	exit $$status
