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

.PHONY: eco_repair_damaged eco_marker_place eco_marker_place_damaged eco_route eco_route_hold eco_route_run eco_route_splice eco_route_check eco_route_repair eco_route_damaged eco_route_trial_db eco_route_trial eco_source eco_test groute_trace router_watch route_shift eco_trial_pins eco_trial_check eco_trial_windows eco_trial_reload eco_trial_inprocess all synth scan floorplan pdn place stitch cts groute route eco final gds report check span early cases model unit test ci signoff views views_check views_check_damaged routed_picture clean FORCE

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
	$(call stamp,$< $(SDC) $(TCL)/open.tcl $(TCL)/clocks.tcl $(TCL)/extract.tcl $(TCL)/eco.tcl)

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

# A few delay buffers routed on the routed database, apart from the flow, in
# a folder of its own: the router's checker on the reloaded database, the
# route in a new session, and the route in the session of the first route.
ECO_TRIAL         = $(BUILD)/../eco_trial
ECO_TRIAL_THREADS ?= 6
ECO_TRIAL_COUNT   ?= 3
eco_trial_run = cd $(ECO_TRIAL) && BUILD=$(ECO_TRIAL) ECO_TRIAL_MODE=$(1) ECO_TRIAL_PINS=$(ECO_TRIAL)/pins.txt \
    ECO_TRIAL_COUNT=$(ECO_TRIAL_COUNT) $(PROJECT)/scripts/stage_run --times $(ECO_TRIAL)/stage_times.csv \
    --log $(ECO_TRIAL)/eco_trial_$(1).log --threads $(ECO_TRIAL_THREADS) $(2) -- \
    $(OPENROAD) -exit -no_init -threads $(ECO_TRIAL_THREADS) $(TCL)/eco_trial.tcl

eco_trial_pins: $(BUILD)/5_3_eco.odb
	mkdir -p $(ECO_TRIAL)
	cp $(BUILD)/5_1_global_route.odb $(BUILD)/5_2_detail_route.odb $(BUILD)/5_2_detail_route.spef $(ECO_TRIAL)/
	$(call eco_trial_run,pins)

eco_trial_check: eco_trial_pins
	$(call eco_trial_run,check)

eco_trial_windows: eco_trial_pins
	$(call eco_trial_run,windows)

eco_trial_reload: eco_trial_pins
	$(call eco_trial_run,reload,--watch-router $(ROUTER_PATIENCE))

eco_trial_inprocess: eco_trial_pins
	$(call eco_trial_run,inprocess,--watch-router $(ROUTER_PATIENCE))

# ----------------------------------------------------------------------------
# ECO route around held wiring
# ----------------------------------------------------------------------------

# The ECO's nets are routed in a scratch session from a DEF in which every
# other net is special wiring, so the router cannot move them, and their
# wires are then spliced into the ECO database. ECO_DB is a placed ECO
# database whose listed nets (ECO_NETS, one a line) lack wires. The result
# is $(ECO_WORK)/6_2_eco_route.odb.
ECO_WORK          ?= $(abspath $(BUILD)/../eco_route)
ECO_THREADS       ?= 4
ECO_ITERATIONS    ?= 8
ECO_START_GB      ?= 8
ECO_WAIT_MINUTES  ?= 0
ECO_FLOOR_GB      ?= 4
ECO_CHECK_MARGIN  ?= 10000
ECO_KEEPOUT       ?=
ECO_TECH_LEF      := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
ECO_HELD          := python3 $(PROJECT)/eco/held_nets.py
ECO_LIST          := $(ECO_WORK)/eco_nets.txt

eco_route_step = cd $(ECO_WORK) && ECO_ROUTE_STEP=$(1) ECO_DB=$(abspath $(ECO_DB)) ECO_NETS=$(ECO_LIST) \
    FLOW_HOME=$(FLOW_HOME) $(PROJECT)/scripts/stage_run --times $(ECO_WORK)/stage_times.csv \
    --log $(ECO_WORK)/eco_route_$(or $(3),$(1)).log --threads $(ECO_THREADS) $(2) -- \
    $(OPENROAD) -exit -no_init -threads $(ECO_THREADS) $(PROJECT)/eco/route.tcl

eco_route:
	@test -f "$(ECO_DB)" || { echo "ECO_DB must name the placed ECO database"; exit 1; }
	@test -s "$(ECO_NETS)" || { echo "ECO_NETS must name the list of nets to route"; exit 1; }
	mkdir -p $(ECO_WORK)
	cp $(ECO_NETS) $(ECO_LIST)
	$(MAKE) eco_route_hold
	$(MAKE) eco_route_run
	$(MAKE) eco_route_splice
	$(MAKE) eco_route_check

