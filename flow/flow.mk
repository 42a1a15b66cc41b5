# Physical design flow of mrf_engine

FLOW_DESIGN := mrf_engine
FLOW_DIR := flow/$(FLOW_DESIGN)
FLOW_OUT := build/$(FLOW_DESIGN)
DESIGN_JSON ?= design.json
N_PASSES ?= 2
FLOW_THREADS := 8
ROUTE_THREADS := 14
KLAYOUT ?= klayout
PYTHON_EXE ?= python3
ASAP7 := $(FLOW_HOME)/platforms/asap7
SRAM_MACROS := fakeregfile_128x64 fakeram7_128x64 fakeram7_64x256

OPENROAD ?= openroad
YOSYS ?= yosys
PYTHON ?= python3
FLOW_STAMP := tclsh flow/lib/stamp.tcl
FLOW_COMMON := $(FLOW_DIR)/setup.tcl $(sort $(wildcard flow/lib/*.tcl)) constraints/$(FLOW_DESIGN).func.sdc

export DESIGN_JSON N_PASSES

# Run one tool step with a log and a wall-clock time
# $(1) stage name, $(2) command
define flow_run
	@mkdir -p $(FLOW_OUT)/logs
	@echo "flow: $(1) started"
	@start=$$(date +%s); \
	$(2) > $(FLOW_OUT)/logs/$(1).log 2>&1 || { tail -40 $(FLOW_OUT)/logs/$(1).log; echo "flow: $(1) FAILED, log $(FLOW_OUT)/logs/$(1).log"; exit 1; }; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$(1) $$seconds" >> $(FLOW_OUT)/logs/times.txt; \
	echo "flow: $(1) done in $$seconds s"
endef

.PHONY: synth floorplan place-global clone place clock route-global route-detail route-repair route-eco route-fix final gds views ci-place clone-list flow-clean FORCE
FORCE:

synth: $(FLOW_OUT)/1_synth.v
floorplan: $(FLOW_OUT)/2_floorplan.odb
place-global: $(FLOW_OUT)/3_1_place_global.odb
clone: $(FLOW_OUT)/3_2_clone.odb
place: $(FLOW_OUT)/3_3_place.odb
clock: $(FLOW_OUT)/4_cts.odb
route-global: $(FLOW_OUT)/5_1_route_global.odb
route-detail: $(FLOW_OUT)/5_2_route_detail.odb
route-repair: $(FLOW_OUT)/5_3_route_repair.odb
route-eco: $(FLOW_OUT)/5_4_route_eco.odb
route-fix: $(FLOW_OUT)/5_5_route_fix.odb
final: $(FLOW_OUT)/6_final.odb
gds: $(FLOW_OUT)/6_final.gds

# Synthesis, floorplan and global placement, failing on any check
ci-place: place-global
	@cat $(FLOW_OUT)/logs/times.txt

# Cell libraries, unpacked at run time
$(FLOW_OUT)/lib/done:
	@mkdir -p $(FLOW_OUT)/lib
	@for lib in $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_[STF][STF]_nldm_2*.lib*; do \
	  case $$lib in *.gz) gunzip -c $$lib > $(FLOW_OUT)/lib/$$(basename $$lib .gz) ;; \
	                *) cp $$lib $(FLOW_OUT)/lib/ ;; esac; \
	done
	@touch $@

# SRAM views without internal power
$(FLOW_OUT)/sram/stamp: FORCE
	@$(FLOW_STAMP) $@ scripts/sram_views.py
$(FLOW_OUT)/sram/done: $(FLOW_OUT)/sram/stamp
	$(PYTHON) scripts/sram_views.py --out $(FLOW_OUT)/sram
	@touch $@

# Synthesis
$(FLOW_OUT)/1_synth.stamp: $(FLOW_OUT)/sram/done FORCE
	@$(FLOW_STAMP) $@ $(DESIGN_JSON) $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/synth.tcl $(FLOW_HOME)/scripts/abc_speed.script \
	  $(wildcard $(FLOW_OUT)/sram/*.lib) N_PASSES=$(N_PASSES)
$(FLOW_OUT)/1_synth.v: $(FLOW_OUT)/1_synth.stamp $(FLOW_OUT)/lib/done
	$(call flow_run,1_synth,$(YOSYS) -c $(FLOW_DIR)/synth.tcl)

# Floorplan, scan flops, taps and power grid
$(FLOW_OUT)/2_floorplan.stamp: $(FLOW_OUT)/1_synth.v FORCE
	@$(FLOW_STAMP) $@ $(FLOW_COMMON) $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/power.tcl $(FLOW_OUT)/1_synth.v
$(FLOW_OUT)/2_floorplan.odb: $(FLOW_OUT)/2_floorplan.stamp
	$(call flow_run,2_floorplan,$(OPENROAD) -no_init -exit -threads $(FLOW_THREADS) $(FLOW_DIR)/floorplan.tcl)

# Timing-driven global placement
$(FLOW_OUT)/3_1_place_global.stamp: $(FLOW_OUT)/2_floorplan.odb FORCE
	@$(FLOW_STAMP) $@ $(FLOW_COMMON) $(FLOW_DIR)/place_global.tcl $(FLOW_OUT)/2_floorplan.odb
$(FLOW_OUT)/3_1_place_global.odb: $(FLOW_OUT)/3_1_place_global.stamp
	$(call flow_run,3_1_place_global,$(OPENROAD) -no_init -exit -threads $(FLOW_THREADS) $(FLOW_DIR)/place_global.tcl)

# Register cloning from placed timing
$(FLOW_OUT)/3_2_clone.stamp: $(FLOW_OUT)/3_1_place_global.odb FORCE
	@$(FLOW_STAMP) $@ $(FLOW_COMMON) $(FLOW_DIR)/clone.tcl scripts/clone_registers.tcl scripts/clone_registers.py \
	  $(FLOW_OUT)/3_1_place_global.odb
$(FLOW_OUT)/3_2_clone.odb: $(FLOW_OUT)/3_2_clone.stamp
	$(call flow_run,3_2_clone,$(OPENROAD) -no_init -exit -threads $(FLOW_THREADS) $(FLOW_DIR)/clone.tcl)

# Repair and detailed placement
$(FLOW_OUT)/3_3_place.stamp: $(FLOW_OUT)/3_2_clone.odb FORCE
	@$(FLOW_STAMP) $@ $(FLOW_COMMON) $(FLOW_DIR)/place.tcl $(FLOW_OUT)/3_2_clone.odb
$(FLOW_OUT)/3_3_place.odb: $(FLOW_OUT)/3_3_place.stamp
	$(call flow_run,3_3_place,$(OPENROAD) -no_init -exit -threads $(FLOW_THREADS) $(FLOW_DIR)/place.tcl)

# Clock tree, with setup and hold repair
$(FLOW_OUT)/4_cts.stamp: $(FLOW_OUT)/3_3_place.odb FORCE
	@$(FLOW_STAMP) $@ $(FLOW_COMMON) $(FLOW_DIR)/clock.tcl scripts/clone_registers.tcl scripts/clone_registers.py \
	  $(FLOW_OUT)/3_3_place.odb
$(FLOW_OUT)/4_cts.odb: $(FLOW_OUT)/4_cts.stamp
	$(call flow_run,4_cts,$(OPENROAD) -no_init -exit -threads $(FLOW_THREADS) $(FLOW_DIR)/clock.tcl)

# Global route, repair on the routed estimate, and fill
$(FLOW_OUT)/5_1_route_global.stamp: $(FLOW_OUT)/4_cts.odb FORCE
	@$(FLOW_STAMP) $@ $(FLOW_COMMON) $(FLOW_DIR)/route_global.tcl $(FLOW_OUT)/4_cts.odb
$(FLOW_OUT)/5_1_route_global.odb: $(FLOW_OUT)/5_1_route_global.stamp
	$(call flow_run,5_1_route_global,$(OPENROAD) -no_init -exit -threads $(FLOW_THREADS) $(FLOW_DIR)/route_global.tcl)

# Detailed route
$(FLOW_OUT)/5_2_route_detail.stamp: $(FLOW_OUT)/5_1_route_global.odb FORCE
	@$(FLOW_STAMP) $@ $(FLOW_COMMON) $(FLOW_DIR)/route_detail.tcl $(FLOW_OUT)/5_1_route_global.odb
$(FLOW_OUT)/5_2_route_detail.odb: $(FLOW_OUT)/5_2_route_detail.stamp
	$(call flow_run,5_2_route_detail,$(OPENROAD) -no_init -exit -threads $(ROUTE_THREADS) $(FLOW_DIR)/route_detail.tcl)

# Timing repair on the routed database, to a path target that the stage report sets
$(FLOW_OUT)/5_3_route_repair.stamp: $(FLOW_OUT)/5_2_route_detail.odb FORCE
	@$(FLOW_STAMP) $@ $(FLOW_COMMON) $(FLOW_DIR)/route_repair.tcl $(FLOW_DIR)/route_clock.tcl scripts/routed_timing.tcl \
	  scripts/path_delay.tcl scripts/stage_balance.py scripts/stage_paths.tcl $(FLOW_OUT)/5_2_route_detail.odb
$(FLOW_OUT)/5_3_route_repair.odb: $(FLOW_OUT)/5_3_route_repair.stamp
	$(call flow_run,5_3_route_repair,$(OPENROAD) -no_init -exit -threads $(ROUTE_THREADS) $(FLOW_DIR)/route_repair.tcl)

# Register clones and hold buffers on the routed database
$(FLOW_OUT)/5_4_route_eco.stamp: $(FLOW_OUT)/5_3_route_repair.odb FORCE
	@$(FLOW_STAMP) $@ $(FLOW_COMMON) $(FLOW_DIR)/route_eco.tcl scripts/clone_registers.tcl $(FLOW_OUT)/5_3_route_repair.odb \
	  $(FLOW_OUT)/5_3_hold_eco.tsv $(FLOW_OUT)/5_3_slew_eco.tsv
$(FLOW_OUT)/5_4_route_eco.odb: $(FLOW_OUT)/5_4_route_eco.stamp
	$(call flow_run,5_4_route_eco,$(OPENROAD) -no_init -exit -threads $(ROUTE_THREADS) $(FLOW_DIR)/route_eco.tcl)

# Route again the nets left on the router's markers, every other wire held
$(FLOW_OUT)/5_5_route_fix.stamp: $(FLOW_OUT)/5_4_route_eco.odb FORCE
	@$(FLOW_STAMP) $@ $(FLOW_COMMON) $(FLOW_DIR)/route_fix.tcl $(FLOW_DIR)/route_fix_scratch.tcl \
	  $(FLOW_DIR)/route_fix_patch.tcl $(FLOW_DIR)/route_fix_check.tcl scripts/route_fix_checks.tcl \
	  $(FLOW_OUT)/5_2_route_drc.rpt $(FLOW_OUT)/5_4_route_eco.odb $(FLOW_OUT)/5_4_eco_nets.txt
$(FLOW_OUT)/5_5_route_fix.odb: $(FLOW_OUT)/5_5_route_fix.stamp
	$(call flow_run,5_5_route_fix,$(OPENROAD) -no_init -exit -threads $(FLOW_THREADS) $(FLOW_DIR)/route_fix.tcl)

# Final database, DEF, netlist, SDC and SPEF
$(FLOW_OUT)/6_final.stamp: $(FLOW_OUT)/5_5_route_fix.odb FORCE
	@$(FLOW_STAMP) $@ $(FLOW_COMMON) $(FLOW_DIR)/final.tcl $(FLOW_DIR)/power_edge.tcl scripts/routed_timing.tcl \
	  $(FLOW_OUT)/5_5_route_fix.odb
$(FLOW_OUT)/6_final.odb: $(FLOW_OUT)/6_final.stamp
	$(call flow_run,6_final,$(OPENROAD) -no_init -exit -threads $(FLOW_THREADS) $(FLOW_DIR)/final.tcl)

# KLayout technology with the LEFs the layout was made with
# The LEF paths in it count from the DEF's folder.
$(FLOW_OUT)/klayout/asap7.lyt: $(FLOW_OUT)/6_final.odb
	@mkdir -p $(FLOW_OUT)/klayout
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
	  --output $@ --reference-dir $(FLOW_OUT) \
	  --lef-files $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(foreach macro,$(SRAM_MACROS),$(ASAP7)/lef/$(macro).lef)

# GDS: the routed DEF merged with the cells' layouts
# The fakeram and fakeregfile macros have an abstract only, so their cells
# stay empty in the GDS.
$(FLOW_OUT)/6_final.gds: $(FLOW_OUT)/6_final.odb $(FLOW_OUT)/klayout/asap7.lyt
	$(call flow_run,6_gds,env GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=$(FLOW_DESIGN) \
	  -rd in_def=$(FLOW_OUT)/6_final.def -rd in_files="$(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(FLOW_OUT)/klayout/asap7.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py)

# Hand-off views: a timing model for each corner and the abstract
# Each corner is written in an OpenROAD session of its own. Give
# HANDOFF_SOURCE a folder with a copy of the final files to write the views
# from that copy. The flow then builds nothing before them.
HANDOFF_SOURCE ?= $(FLOW_OUT)
VIEW_CORNERS := SS TT FF
VIEW_DIR := $(FLOW_OUT)/views
VIEW_ENV := FLOW_OUT=$(abspath $(FLOW_OUT)) VIEW_SOURCE=$(abspath $(HANDOFF_SOURCE))
views: $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(FLOW_DESIGN)_$(corner).lib) $(VIEW_DIR)/$(FLOW_DESIGN).lef
$(FLOW_OUT)/views.stamp: $(HANDOFF_SOURCE)/6_final.odb $(HANDOFF_SOURCE)/6_final.spef FORCE | $(FLOW_OUT)/lib/done \
  $(FLOW_OUT)/sram/done
	@$(FLOW_STAMP) $@ $(FLOW_COMMON) $(FLOW_DIR)/views.tcl $(HANDOFF_SOURCE)/6_final.odb $(HANDOFF_SOURCE)/6_final.spef
$(VIEW_DIR)/$(FLOW_DESIGN)_%.lib: $(FLOW_OUT)/views.stamp
	$(call flow_run,7_views_$*,env VIEW_CORNER=$* $(VIEW_ENV) $(OPENROAD) -no_init -exit -threads $(FLOW_THREADS) \
	  $(FLOW_DIR)/views.tcl)
$(VIEW_DIR)/$(FLOW_DESIGN)_%.clock.tsv: $(VIEW_DIR)/$(FLOW_DESIGN)_%.lib ;
$(VIEW_DIR)/$(FLOW_DESIGN).lef: $(VIEW_DIR)/$(FLOW_DESIGN)_SS.lib

# Files that the final stage and the clock stage write beside their database
$(FLOW_OUT)/6_final.spef $(FLOW_OUT)/6_final.v: $(FLOW_OUT)/6_final.odb ;
$(FLOW_OUT)/5_3_hold_eco.tsv $(FLOW_OUT)/5_3_slew_eco.tsv: $(FLOW_OUT)/5_3_route_repair.odb ;
$(FLOW_OUT)/scan_chains.txt $(FLOW_OUT)/5_4_eco_nets.txt: $(FLOW_OUT)/5_4_route_eco.odb ;
$(FLOW_OUT)/clones_routed.csv: $(FLOW_OUT)/5_4_route_eco.odb ;
$(FLOW_OUT)/clones_cts.csv: $(FLOW_OUT)/4_cts.odb ;
$(FLOW_OUT)/clones.csv: $(FLOW_OUT)/3_2_clone.odb ;

# Hand-off package for chip integration
# The constraints of each mode are read on the final layout with every corner
# loaded and written out with their reference pins, so that they no longer
# need sign-off's helper.
HANDOFF_DIR := $(FLOW_OUT)/handoff
HANDOFF_MODES := func shift
HANDOFF_COPIES := $(FLOW_DESIGN).gds $(FLOW_DESIGN).v $(FLOW_DESIGN).spef $(FLOW_DESIGN).scan_chains.txt
HANDOFF_FILES := $(HANDOFF_COPIES) $(FLOW_DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(FLOW_DESIGN)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(FLOW_DESIGN).$(mode).sdc) $(FLOW_DESIGN).timing.txt \
  $(FLOW_DESIGN).stage.txt $(FLOW_DESIGN).clones.csv
.PHONY: handoff
handoff: $(HANDOFF_DIR)/manifest.sha256
	@echo "handoff: $(HANDOFF_DIR) holds $(words $(HANDOFF_FILES)) views from $(abspath $(HANDOFF_SOURCE))"

# Copy the layout, the netlist, the parasitics and the chain list
$(HANDOFF_DIR)/$(FLOW_DESIGN).gds: $(HANDOFF_SOURCE)/6_final.gds
$(HANDOFF_DIR)/$(FLOW_DESIGN).v: $(HANDOFF_SOURCE)/6_final.v
$(HANDOFF_DIR)/$(FLOW_DESIGN).spef: $(HANDOFF_SOURCE)/6_final.spef
$(HANDOFF_DIR)/$(FLOW_DESIGN).scan_chains.txt: $(HANDOFF_SOURCE)/scan_chains.txt
$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_COPIES)):
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# Copy the models and the abstract
$(HANDOFF_DIR)/$(FLOW_DESIGN)_%.lib: $(VIEW_DIR)/$(FLOW_DESIGN)_%.lib
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@
$(HANDOFF_DIR)/$(FLOW_DESIGN).lef: $(VIEW_DIR)/$(FLOW_DESIGN).lef
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# Constraints of each mode
$(HANDOFF_DIR)/$(FLOW_DESIGN).%.sdc: constraints/$(FLOW_DESIGN).%.sdc scripts/handoff_sdc.tcl $(FLOW_OUT)/views.stamp
	@mkdir -p $(HANDOFF_DIR)
	$(call flow_run,8_handoff_sdc_$*,env HANDOFF_MODE=$* HANDOFF_SDC=$(abspath $@) $(VIEW_ENV) \
	  $(OPENROAD) -no_init -exit -threads $(FLOW_THREADS) scripts/handoff_sdc.tcl)

# Stage report on routed timing
# The report is handed over whatever its verdict, which it states in its
# last lines; a run that writes no report stops the hand-off.
$(HANDOFF_DIR)/$(FLOW_DESIGN).stage.txt: scripts/stage_balance.py scripts/stage_paths.tcl scripts/path_delay.tcl \
  $(HANDOFF_SOURCE)/6_final.odb $(HANDOFF_SOURCE)/6_final.spef
	@mkdir -p $(HANDOFF_DIR)
	@rm -f $(FLOW_OUT)/handoff_stage/stage_report.txt
	-$(PYTHON) scripts/stage_balance.py --db $(HANDOFF_SOURCE)/6_final.odb --spef $(HANDOFF_SOURCE)/6_final.spef \
	  --out $(FLOW_OUT)/handoff_stage --threads 4
	@test -f $(FLOW_OUT)/handoff_stage/stage_report.txt || { echo "handoff: the stage report was not written"; exit 1; }
	cp $(FLOW_OUT)/handoff_stage/stage_report.txt $@

# Clone list of the three cloning steps
# The clock stage's list also names the reset registers, which the clone
# stage's list holds already.
# $(1) folder of the lists, $(2) combined list
define clone_lists
	cp $(1)/clones.csv $(2).partial
	awk -F, 'NR > 1 && $$3 == "datapath"' $(1)/clones_cts.csv >> $(2).partial
	tail -n +2 $(1)/clones_routed.csv >> $(2).partial
	mv $(2).partial $(2)
endef
$(HANDOFF_DIR)/$(FLOW_DESIGN).clones.csv: $(HANDOFF_SOURCE)/clones.csv $(HANDOFF_SOURCE)/clones_cts.csv \
  $(HANDOFF_SOURCE)/clones_routed.csv
	@mkdir -p $(HANDOFF_DIR)
	$(call clone_lists,$(HANDOFF_SOURCE),$@)

# Clock insertion and port timing against the clk pin at each corner
$(HANDOFF_DIR)/$(FLOW_DESIGN).timing.txt: scripts/handoff_summary.py $(HANDOFF_DIR)/$(FLOW_DESIGN).func.sdc \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(FLOW_DESIGN)_$(corner).lib $(VIEW_DIR)/$(FLOW_DESIGN)_$(corner).clock.tsv)
	$(PYTHON) scripts/handoff_summary.py --views $(VIEW_DIR) --sdc $(HANDOFF_DIR)/$(FLOW_DESIGN).func.sdc \
	  --corners $(VIEW_CORNERS) --out $@

# Checksums of every file handed off
$(HANDOFF_DIR)/manifest.sha256: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES))
	cd $(HANDOFF_DIR) && sha256sum $(HANDOFF_FILES) > manifest.sha256.partial && mv manifest.sha256.partial manifest.sha256

# Keep a copy of the clone list with a run record
clone-list: $(FLOW_OUT)/5_4_route_eco.odb
	@test -n "$(RUN)" || { echo "clone-list: give RUN=name"; exit 1; }
	$(call clone_lists,$(FLOW_OUT),runs/$(RUN).clones.csv)

flow-clean:
	rm -rf $(FLOW_OUT)/1_* $(FLOW_OUT)/2_* $(FLOW_OUT)/3_* $(FLOW_OUT)/4_* $(FLOW_OUT)/5_* $(FLOW_OUT)/6_* \
	  $(FLOW_OUT)/klayout $(FLOW_OUT)/logs $(FLOW_OUT)/synth
