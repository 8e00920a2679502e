# ----------------------------------------------------------------------------
# checks.mk
# Four-state, latency and threshold mix checks
# ----------------------------------------------------------------------------

ODB ?= $(BUILD)/3_4_detail_place.odb

.PHONY: clock_spread fourstate fourstate_netlist latency vt_share checks final_checks scan_shift fourstate_final span_final span_damaged vt_final outline_final clock_insertion

checks: fourstate fourstate_netlist latency vt_share

# ----------------------------------------------------------------------------
# Four-state simulation
# ----------------------------------------------------------------------------

fourstate:
	FLOW_HOME=$(FLOW_HOME) $(PROJECT)/scripts/four_state_sim

fourstate_netlist: $(BUILD)/1_synth.v
	FLOW_HOME=$(FLOW_HOME) $(PROJECT)/scripts/four_state_sim $<

# ----------------------------------------------------------------------------
# Latencies
# ----------------------------------------------------------------------------

latency:
	FLOW_HOME=$(FLOW_HOME) $(PROJECT)/scripts/latency_check

# ----------------------------------------------------------------------------
# Threshold flavour mix
# ----------------------------------------------------------------------------

vt_share: $(ODB)
	ODB=$(abspath $<) $(OPENROAD) -exit -no_init -threads 4 $(PROJECT)/scripts/vt_share.tcl

# ----------------------------------------------------------------------------
# Final layout
# ----------------------------------------------------------------------------

final_checks: scan_shift fourstate_final span_final vt_final outline_final clock_insertion clock_spread latency fourstate

scan_shift: $(BUILD)/final.odb
	FLOW_HOME=$(FLOW_HOME) $(PROJECT)/scripts/scan_shift_sim $(BUILD)/final.v $(BUILD)

fourstate_final: $(BUILD)/final.odb
	FLOW_HOME=$(FLOW_HOME) $(PROJECT)/scripts/four_state_sim $(BUILD)/final.v

span_final: $(BUILD)/final.odb
	cd $(BUILD) && SPAN_DB=final.odb $(OPENROAD) -exit -no_init -threads $(THREADS) $(PROJECT)/scripts/span_report.tcl

# The span report must fail on a copy of the placed layout with read paths
# renamed and cut, and on its path count, not on a crash.
span_damaged: $(BUILD)/3_4_detail_place.odb
	cd $(BUILD) && DAMAGE_DB=$< $(OPENROAD) -exit -no_init -threads $(THREADS) $(PROJECT)/tests/span/damage_read_paths.tcl
	cd $(BUILD) && { SPAN_DB=span_damaged.odb $(OPENROAD) -exit -no_init -threads $(THREADS) \
	    $(PROJECT)/scripts/span_report.tcl > span_damaged.log 2>&1 && status=0 || status=$$?; }; \
	grep "^FAIL\|read paths of" span_damaged.log; \
	if [ $$status -eq 0 ]; then echo "span report passed a damaged layout"; exit 1; fi; \
	grep -q "^FAIL .* read paths, fewer than the .* file bits" span_damaged.log
	@echo "span report failed on the damaged layout, as it must"

vt_final: $(BUILD)/final.odb
	ODB=$(BUILD)/final.odb $(OPENROAD) -exit -no_init -threads 4 $(PROJECT)/scripts/vt_share.tcl

outline_final: $(BUILD)/final.odb
	cd $(BUILD) && CHECK_DB=final.odb $(OPENROAD) -exit -no_init -threads $(THREADS) $(PROJECT)/scripts/check_floorplan.tcl

# One corner a session
clock_insertion: $(BUILD)/final.odb
	cd $(BUILD) && CLOCK_CORNER=SS $(OPENROAD) -exit -no_init -threads $(THREADS) $(PROJECT)/scripts/clock_insertion.tcl
	cd $(BUILD) && CLOCK_CORNER=FF $(OPENROAD) -exit -no_init -threads $(THREADS) $(PROJECT)/scripts/clock_insertion.tcl

# ----------------------------------------------------------------------------
# Clock tree spread
# ----------------------------------------------------------------------------

# Judged on the clock tree stage's estimate, before a route is spent.
clock_spread: $(BUILD)/4_4_shift_hold.odb
	cd $(BUILD) && CLOCK_DB=4_2_cts.odb $(OPENROAD) -exit -no_init -threads $(THREADS) $(PROJECT)/scripts/clock_spread.tcl