# Held DEF, and its shapes against the ECO database's
eco_route_hold:
	$(call eco_route_step,export)
	$(ECO_HELD) hold --lef $(ECO_TECH_LEF) --nets $(ECO_LIST) $(ECO_WORK)/eco.def $(ECO_WORK)/held.def \
	    | tee $(ECO_WORK)/eco_route_hold.log
	export ECO_ROUTE_DEF=held.def ECO_ROUTE_SHAPES=held_shapes.txt; $(call eco_route_step,held)
	$(ECO_HELD) compare --nets $(ECO_LIST) $(ECO_WORK)/eco_shapes.txt $(ECO_WORK)/held_shapes.txt \
	    | tee $(ECO_WORK)/eco_route_compare_held.log

eco_route_run:
	export ECO_ROUTE_ITERATIONS=$(ECO_ITERATIONS) ECO_ROUTE_KEEPOUT=$(ECO_KEEPOUT); $(call eco_route_step,route,--watch-router $(ROUTER_PATIENCE) \
	    --memory-start $(ECO_START_GB) --memory-wait $(ECO_WAIT_MINUTES) --memory-floor $(ECO_FLOOR_GB))

# Spliced database, its held shapes against the ECO database's
eco_route_splice:
	$(ECO_HELD) wires --nets $(ECO_LIST) $(ECO_WORK)/routed.def $(ECO_WORK)/eco_wires.txt
	$(call eco_route_step,splice)
	$(ECO_HELD) compare --nets $(ECO_LIST) $(ECO_WORK)/eco_shapes.txt $(ECO_WORK)/spliced_shapes.txt \
	    | tee $(ECO_WORK)/eco_route_compare_spliced.log

# The router's checker in windows around the listed nets, before and after
eco_route_check:
	export ECO_CHECK_DB=$(abspath $(ECO_DB)) ECO_CHECK_LABEL=before ECO_CHECK_MARGIN=$(ECO_CHECK_MARGIN); \
	    $(call eco_route_step,check,--memory-floor $(ECO_FLOOR_GB),check_before)
	export ECO_CHECK_DB=$(ECO_WORK)/6_2_eco_route.odb ECO_CHECK_LABEL=after ECO_CHECK_MARGIN=$(ECO_CHECK_MARGIN); \
	    $(call eco_route_step,check,--memory-floor $(ECO_FLOOR_GB),check_after)
	$(ECO_HELD) markers --nets $(ECO_LIST) $(ECO_WORK)/report/eco_check_before.txt \
	    $(ECO_WORK)/report/eco_check_after.txt | tee $(ECO_WORK)/eco_route_markers.log

# Repair of the spliced database in a session where every net is regular
# wiring. The nets that the checker's markers name lose their wires, the
# nets that the router moved besides are listed, and the checker runs again
# in windows around all of them: in the repair's own session before the
# database is written, which gives the verdict, and on the database read
# back, whose markers are kept in eco_repair_markers_reloaded.log.
ECO_REPAIR_ITERATIONS ?= 12

