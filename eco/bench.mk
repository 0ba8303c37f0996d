# UNIT AND LONG BENCHES OF THE ECO COPY
# The simulation macros run the copy's RTL and benches through RTL, UNIT and TB set for these targets. The
# long bench runs from the project's root, where the copy's bench finds its cases under build/eco/src.
ECO_TB := $(ECO_SRC)/tb
ECO_UNIT := $(ECO)/unit
ECO_BENCH_LONG := $(ECO)/bench_long
ECO_UNIT_BENCHES := $(UNIT_BENCHES) blade_indexer_window

.PHONY: eco-unit eco-bench-long

eco-unit: $(addprefix $(ECO_UNIT)/,$(addsuffix .log,$(ECO_UNIT_BENCHES)))

eco-bench-long: $(addprefix $(ECO_BENCH_LONG)/,$(addsuffix .log,$(LONG_CASES)))

$(ECO_UNIT)/%.log $(ECO_BENCH_LONG)/%.log: RTL := $(ECO_RTL)
$(ECO_UNIT)/%.log $(ECO_BENCH_LONG)/%.log: TB := $(ECO_TB)
$(ECO_UNIT)/%.log: UNIT := $(ECO_UNIT)

# A macro that still names tb/ would run the 1.0 bench on the patched RTL, so these targets stop instead.
ECO_TB_TAKEN := $(and $(findstring $$(TB),$(value simulate_unit)),$(findstring $$(TB),$(value simulate_long)))
eco_check_tb = $(if $(ECO_TB_TAKEN),,$(error the simulation macros do not take TB, so the ECO copy's benches cannot run))

# UNIT BENCHES
$(ECO_UNIT)/%.log: $(ECO_SRC)/design.json
	$(eco_check_tb)
	mkdir -p $(ECO_UNIT)
	$(call simulate_unit,$*,$@,)

$(ECO_UNIT)/blade_indexer_fast.log: $(ECO_SRC)/design.json
	$(eco_check_tb)
	mkdir -p $(ECO_UNIT)
	$(call simulate_unit,blade_indexer,$@,+fast)

# The lock window tests, with the sample count moved over quiet stretches
$(ECO_UNIT)/blade_indexer_window.log: $(ECO_SRC)/design.json
	$(eco_check_tb)
	mkdir -p $(ECO_UNIT)
	$(call simulate_unit,blade_indexer,$@,+window)
	grep '^window_' $@

$(ECO_UNIT)/fit_sequencer_%_lanes.log: $(ECO_SRC)/design.json
	$(eco_check_tb)
	mkdir -p $(ECO_UNIT)
	$(call simulate_unit,fit_sequencer,$@,$(call unit_parameter,LANES,$*))

# LONG BENCH
$(ECO_BENCH_LONG)/%.log: $(ECO_SRC)/design.json
	$(eco_check_tb)
	mkdir -p $(ECO_BENCH_LONG)
	$(call simulate_long,$*,$@.run)
	mv $@.run $@
	grep -E 'records taken|skipped' $@
