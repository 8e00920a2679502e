# ----------------------------------------------------------------------------
# checks.mk
# Four-state, latency and threshold mix checks
# ----------------------------------------------------------------------------

ODB ?= $(BUILD)/3_4_detail_place.odb

.PHONY: fourstate fourstate_netlist latency vt_share checks final_checks scan_shift fourstate_final span_final vt_final outline_final clock_insertion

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

final_checks: scan_shift fourstate_final span_final vt_final outline_final clock_insertion latency fourstate

scan_shift: $(BUILD)/final.odb
	FLOW_HOME=$(FLOW_HOME) $(PROJECT)/scripts/scan_shift_sim $(BUILD)/final.v $(BUILD)

fourstate_final: $(BUILD)/final.odb
	FLOW_HOME=$(FLOW_HOME) $(PROJECT)/scripts/four_state_sim $(BUILD)/final.v

span_final: $(BUILD)/final.odb
	cd $(BUILD) && SPAN_DB=final.odb $(OPENROAD) -exit -no_init -threads $(THREADS) $(PROJECT)/scripts/span_report.tcl

vt_final: $(BUILD)/final.odb
	ODB=$(BUILD)/final.odb $(OPENROAD) -exit -no_init -threads 4 $(PROJECT)/scripts/vt_share.tcl

outline_final: $(BUILD)/final.odb
	cd $(BUILD) && CHECK_DB=final.odb $(OPENROAD) -exit -no_init -threads $(THREADS) $(PROJECT)/scripts/check_floorplan.tcl

# One corner a session
clock_insertion: $(BUILD)/final.odb
	cd $(BUILD) && CLOCK_CORNER=SS $(OPENROAD) -exit -no_init -threads $(THREADS) $(PROJECT)/scripts/clock_insertion.tcl
	cd $(BUILD) && CLOCK_CORNER=FF $(OPENROAD) -exit -no_init -threads $(THREADS) $(PROJECT)/scripts/clock_insertion.tcl