eco_route_repair:
	test -f $(ECO_WORK)/eco_route_markers.log
	cd $(ECO_WORK) && mv 6_2_eco_route.odb 6_2_eco_spliced.odb
	python3 $(PROJECT)/eco/repair_list.py --held $(ECO_WORK)/eco_route_markers.log $(ECO_LIST) \
	    $(ECO_WORK)/repair_nets.txt $(ECO_WORK)/repair_keepouts.txt
	cd $(ECO_WORK) && ECO_ROUTE_STEP=repair ECO_DB=6_2_eco_spliced.odb ECO_NETS=repair_nets.txt \
	    ECO_CHECK_NETS=$(ECO_LIST) ECO_CHECK_MARGIN=$(ECO_CHECK_MARGIN) \
	    ECO_ROUTE_ITERATIONS=$(ECO_REPAIR_ITERATIONS) FLOW_HOME=$(FLOW_HOME) \
	    $(PROJECT)/scripts/stage_run --times $(ECO_WORK)/stage_times.csv --log $(ECO_WORK)/eco_route_repair.log \
	    --threads $(ECO_THREADS) --watch-router $(ROUTER_PATIENCE) -- \
	    $(OPENROAD) -exit -no_init -threads $(ECO_THREADS) $(PROJECT)/eco/route.tcl
	$(ECO_HELD) compare --nets $(ECO_WORK)/repair_nets.txt --moved $(ECO_WORK)/repair_moved.txt \
	    $(ECO_WORK)/repair_before.txt $(ECO_WORK)/repair_after.txt | tee $(ECO_WORK)/eco_route_compare_repair.log
	sort -u $(ECO_LIST) $(ECO_WORK)/repair_nets.txt $(ECO_WORK)/repair_moved.txt > $(ECO_WORK)/repair_checked.txt
	export ECO_CHECK_DB=$(abspath $(ECO_DB)) ECO_CHECK_LABEL=repair_before ECO_CHECK_MARGIN=$(ECO_CHECK_MARGIN) \
	    ECO_NETS=$(ECO_WORK)/repair_checked.txt; cd $(ECO_WORK) && ECO_ROUTE_STEP=check FLOW_HOME=$(FLOW_HOME) \
	    $(PROJECT)/scripts/stage_run --times $(ECO_WORK)/stage_times.csv --log $(ECO_WORK)/eco_route_check_repair_before.log \
	    --threads $(ECO_THREADS) -- $(OPENROAD) -exit -no_init -threads $(ECO_THREADS) $(PROJECT)/eco/route.tcl
	export ECO_CHECK_DB=$(ECO_WORK)/6_2_eco_route.odb ECO_CHECK_LABEL=repair_after ECO_CHECK_MARGIN=$(ECO_CHECK_MARGIN) \
	    ECO_NETS=$(ECO_WORK)/repair_checked.txt; cd $(ECO_WORK) && ECO_ROUTE_STEP=check FLOW_HOME=$(FLOW_HOME) \
	    $(PROJECT)/scripts/stage_run --times $(ECO_WORK)/stage_times.csv --log $(ECO_WORK)/eco_route_check_repair_after.log \
	    --threads $(ECO_THREADS) -- $(OPENROAD) -exit -no_init -threads $(ECO_THREADS) $(PROJECT)/eco/route.tcl
	diff <(sort -u $(ECO_WORK)/repair_checked.txt) <(sort -u $(ECO_WORK)/repair_checked_inprocess.txt)
	$(ECO_HELD) markers --nets $(ECO_WORK)/repair_checked.txt $(ECO_WORK)/report/eco_check_repair_before.txt \
	    $(ECO_WORK)/report/eco_check_repair_after.txt > $(ECO_WORK)/eco_repair_markers_reloaded.log || true
	grep -E '^markers: (PASS|FAIL)$$' $(ECO_WORK)/eco_repair_markers_reloaded.log
	$(ECO_HELD) markers --nets $(ECO_WORK)/repair_checked.txt $(ECO_WORK)/report/eco_check_repair_before.txt \
	    $(ECO_WORK)/report/eco_check_repair_inprocess.txt | tee $(ECO_WORK)/eco_repair_markers.log

# Each check must fail on a damaged copy: the held DEF with one wire 1 nm
# longer, the spliced database with one held wire removed, the listed nets
# spliced each without one segment, and the markers after the splice with
# one added on a listed net.
eco_route_damaged:
	$(ECO_HELD) damage $(ECO_WORK)/held.def $(ECO_WORK)/held_damaged.def
	export ECO_ROUTE_DEF=held_damaged.def ECO_ROUTE_SHAPES=held_damaged_shapes.txt; \
	    $(call eco_route_step,held,,held_damaged)
	if $(ECO_HELD) compare --nets $(ECO_LIST) $(ECO_WORK)/eco_shapes.txt $(ECO_WORK)/held_damaged_shapes.txt; then \
	    echo "the held DEF check passed a damaged DEF"; exit 1; fi
	$(call eco_route_step,damage)
	if $(ECO_HELD) compare --nets $(ECO_LIST) $(ECO_WORK)/eco_shapes.txt $(ECO_WORK)/damaged_shapes.txt; then \
	    echo "the splice check passed a damaged database"; exit 1; fi
	cp $(ECO_WORK)/report/eco_check_after.txt $(ECO_WORK)/report/eco_check_damaged.txt
	printf 'Short\tM2\t(1.0000, 1.0000) - (1.0180, 1.0180)\tnet:%s\n' "$$(head -1 $(ECO_LIST))" \
	    >> $(ECO_WORK)/report/eco_check_damaged.txt
	if $(ECO_HELD) markers --nets $(ECO_LIST) $(ECO_WORK)/report/eco_check_before.txt \
	    $(ECO_WORK)/report/eco_check_damaged.txt; then echo "the marker check passed a new marker"; exit 1; fi
	@echo "every check of the ECO route failed on its damaged copy, as it must"

# The repair's verdict, from the checker in the repair's own session, must
# fail on its marker list with one marker added on a checked net.
eco_repair_damaged:
	test -f $(ECO_WORK)/report/eco_check_repair_inprocess.txt
	cp $(ECO_WORK)/report/eco_check_repair_inprocess.txt $(ECO_WORK)/report/eco_check_repair_damaged.txt
	printf 'Short\tM2\t(1.0000, 1.0000) - (1.0180, 1.0180)\tnet:%s\n' "$$(head -1 $(ECO_WORK)/repair_checked.txt)" \
	    >> $(ECO_WORK)/report/eco_check_repair_damaged.txt
	if $(ECO_HELD) markers --nets $(ECO_WORK)/repair_checked.txt $(ECO_WORK)/report/eco_check_repair_before.txt \
	    $(ECO_WORK)/report/eco_check_repair_damaged.txt; then echo "the repair's check passed a new marker"; exit 1; fi
	@echo "the repair's check failed on its damaged marker list, as it must"

