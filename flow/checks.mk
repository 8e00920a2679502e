# ----------------------------------------------------------------------------
# checks.mk
# Four-state, latency and threshold mix checks
# ----------------------------------------------------------------------------

ODB ?= $(BUILD)/3_4_detail_place.odb

.PHONY: fourstate fourstate_netlist latency vt_share checks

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
