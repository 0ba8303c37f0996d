# SYNTHESIS, LAYOUT, SIMULATION AND EQUIVALENCE TOOLS
SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

THREADS ?= 8

# synthesize NETLIST: the top's RTL and the functional constraints to a gate netlist
define synthesize
	mkdir -p $(BUILD)/synth_reports $(BUILD)/logs
	SYNTH_OUT=$(BUILD)/synth_reports SYNTH_TOP=btt_top SYNTH_FILES="$(RTL)" SYNTH_SDC=$(FLOW_SDC) \
	SYNTH_NETLIST=$(1) THREADS=$(THREADS) \
	$(SYNTH_TOOL) tools/synth.tcl > $(BUILD)/logs/synth.log 2>&1
endef

# run_stage SCRIPT LOG: one layout stage, reading and writing the databases under BUILD
define run_stage
	FLOW_BUILD=$(BUILD) FLOW_NETLIST=$(BUILD)/synth.v FLOW_SDC=$(FLOW_SDC) THREADS=$(THREADS) \
	$(LAYOUT_TOOL) -exit $(1) > $(2) 2>&1
endef