# A trial ECO for the route: delay buffers ahead of flop D pins spread over
# a routed database, every other cell locked.
ECO_TRIAL_SOURCE ?= $(BUILD)/5_2_detail_route.odb
ECO_TRIAL_WORK   ?= $(abspath $(BUILD)/../eco_route_trial)
ECO_TRIAL_CELLS  ?= 6

eco_route_trial_db:
	mkdir -p $(ECO_TRIAL_WORK)
	cp $(ECO_TRIAL_SOURCE) $(ECO_TRIAL_WORK)/5_2_detail_route.odb
	cd $(ECO_TRIAL_WORK) && BUILD=$(ECO_TRIAL_WORK) FLOW_HOME=$(FLOW_HOME) ECO_TRIAL_DB=5_2_detail_route.odb ECO_TRIAL_COUNT=$(ECO_TRIAL_CELLS) \
	    ECO_TRIAL_NETS=$(ECO_TRIAL_WORK)/eco_nets.txt ECO_TRIAL_OUT=6_1_eco_place.odb \
	    $(PROJECT)/scripts/stage_run --times $(ECO_TRIAL_WORK)/stage_times.csv --log $(ECO_TRIAL_WORK)/eco_trial_place.log \
	    --threads $(ECO_THREADS) -- $(OPENROAD) -exit -no_init -threads $(ECO_THREADS) $(PROJECT)/eco/trial.tcl

eco_route_trial: eco_route_trial_db
	$(MAKE) eco_route ECO_DB=$(ECO_TRIAL_WORK)/6_1_eco_place.odb ECO_NETS=$(ECO_TRIAL_WORK)/eco_nets.txt \
	    ECO_WORK=$(ECO_TRIAL_WORK)/route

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

UNIT_BENCHES := prefix_adder_tb recursion_lane_tb combining_tb register_file_tb tap_loader_tb sequencer_tb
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

ci: test eco_test place early check span span_damaged vt_share fourstate_netlist router_watch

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
	$(MAKE) eco_signoff || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Release 1.1 ECO sources
# ----------------------------------------------------------------------------

