# ECO TOOLS
# synthesize_eco NETLIST: the patched copy's RTL, by the released script and constraints
define synthesize_eco
	mkdir -p $(ECO_BUILD)/synth_reports $(ECO_BUILD)/logs
	SYNTH_OUT=$(ECO_BUILD)/synth_reports SYNTH_TOP=btt_top SYNTH_FILES="$(ECO_RTL)" SYNTH_SDC=$(FLOW_SDC) \
	SYNTH_NETLIST=$(1) THREADS=$(THREADS) $(SYNTH_TOOL) tools/synth.tcl > $(ECO_BUILD)/logs/synth.log 2>&1
endef

# run_eco_stage SCRIPT LOG: one ECO layout stage, with the ECO_* settings of the calling rule
define run_eco_stage
	FLOW_BUILD=$(ECO_BUILD) FLOW_SDC=$(FLOW_SDC) THREADS=$(THREADS) $(LAYOUT_TOOL) -exit $(1) > $(2) 2>&1
endef
