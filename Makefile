# ----------------------------------------------------------------------------
# Makefile
# Synthesis, floorplan, power grid and placement of lauter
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
TCL   := $(PROJECT)/flow/scripts
SDC   := $(PROJECT)/constraints/lauter_func.sdc

.PHONY: all synth scan floorplan pdn place report check span early cases model unit test ci clean FORCE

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

$(BUILD)/stamps/report.md5: $(BUILD)/3_4_detail_place.odb FORCE
	$(call stamp,$< $(SDC) $(TCL)/open.tcl $(TCL)/report.tcl $(TCL)/picture.tcl $(TCL)/picture.py)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(BUILD)/1_synth.v

$(BUILD)/1_synth.v: $(BUILD)/stamps/synth.md5
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(BUILD)/orfs/results/asap7/lauter/base/1_2_yosys.v $@
	cp $(BUILD)/orfs/reports/asap7/lauter/base/synth_stat.txt $(BUILD)/synth_stat.txt

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

scan: $(BUILD)/1_scan.odb

$(BUILD)/1_scan.odb: $(BUILD)/stamps/scan.md5
	$(STAGE) $(TCL)/scan.tcl 2>&1 | tee $(BUILD)/1_scan.log

# ----------------------------------------------------------------------------
# Floorplan, pins, macros and taps
# ----------------------------------------------------------------------------

floorplan: $(BUILD)/2_4_taps.odb

$(BUILD)/2_4_taps.odb: $(BUILD)/stamps/floorplan.md5
	$(STAGE) $(TCL)/floorplan.tcl 2>&1 | tee $(BUILD)/2_1_floorplan.log
	$(STAGE) $(TCL)/pins.tcl      2>&1 | tee $(BUILD)/2_2_pins.log
	$(STAGE) $(TCL)/macros.tcl    2>&1 | tee $(BUILD)/2_3_macros.log
	$(STAGE) $(TCL)/taps.tcl      2>&1 | tee $(BUILD)/2_4_taps.log

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

pdn: $(BUILD)/2_5_pdn.odb

$(BUILD)/2_5_pdn.odb: $(BUILD)/stamps/pdn.md5
	$(STAGE) $(TCL)/pdn.tcl 2>&1 | tee $(BUILD)/2_5_pdn.log

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

place: $(BUILD)/3_4_detail_place.odb

$(BUILD)/3_4_detail_place.odb: $(BUILD)/stamps/place.md5
	$(STAGE) $(TCL)/regions.tcl      2>&1 | tee $(BUILD)/3_1_regions.log
	$(STAGE) $(TCL)/global_place.tcl 2>&1 | tee $(BUILD)/3_2_global_place.log
	$(STAGE) $(TCL)/repair.tcl       2>&1 | tee $(BUILD)/3_3_repair.log
	$(STAGE) $(TCL)/detail_place.tcl 2>&1 | tee $(BUILD)/3_4_detail_place.log

# ----------------------------------------------------------------------------
# Reports and checks
# ----------------------------------------------------------------------------

report: $(BUILD)/report/timing.rpt

$(BUILD)/report/timing.rpt: $(BUILD)/stamps/report.md5
	$(STAGE) $(TCL)/report.tcl 2>&1 | tee $(BUILD)/4_report.log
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

include flow/checks.mk

# Functional sign-off groups that need only the sources
test: cases model unit fourstate latency
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/function

# Constraints and taps on the placed database
early: $(BUILD)/3_4_detail_place.odb
	signoff run $(SIGNOFF_CFG) --early $(BUILD)/3_4_detail_place.odb -j $(THREADS)

ci: test place early check span vt_share fourstate_netlist

clean:
	rm -rf $(BUILD)