# Release 1.0's sources stay as they are. The ECO's RTL, model and test
# changes are patches in eco/patches, applied in name order to a copy, in
# which make runs the own checks of the patched design.
ECO_SRC     := $(PROJECT)/build/eco/src
ECO_PATCHES := $(sort $(wildcard $(PROJECT)/eco/patches/*.patch))

eco_source:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r Makefile constraints design.json flow model rtl scripts signoff tb tests $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    echo "applying $$(basename $$patch)"; \
	    patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done

# Function checks of the patched copy: model, regenerated cases, unit
# benches, four-state simulation, latencies and the ECO's bench sign-off
ECO_CHECK_BUILD := $(PROJECT)/build/eco/check

eco_test: eco_source
	cd $(ECO_SRC) && python3 -m pytest -q model/test_model.py
	rm -rf $(ECO_CHECK_BUILD)/cases && mkdir -p $(ECO_CHECK_BUILD) && cp -r $(ECO_SRC)/tests/cases $(ECO_CHECK_BUILD)/cases
	cd $(ECO_SRC) && python3 model/make_cases.py
	diff -r $(ECO_CHECK_BUILD)/cases $(ECO_SRC)/tests/cases
	$(MAKE) -C $(ECO_SRC) BUILD=$(ECO_CHECK_BUILD)/flow THREADS=$(THREADS) unit fourstate latency
	signoff run signoff/lauter_eco.toml --only lock,design,bench -j $(THREADS) --out build/signoff/eco_function

# ----------------------------------------------------------------------------
# Release 1.1 ECO
# ----------------------------------------------------------------------------

# The patched RTL is synthesized with the release's settings into a work
# folder of its own, and its cones are copied into release 1.0's final
# database, which build/flow must hold with its synthesized netlist and
# chain tables. Only the new and changed cells are placed.
ECO_BUILD   := $(PROJECT)/build/eco/flow
# The sources exist only once eco_source has run in the same recipe, so the
# shell lists them.
ECO_RTL     := $$(echo $(ECO_SRC)/rtl/*.sv)
ECO_RUN      = $(PROJECT)/scripts/stage_run --times $(ECO_BUILD)/stage_times.csv
ECO_TCL     := $(PROJECT)/eco

ECO_ORFS = $(MAKE) -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(PROJECT)/flow/config.mk \
    WORK_HOME=$(ECO_BUILD)/orfs \
    NUM_CORES=$(ECO_THREADS) \
    PROJECT=$(PROJECT) \
    VERILOG_FILES="$(ECO_RTL)" \
    DONT_USE_CELLS="$(DONT_USE)"

eco_stage = cd $(ECO_BUILD) && $(3) BUILD=$(ECO_BUILD) RELEASE=$(BUILD) $(ECO_RUN) --log $(ECO_BUILD)/$(1).log \
    --threads $(ECO_THREADS) -- $(OPENROAD) -exit -no_init -threads $(ECO_THREADS) $(ECO_TCL)/$(2)

.PHONY: eco_synth eco_netlist eco_place eco_check eco_scan_shift eco_equiv eco_routed eco_final eco_gds eco_final_checks eco_signoff eco_margin eco_picture \
    eco_views eco_views_check

$(ECO_BUILD)/stamps/synth.md5: FORCE
	$(call stamp,$(ECO_PATCHES) $(RTL) $(PROJECT)/flow/config.mk)

$(ECO_BUILD)/stamps/netlist.md5: $(ECO_BUILD)/1_synth.v FORCE
	$(call stamp,$< $(BUILD)/final.odb $(BUILD)/1_synth.v $(BUILD)/scan_chains.txt $(TCL)/open.tcl $(TCL)/chains.tcl \
	    $(ECO_TCL)/common.tcl $(ECO_TCL)/cones.tcl $(ECO_TCL)/cones.py $(ECO_TCL)/netlist.tcl)

$(ECO_BUILD)/stamps/place.md5: $(ECO_BUILD)/6_0_eco_netlist.odb FORCE
	$(call stamp,$< $(TCL)/open.tcl $(ECO_TCL)/common.tcl $(ECO_TCL)/place.tcl)

eco_synth: $(ECO_BUILD)/1_synth.v

$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/stamps/synth.md5
	$(MAKE) eco_source
	ls $(ECO_SRC)/rtl/*.sv > /dev/null
	$(ECO_ORFS) clean_synth
	$(ECO_RUN) --log $(ECO_BUILD)/1_synth.log --threads $(ECO_THREADS) -- $(ECO_ORFS) synth
	cp $(ECO_BUILD)/orfs/results/asap7/lauter/base/1_2_yosys.v $@
	cp $(ECO_BUILD)/orfs/reports/asap7/lauter/base/synth_stat.txt $(ECO_BUILD)/synth_stat.txt

# Both synthesized netlists are dumped flat, and their register cones
# compared, before the cones are copied into the release database.
eco_netlist: $(ECO_BUILD)/6_0_eco_netlist.odb

$(ECO_BUILD)/6_0_eco_netlist.odb: $(ECO_BUILD)/stamps/netlist.md5
	mkdir -p $(ECO_BUILD)/report
	$(call eco_stage,6_0_dump_release,cones.tcl,ECO_NETLIST=$(BUILD)/1_synth.v ECO_DUMP=$(ECO_BUILD)/release_netlist.txt)
	$(call eco_stage,6_0_dump_eco,cones.tcl,ECO_NETLIST=$(ECO_BUILD)/1_synth.v ECO_DUMP=$(ECO_BUILD)/eco_netlist.txt)
	$(call eco_stage,6_0_dump_layout,cones.tcl,ECO_DB=$(BUILD)/final.odb ECO_DUMP=$(ECO_BUILD)/release_layout.txt)
	python3 $(ECO_TCL)/cones.py $(ECO_BUILD)/release_netlist.txt $(ECO_BUILD)/eco_netlist.txt \
	    $(ECO_BUILD)/release_layout.txt $(ECO_BUILD)/cones.txt | tee $(ECO_BUILD)/report/cones.txt
	$(call eco_stage,6_0_eco_netlist,netlist.tcl)

eco_place: $(ECO_BUILD)/6_1_eco_place.odb

$(ECO_BUILD)/6_1_eco_place.odb: $(ECO_BUILD)/stamps/place.md5
	$(call eco_stage,6_1_eco_place,place.tcl)

# The release is timed on the same placement estimates as the ECO.
eco_check: $(ECO_BUILD)/6_1_eco_place.odb
	$(call eco_stage,6_2_check_release,check.tcl,ECO_CHECK_DB=$(BUILD)/final.odb ECO_CHECK_LABEL=release)
	$(call eco_stage,6_2_check_eco,check.tcl,ECO_CHECK_DB=$< ECO_CHECK_LABEL=eco)

eco_scan_shift: $(ECO_BUILD)/6_1_eco_place.odb
	FLOW_HOME=$(FLOW_HOME) $(PROJECT)/scripts/scan_shift_sim $(ECO_BUILD)/6_1_eco_place.v $(ECO_BUILD) \
	    --work $(ECO_BUILD)/../checks/scan

# The equivalence of the placed ECO netlist with the new synthesized one
eco_equiv: $(ECO_BUILD)/6_1_eco_place.odb
	signoff run signoff/lauter_eco.toml --only equiv -j $(ECO_THREADS) --out build/signoff/eco_equiv

# ----------------------------------------------------------------------------
# Release 1.1 ECO route, final database and sign-off
# ----------------------------------------------------------------------------

# Only the nets whose pins changed or moved are routed, with every other
# net of the release held as it is.
eco_routed: $(ECO_BUILD)/route/6_2_eco_route.odb

# Where the router leaves markers against held nets, those nets join the
# list and the route runs again, so that they can make way, in up to three
# rounds. The router passes corners between its wires and held ones, which
# it takes as fixed, so once the router ends clean, or after the last round,
# the spliced database is repaired in a session where every net is regular
# wiring: the nets that the checker's markers name are routed again there.
ECO_ROUTE_LIST    := $(ECO_BUILD)/report/eco_nets_route.txt
ECO_ROUTE_VERDICT := $(ECO_BUILD)/report/eco_route_verdict.txt
ECO_ROUNDS        ?= 3
ECO_ROUTE_THREADS ?= 8
ECO_REPAIR_THREADS ?= 12

$(ECO_BUILD)/stamps/route.md5: $(ECO_BUILD)/6_1_eco_place.odb FORCE
	$(call stamp,$< $(ECO_TCL)/route.tcl $(ECO_TCL)/held_nets.py $(ECO_TCL)/neighbours.py $(ECO_TCL)/repair_list.py)

$(ECO_BUILD)/route/6_2_eco_route.odb: $(ECO_BUILD)/stamps/route.md5
	cp $(ECO_BUILD)/report/eco_nets_reroute.txt $(ECO_ROUTE_LIST)
	rm -rf $(ECO_BUILD)/route $(ECO_BUILD)/route_round_* $(ECO_ROUTE_VERDICT)
	route="$(MAKE) ECO_DB=$(ECO_BUILD)/6_1_eco_place.odb ECO_NETS=$(ECO_ROUTE_LIST) ECO_WORK=$(ECO_BUILD)/route \
	    ECO_ITERATIONS=7 ECO_THREADS=$(ECO_ROUTE_THREADS)"; \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	    if $$route eco_route; then \
	        echo "PASS: 0 router markers and no new checker marker in round $$round" > $(ECO_ROUTE_VERDICT); exit 0; fi; \
	    if [ -f $(ECO_BUILD)/route/eco_route_markers.log ]; then break; fi; \
	    if [ $$round = $(ECO_ROUNDS) ]; then \
	        test -f $(ECO_BUILD)/route/routed.def || exit 1; \
	        $$route eco_route_splice; \
	        $$route eco_route_check || true; \
	        test -f $(ECO_BUILD)/route/eco_route_markers.log || exit 1; \
	        break; fi; \
	    report=$$(ls -v $(ECO_BUILD)/route/report/eco_route_drc.rpt-* | tail -1); \
	    python3 $(ECO_TCL)/neighbours.py $$report $(ECO_ROUTE_LIST) || exit 1; \
	    mv $(ECO_BUILD)/route $(ECO_BUILD)/route_round_$$round; \
	done; \
	if $$route ECO_THREADS=$(ECO_REPAIR_THREADS) eco_route_repair; then \
	    echo "PASS: round $$round spliced, repaired, 0 router markers and no new checker marker" > $(ECO_ROUTE_VERDICT); \
	else \
	    echo "FAIL: round $$round spliced and repaired, $$(head -1 $(ECO_BUILD)/route/eco_repair_markers.log)" \
	        > $(ECO_ROUTE_VERDICT); \
	fi; \
	cat $(ECO_ROUTE_VERDICT); test -f $(ECO_BUILD)/route/6_2_eco_route.odb

eco_final: $(ECO_BUILD)/final.odb

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/route/6_2_eco_route.odb $(ECO_TCL)/final.tcl
	$(call eco_stage,6_3_eco_swaps,final.tcl,ECO_FINAL_STEP=swaps)
	$(call eco_stage,6_3_eco_final,final.tcl,ECO_FINAL_STEP=final)

eco_gds: $(ECO_BUILD)/final.gds

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb
	$(call stream_gds,$(ECO_BUILD))

# The own checks on the ECO's final layout, with the scripts and benches of
# the patched copy, each pointed at the ECO's build folder. The floorplan
# check reads the release's floorplan database, which the ECO shares. The
# clock spread is judged as for the release, on the tree's estimate, here of
# the ECO's placement, whose tree is the release's with the new flops on its
# leaves.
eco_final_checks: $(ECO_BUILD)/final.odb
	ln -sfn $(BUILD)/2_1_floorplan.odb $(ECO_BUILD)/2_1_floorplan.odb
	status=0; \
	export BUILD=$(ECO_BUILD); \
	cat $(ECO_ROUTE_VERDICT); grep -q '^PASS' $(ECO_ROUTE_VERDICT) || status=1; \
	FLOW_HOME=$(FLOW_HOME) $(ECO_SRC)/scripts/scan_shift_sim $(ECO_BUILD)/final.v $(ECO_BUILD) || status=1; \
	FLOW_HOME=$(FLOW_HOME) $(ECO_SRC)/scripts/four_state_sim $(ECO_BUILD)/final.v || status=1; \
	cd $(ECO_BUILD) && SPAN_DB=final.odb $(OPENROAD) -exit -no_init -threads $(THREADS) $(ECO_SRC)/scripts/span_report.tcl || status=1; \
	ODB=$(ECO_BUILD)/final.odb $(OPENROAD) -exit -no_init -threads 4 $(ECO_SRC)/scripts/vt_share.tcl || status=1; \
	CHECK_DB=final.odb $(OPENROAD) -exit -no_init -threads $(THREADS) $(ECO_SRC)/scripts/check_floorplan.tcl || status=1; \
	CLOCK_CORNER=SS $(OPENROAD) -exit -no_init -threads $(THREADS) $(ECO_SRC)/scripts/clock_insertion.tcl || status=1; \
	CLOCK_CORNER=FF $(OPENROAD) -exit -no_init -threads $(THREADS) $(ECO_SRC)/scripts/clock_insertion.tcl || status=1; \
	CLOCK_DB=6_1_eco_place.odb $(OPENROAD) -exit -no_init -threads $(THREADS) $(ECO_SRC)/scripts/clock_spread.tcl || status=1; \
	$(MAKE) -C $(ECO_SRC) BUILD=$(ECO_CHECK_BUILD)/flow THREADS=$(THREADS) latency fourstate || status=1; \
	exit $$status

# Views of the ECO's layout, made and read back as the release's are
eco_views: $(ECO_BUILD)/views/lauter_ss.lib

$(ECO_BUILD)/views/lauter_ss.lib: $(ECO_BUILD)/final.gds $(TCL)/views.tcl $(TCL)/open.tcl $(SDC) $(SHIFT)
	for corner in FF TT SS; do \
	    cd $(ECO_BUILD) && BUILD=$(ECO_BUILD) VIEW_CORNER=$$corner $(OPENROAD) -exit -no_init -threads $(THREADS) \
	        $(TCL)/views.tcl > $(ECO_BUILD)/7_views_$$corner.log 2>&1 || exit 1; \
	done

ECO_CHECK_VIEWS = THREADS=$(THREADS) $(PROJECT)/scripts/check_views --build $(ECO_BUILD) \
    --report $(PROJECT)/build/signoff/lauter-eco/report.json --signoff-odb build/eco/flow/final.odb

eco_views_check: $(ECO_BUILD)/views/lauter_ss.lib
	$(ECO_CHECK_VIEWS) files abstract gds liberty netlist 2>&1 | tee $(ECO_BUILD)/7_views_check.log

eco_picture: $(ECO_BUILD)/report/routed_layout.png

$(ECO_BUILD)/report/routed_layout.png: $(ECO_BUILD)/final.odb $(TCL)/open.tcl $(TCL)/picture.tcl $(TCL)/picture.py $(TCL)/routed_picture.py
	cd $(ECO_BUILD) && BUILD=$(ECO_BUILD) PICTURE_DB=final.odb PICTURE_CELLS=report/routed_cells.txt \
	    PICTURE_WIRES=report/routed_wires.txt $(OPENROAD) -exit -no_init -threads $(THREADS) $(TCL)/picture.tcl \
	    > $(ECO_BUILD)/6_picture.log 2>&1
	python3 $(TCL)/routed_picture.py $(ECO_BUILD)/report/routed_cells.txt $(ECO_BUILD)/report/routed_wires.txt $@

# Setup slack of every endpoint at SS on both final layouts, then the worst
# paths of the release endpoints that the ECO costs more than 2 ps, with the
# changed nets, added cells and clock shifts on each
ECO_MARGIN     := $(ECO_BUILD)/margin
ECO_MARGIN_RUN  = FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -exit -no_init -threads $(THREADS) $(ECO_TCL)/margin.tcl

eco_margin: $(ECO_BUILD)/final.odb
	mkdir -p $(ECO_MARGIN)
	BUILD=$(BUILD) MARGIN_OUT=$(ECO_MARGIN)/release.tsv $(ECO_MARGIN_RUN) > $(ECO_MARGIN)/release.log
	BUILD=$(ECO_BUILD) MARGIN_OUT=$(ECO_MARGIN)/eco.tsv $(ECO_MARGIN_RUN) > $(ECO_MARGIN)/eco.log
	python3 eco/margin.py --release $(ECO_MARGIN)/release.tsv --eco $(ECO_MARGIN)/eco.tsv --threshold 2 \
	    --list-out $(ECO_MARGIN)/lost.txt --out $(ECO_MARGIN)/first_pass.txt
	BUILD=$(BUILD) MARGIN_OUT=$(ECO_MARGIN)/release.tsv MARGIN_PATHS=$(ECO_MARGIN)/lost.txt $(ECO_MARGIN_RUN) \
	    > $(ECO_MARGIN)/release_paths.log
	BUILD=$(ECO_BUILD) MARGIN_OUT=$(ECO_MARGIN)/eco.tsv MARGIN_PATHS=$(ECO_MARGIN)/lost.txt $(ECO_MARGIN_RUN) \
	    > $(ECO_MARGIN)/eco_paths.log
	sort -u $(ECO_BUILD)/report/eco_nets_route.txt $(wildcard $(ECO_BUILD)/route/repair_nets.txt $(ECO_BUILD)/route/repair_moved.txt) \
	    > $(ECO_MARGIN)/nets.txt
	python3 eco/margin.py --release $(ECO_MARGIN)/release.tsv --eco $(ECO_MARGIN)/eco.tsv \
	    --rel-paths $(ECO_MARGIN)/release.tsv.paths --paths $(ECO_MARGIN)/eco.tsv.paths \
	    --nets $(ECO_MARGIN)/nets.txt --cells $(ECO_BUILD)/report/eco_cells_added.txt \
	    --removed $(ECO_BUILD)/report/eco_cells_removed.txt --threshold 2 --out $(ECO_BUILD)/report/eco_margin.txt
	head -40 $(ECO_BUILD)/report/eco_margin.txt

eco_signoff: $(ECO_BUILD)/final.gds
	status=0; \
	$(MAKE) -k eco_final_checks || status=1; \
	$(ECO_RUN) --log $(ECO_BUILD)/8_signoff.log --threads $(THREADS) -- signoff run signoff/lauter_eco.toml -j $(THREADS) || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)

# The route check's markers placed: distance from the checker's tile lines,
# the named nets' shapes there from the DEF, and the checker on windows of
# several sizes and offsets around each, on the routed database read back.
# MARKER_LOG is a markers log of held_nets.py (by default the check of the
# reloaded database after the repair).
MARKER_ROUTE ?= $(ECO_BUILD)/route
MARKER_LOG   ?= $(MARKER_ROUTE)/eco_repair_markers_reloaded.log
MARKER_WORK  ?= $(ECO_BUILD)/markers
MARKER_THREADS ?= 3

eco_marker_place:
	rm -rf $(MARKER_WORK) && mkdir -p $(MARKER_WORK)
	python3 eco/marker_place.py select $(MARKER_LOG) $(MARKER_WORK)/markers.txt
	cd $(MARKER_WORK) && MARKER_DB=$(MARKER_ROUTE)/6_2_eco_route.odb MARKER_LIST=markers.txt \
	    MARKER_OUT=$(MARKER_WORK)/windows MARKER_DEF=$(MARKER_WORK)/route.def \
	    $(OPENROAD) -exit -no_init -threads $(MARKER_THREADS) $(PROJECT)/eco/marker_windows.tcl > windows.log 2>&1
	python3 eco/marker_place.py shapes $(MARKER_WORK)/route.def $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	    $(MARKER_WORK)/markers.txt $(MARKER_WORK)/shapes.csv | tee $(MARKER_WORK)/shapes.log
	python3 eco/marker_place.py table $(MARKER_WORK)/windows/windows.csv $(MARKER_WORK)/markers.txt \
	    | tee $(MARKER_WORK)/table.log
	rm -f $(MARKER_WORK)/route.def

# Each step must fail on a damaged input: a marker line without its box, a
# window that did not run, and a marker that no window reports.
eco_marker_place_damaged:
	test -f $(MARKER_WORK)/windows/windows.csv
	sed '1s/ - (/ to (/' $(MARKER_WORK)/markers.txt > $(MARKER_WORK)/markers_damaged.txt
	if python3 eco/marker_place.py table $(MARKER_WORK)/windows/windows.csv $(MARKER_WORK)/markers_damaged.txt; then \
	    echo "marker place read a marker without its box"; exit 1; fi
	sed '2s/,0$$/,1/' $(MARKER_WORK)/windows/windows.csv > $(MARKER_WORK)/windows_damaged.csv
	if python3 eco/marker_place.py table $(MARKER_WORK)/windows_damaged.csv $(MARKER_WORK)/markers.txt; then \
	    echo "marker place passed a window that did not run"; exit 1; fi
	head -1 $(MARKER_WORK)/markers.txt | sed 's/^[^\t]*/Short/' | cat $(MARKER_WORK)/markers.txt - > $(MARKER_WORK)/markers_extra.txt
	if python3 eco/marker_place.py table $(MARKER_WORK)/windows/windows.csv $(MARKER_WORK)/markers_extra.txt; then \
	    echo "marker place passed a marker with no windows"; exit 1; fi
	@echo "marker place failed on each damaged input, as it must"
