# ----------------------------------------------------------------------------
# Makefile
# Synthesis, placement, scan, clock trees and routing of lauter
# ----------------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
.DELETE_ON_ERROR:

THREADS   ?= 8
PROJECT   := $(abspath .)
BUILD     ?= $(PROJECT)/build/flow
FLOW_HOME ?= /opt/orfs/flow
OPENROAD  ?= openroad
RTL       ?= $(sort $(wildcard $(PROJECT)/rtl/*.sv))

export PROJECT BUILD THREADS

# The platform's list bans ICG*, which only keeps synthesis from inferring
# gates. The RTL's ICGx1 instances are kept as written. DFFHQx4 is banned
# because it has no scan twin, and make's command line is the only place
# where the platform does not overwrite the list.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(PROJECT)/flow/config.mk \
    WORK_HOME=$(BUILD)/orfs \
    NUM_CORES=$(THREADS) \
    PROJECT=$(PROJECT) \
    VERILOG_FILES="$(RTL)" \
    DONT_USE_CELLS="$(DONT_USE)"

STAGE = cd $(BUILD) && $(OPENROAD) -exit -no_init -threads $(THREADS)

# Every stage's time and peak memory go to stage_times.csv.
STAGE_RUN = $(PROJECT)/scripts/stage_run --times $(BUILD)/stage_times.csv
stage = cd $(BUILD) && $(STAGE_RUN) --log $(BUILD)/$(1).log --threads $(or $(4),$(THREADS)) $(3) -- \
    $(OPENROAD) -exit -no_init -threads $(or $(4),$(THREADS)) $(TCL)/$(2)

# The detailed router peaked at 23.3 GB with 8 threads, most of it the
# design, and scaled to 7.8 cores of 8. It gets more threads than the other
# stages, and is stopped when its marker count stalls.
ROUTE_THREADS   ?= 12
ROUTER_PATIENCE ?= 6
TCL   := $(PROJECT)/flow/scripts
SDC   := $(PROJECT)/constraints/lauter_func.sdc
SHIFT := $(PROJECT)/constraints/lauter_shift.sdc

.PHONY: groute_trace router_watch route_shift all synth scan floorplan pdn place stitch cts groute route eco final gds report check span early cases model unit test ci signoff views views_check views_check_damaged routed_picture clean FORCE

all: report

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage reruns when the checksum of its inputs changes, never on a bare
# timestamp, so touching or rebuilding an input with the same content is free.
define stamp
	@mkdir -p $(dir $@)
	@md5sum $(1) | cut -d ' ' -f 1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp $(notdir $@) changed"; fi
endef

$(BUILD)/stamps/synth.md5: FORCE
	$(call stamp,$(RTL) $(PROJECT)/flow/config.mk)

$(BUILD)/stamps/scan.md5: $(BUILD)/1_synth.v FORCE
	$(call stamp,$< $(SDC) $(TCL)/open.tcl $(TCL)/scan.tcl)

$(BUILD)/stamps/floorplan.md5: $(BUILD)/1_scan.odb FORCE
	$(call stamp,$< $(SDC) $(TCL)/open.tcl $(TCL)/floorplan.tcl $(TCL)/pins.tcl $(TCL)/macros.tcl $(TCL)/taps.tcl)

$(BUILD)/stamps/pdn.md5: $(BUILD)/2_4_taps.odb FORCE
	$(call stamp,$< $(TCL)/open.tcl $(TCL)/pdn.tcl)

$(BUILD)/stamps/place.md5: $(BUILD)/2_5_pdn.odb FORCE
	$(call stamp,$< $(SDC) $(TCL)/open.tcl $(TCL)/regions.tcl $(TCL)/global_place.tcl $(TCL)/repair.tcl $(TCL)/detail_place.tcl)

$(BUILD)/stamps/stitch.md5: $(BUILD)/3_4_detail_place.odb FORCE
	$(call stamp,$< $(SDC) $(TCL)/open.tcl $(TCL)/chains.tcl $(TCL)/stitch.tcl)

$(BUILD)/stamps/cts.md5: $(BUILD)/4_1_stitch.odb FORCE
	$(call stamp,$< $(SDC) $(SHIFT) $(TCL)/open.tcl $(TCL)/chains.tcl $(TCL)/clocks.tcl $(TCL)/cts.tcl $(TCL)/tree_balance.tcl $(TCL)/cts_repair.tcl $(TCL)/shift_hold.tcl)

$(BUILD)/stamps/groute.md5: $(BUILD)/4_4_shift_hold.odb FORCE
	$(call stamp,$< $(SDC) $(TCL)/open.tcl $(TCL)/clocks.tcl $(TCL)/global_route.tcl)

$(BUILD)/stamps/route.md5: $(BUILD)/5_1_global_route.odb FORCE
	$(call stamp,$< $(TCL)/open.tcl $(TCL)/detail_route.tcl)

$(BUILD)/stamps/eco.md5: $(BUILD)/5_2_detail_route.odb FORCE
	$(call stamp,$< $(SDC) $(TCL)/open.tcl $(TCL)/clocks.tcl $(TCL)/extract.tcl $(TCL)/clock_slew.tcl $(TCL)/eco.tcl)

$(BUILD)/stamps/final.md5: $(BUILD)/5_3_eco.odb FORCE
	$(call stamp,$< $(SDC) $(SHIFT) $(TCL)/open.tcl $(TCL)/clocks.tcl $(TCL)/chains.tcl $(TCL)/fill.tcl $(TCL)/shift_report.tcl)

$(BUILD)/stamps/gds.md5: $(BUILD)/final.odb FORCE
	$(call stamp,$(BUILD)/final.def $(STREAM_LEFS) $(STREAM_GDS))

$(BUILD)/stamps/report.md5: $(BUILD)/3_4_detail_place.odb FORCE
	$(call stamp,$< $(SDC) $(TCL)/open.tcl $(TCL)/report.tcl $(TCL)/picture.tcl $(TCL)/picture.py)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(BUILD)/1_synth.v

$(BUILD)/1_synth.v: $(BUILD)/stamps/synth.md5
	$(ORFS) clean_synth
	$(STAGE_RUN) --log $(BUILD)/1_synth.log --threads $(THREADS) -- $(ORFS) synth
	cp $(BUILD)/orfs/results/asap7/lauter/base/1_2_yosys.v $@
	cp $(BUILD)/orfs/reports/asap7/lauter/base/synth_stat.txt $(BUILD)/synth_stat.txt

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

scan: $(BUILD)/1_scan.odb

$(BUILD)/1_scan.odb: $(BUILD)/stamps/scan.md5
	$(call stage,1_scan,scan.tcl)

# ----------------------------------------------------------------------------
# Floorplan, pins, macros and taps
# ----------------------------------------------------------------------------

floorplan: $(BUILD)/2_4_taps.odb

$(BUILD)/2_4_taps.odb: $(BUILD)/stamps/floorplan.md5
	$(call stage,2_1_floorplan,floorplan.tcl)
	$(call stage,2_2_pins,pins.tcl)
	$(call stage,2_3_macros,macros.tcl)
	$(call stage,2_4_taps,taps.tcl)

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

pdn: $(BUILD)/2_5_pdn.odb

$(BUILD)/2_5_pdn.odb: $(BUILD)/stamps/pdn.md5
	$(call stage,2_5_pdn,pdn.tcl)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

place: $(BUILD)/3_4_detail_place.odb

$(BUILD)/3_4_detail_place.odb: $(BUILD)/stamps/place.md5
	$(call stage,3_1_regions,regions.tcl)
	$(call stage,3_2_global_place,global_place.tcl)
	$(call stage,3_3_repair,repair.tcl)
	$(call stage,3_4_detail_place,detail_place.tcl)

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

stitch: $(BUILD)/4_1_stitch.odb

$(BUILD)/4_1_stitch.odb: $(BUILD)/stamps/stitch.md5
	$(call stage,4_1_stitch,stitch.tcl)

# ----------------------------------------------------------------------------
# Clock trees and hold
# ----------------------------------------------------------------------------

cts: $(BUILD)/4_4_shift_hold.odb

$(BUILD)/4_4_shift_hold.odb: $(BUILD)/stamps/cts.md5
	$(call stage,4_2_cts,cts.tcl)
	$(call stage,4_3_cts_repair,cts_repair.tcl)
	$(call stage,4_4_shift_hold,shift_hold.tcl)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

groute: $(BUILD)/5_1_global_route.odb

$(BUILD)/5_1_global_route.odb: $(BUILD)/stamps/groute.md5
	$(call stage,5_1_global_route,global_route.tcl)

route: $(BUILD)/5_2_detail_route.odb

$(BUILD)/5_2_detail_route.odb: $(BUILD)/stamps/route.md5
	$(call stage,5_2_detail_route,detail_route.tcl,--watch-router $(ROUTER_PATIENCE),$(ROUTE_THREADS))

eco: $(BUILD)/5_3_eco.odb

$(BUILD)/5_3_eco.odb: $(BUILD)/stamps/eco.md5
	export EXTRACT_DB=5_2_detail_route.odb EXTRACT_SPEF=5_2_detail_route.spef; $(call stage,5_3_extract,extract.tcl)
	$(call stage,5_3_clock_slew,clock_slew.tcl)
	$(call stage,5_3_eco,eco.tcl,--watch-router $(ROUTER_PATIENCE),$(ROUTE_THREADS))

final: $(BUILD)/final.odb

$(BUILD)/final.odb: $(BUILD)/stamps/final.md5
	$(call stage,5_4_fill,fill.tcl)
	$(call stage,5_5_shift_report,shift_report.tcl)

# Worst endpoints on the global routes against the extracted ones
route_shift: $(BUILD)/5_3_eco.odb
	cd $(BUILD) && SHIFT_DB=5_1_global_route.odb SHIFT_OUT=report/shift_global.txt \
	    $(OPENROAD) -exit -no_init -threads $(THREADS) $(TCL)/route_shift.tcl > 5_6_shift_global.log 2>&1
	cd $(BUILD) && SHIFT_DB=5_2_detail_route.odb SHIFT_SPEF=5_2_detail_route.spef SHIFT_OUT=report/shift_routed.txt \
	    $(OPENROAD) -exit -no_init -threads $(THREADS) $(TCL)/route_shift.tcl > 5_6_shift_routed.log 2>&1
	scripts/route_shift $(BUILD)/report/shift_global.txt $(BUILD)/report/shift_routed.txt | tee $(BUILD)/report/route_shift.txt

# The global route stage with its slack after each step, apart from the flow
groute_trace: $(BUILD)/4_4_shift_hold.odb
	scripts/groute_trace $< $(BUILD)/../groute_trace $(THREADS)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# KLayout finds the LEFs of its technology file from the DEF's folder, and
# loses every via, with a warning only, when they are not there. The
# fakeram_256x64 abstract has no layout, so its cell stays empty.
ASAP7       := $(FLOW_HOME)/platforms/asap7
STREAM_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(ASAP7)/lef/fakeram_256x64.lef
STREAM_GDS  := $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

gds: $(BUILD)/final.gds

# The stream of one build folder's final.def into its final.gds
define stream_gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template      $(ASAP7)/KLayout/asap7.lyt \
	    --output        $(1)/klayout.lyt \
	    --reference-dir $(1) \
	    --lef-files     $(STREAM_LEFS)
	GDS_ALLOW_EMPTY=fakeram_256x64 klayout -zz \
	    -rd design_name=lauter \
	    -rd in_def=$(1)/final.def \
	    -rd in_files="$(STREAM_GDS)" \
	    -rd seal_file= \
	    -rd layer_map= \
	    -rd tech_file=$(1)/klayout.lyt \
	    -rd out_file=$(1)/final.gds \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(1)/6_gds.log
endef

$(BUILD)/final.gds: $(BUILD)/stamps/gds.md5
	$(call stream_gds,$(BUILD))

routed_picture: $(BUILD)/report/routed_layout.png

$(BUILD)/report/routed_layout.png: $(BUILD)/final.odb $(TCL)/open.tcl $(TCL)/picture.tcl $(TCL)/picture.py $(TCL)/routed_picture.py
	cd $(BUILD) && PICTURE_DB=final.odb PICTURE_CELLS=report/routed_cells.txt PICTURE_WIRES=report/routed_wires.txt \
	    $(OPENROAD) -exit -no_init -threads $(THREADS) $(TCL)/picture.tcl 2>&1 | tee $(BUILD)/6_picture.log
	python3 $(TCL)/routed_picture.py $(BUILD)/report/routed_cells.txt $(BUILD)/report/routed_wires.txt $@

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Timing models at SS, TT and FF, abstract, netlists, parasitics, GDS and SDC
views: $(BUILD)/views/lauter_ss.lib

$(BUILD)/views/lauter_ss.lib: $(BUILD)/final.gds $(TCL)/views.tcl $(TCL)/open.tcl $(SDC) $(SHIFT)
	cd $(BUILD) && VIEW_CORNER=FF $(OPENROAD) -exit -no_init -threads $(THREADS) $(TCL)/views.tcl 2>&1 | tee $(BUILD)/7_views_ff.log
	cd $(BUILD) && VIEW_CORNER=TT $(OPENROAD) -exit -no_init -threads $(THREADS) $(TCL)/views.tcl 2>&1 | tee $(BUILD)/7_views_tt.log
	cd $(BUILD) && VIEW_CORNER=SS $(OPENROAD) -exit -no_init -threads $(THREADS) $(TCL)/views.tcl 2>&1 | tee $(BUILD)/7_views_ss.log

# The views read back against the final database and the sign-off's port
# figures, and each check once more on a damaged copy of its view.
SIGNOFF_REPORT ?= $(PROJECT)/build/signoff/lauter/report.json
CHECK_VIEWS     = THREADS=$(THREADS) $(PROJECT)/scripts/check_views --build $(BUILD) --report $(SIGNOFF_REPORT)

views_check: $(BUILD)/views/lauter_ss.lib
	$(CHECK_VIEWS) files abstract gds liberty netlist 2>&1 | tee $(BUILD)/7_views_check.log

views_check_damaged: $(BUILD)/views/lauter_ss.lib
	$(CHECK_VIEWS) damaged 2>&1 | tee $(BUILD)/7_views_check_damaged.log

# ----------------------------------------------------------------------------
# Reports and checks
# ----------------------------------------------------------------------------

report: $(BUILD)/report/timing.rpt

$(BUILD)/report/timing.rpt: $(BUILD)/stamps/report.md5
	$(call stage,4_report,report.tcl)
	$(STAGE) $(TCL)/picture.tcl > $(BUILD)/4_picture.log 2>&1
	python3 $(TCL)/picture.py $(BUILD)/report/cells.txt $(BUILD)/report/layout.png

span: $(BUILD)/3_4_detail_place.odb
	$(STAGE) $(PROJECT)/scripts/span_report.tcl

check: $(BUILD)/3_4_detail_place.odb
	$(STAGE) $(PROJECT)/scripts/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Verification
# ----------------------------------------------------------------------------

UNIT_BENCHES := prefix_adder_tb recursion_lane_tb combining_tb register_file_tb tap_loader_tb sequencer_tb tap_writer_tb
SRAM_MODEL   := $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v
SIGNOFF_CFG  := signoff/lauter.toml

# The generated cases must equal what the model makes of them now.
cases:
	python3 model/make_cases.py
	git diff --exit-code --stat -- tests/cases

model:
	python3 -m pytest -q model/test_model.py

unit:
	@mkdir -p $(BUILD)/unit
	@for bench in $(UNIT_BENCHES); do \
	    file=$$(grep -l "^module $$bench" tests/unit/*.sv); \
	    verilator --binary --timing --assert -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	        --top-module $$bench -Mdir $(BUILD)/unit/$$bench -o sim $$file $(RTL) \
	        tests/models/ICGx1_ASAP7_75t_L.sv $(SRAM_MODEL) > $(BUILD)/unit/$$bench.build.log 2>&1 \
	        || { echo "$$bench: build failed"; exit 1; }; \
	    timeout 120 $(BUILD)/unit/$$bench/sim > $(BUILD)/unit/$$bench.log 2>&1 || true; \
	    grep -q "^PASS" $(BUILD)/unit/$$bench.log && ! grep -q "FAIL" $(BUILD)/unit/$$bench.log \
	        || { echo "$$bench: FAIL"; tail -5 $(BUILD)/unit/$$bench.log; exit 1; }; \
	    echo "$$bench: PASS"; \
	done

# Surviving sign-off mutants proved equal to the design, and two that change
# an output refuted, so that a harness that cannot fail is caught.
.PHONY: proofs
proofs:
	BUILD=$(BUILD) THREADS=$(THREADS) python3 scripts/mutant_proofs

include flow/checks.mk

# Functional sign-off groups that need only the sources
test: cases model unit proofs fourstate latency
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/function

# Constraints and taps on the placed database
early: $(BUILD)/3_4_detail_place.odb
	signoff run $(SIGNOFF_CFG) --early $(BUILD)/3_4_detail_place.odb -j $(THREADS)

ci: test place early check span span_damaged vt_share fourstate_netlist router_watch

# The router watch must stop a stalled marker count and pass a converging one.
router_watch:
	mkdir -p $(BUILD)
	scripts/stage_run --log $(BUILD)/router_converging.log --watch-router 6 -- cat tests/cases/router/converging.log > /dev/null
	if scripts/stage_run --log $(BUILD)/router_stalled.log --watch-router 6 -- cat tests/cases/router/stalled.log > /dev/null; then \
	    echo "router watch passed a stalled route"; exit 1; fi
	grep -q "router stalled: 104 markers in iteration 14, none below 103 for 6 iterations" $(BUILD)/router_stalled.log
	@echo "router watch stopped the stalled route, as it must"

# Everything from a clean checkout, the own checks on the final layout and
# the whole sign-off. Sign-off runs even where an own check fails.
signoff: $(BUILD)/final.gds $(BUILD)/report/routed_layout.png
	status=0; \
	$(MAKE) -k final_checks || status=1; \
	$(STAGE_RUN) --log $(BUILD)/8_signoff.log --threads $(THREADS) -- signoff run $(SIGNOFF_CFG) -j $(THREADS) || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)
