# SIMULATION
SIM_THREADS ?= 4
TB ?= tb

# simulate SOURCES TOP PLUSARGS LOG: a four-state run that fails on $error or a crash, and prints its verdict
define simulate
	$(SIM_TOOL) sim $(1) --top $(2) --threads $(SIM_THREADS) $(3) > $(4) 2>&1 || { grep -v warning $(4) | tail -20; exit 1; }
	grep -E "(XPROP|SCAN|BIST) PASS" $(4)
endef

# simulate_unit BENCH LOG PLUSARGS: one unit bench on the RTL, which passes when it counts no failure
define simulate_unit
	$(SIM_TOOL) sim --top $(1)_tb -DFUNCTIONAL --threads 1 --cache $(UNIT)/cache/$(notdir $(basename $(2))) \
	$(RTL) $(TB)/models/sg13g2_slgcp_1.v $(SRAM_MODELS) $(TB)/unit/$(1)_tb.sv $(3) > $(2).run 2>&1 \
	|| { grep -v warning $(2).run | tail -20; exit 1; }
	grep -q ' 0 failed' $(2).run || { grep -E '^FAIL' $(2).run | head -20; exit 1; }
	mv $(2).run $(2)
	grep ' passed, ' $(2)
endef

# unit_parameter NAME VALUE: overrides a parameter of a unit bench's top
unit_parameter = -G $(1)=$(2)

# simulate_failing SOURCES TOP PLUSARGS LOG VERDICT: a run on a bad input, which must fail with the given verdict
define simulate_failing
	if $(SIM_TOOL) sim $(1) --top $(2) --threads $(SIM_THREADS) $(3) > $(4) 2>&1; then \
	echo "$(4): passed on a bad input"; exit 1; fi
	grep -E "$(5)" $(4) || { grep -v warning $(4) | tail -20; exit 1; }
endef

# simulate_case TEST LOG: one bench case on the RTL
define simulate_case
	$(SIM_TOOL) sim --top btt_tb --timescale 1ns/1ps -DFUNCTIONAL --threads 1 -I$(TB) \
	$(RTL) $(POWER_CELL_MODELS) $(SRAM_MODELS) $(TB)/btt_tb.sv +test=$(1) > $(2) 2>&1
endef

# simulate_long TEST LOG: one long bench case on the RTL, in the wrapper that moves the sample count
define simulate_long
	$(SIM_TOOL) sim --top btt_long_tb --timescale 1ns/1ps -DFUNCTIONAL --threads 1 -I$(TB) \
	$(RTL) $(POWER_CELL_MODELS) $(SRAM_MODELS) $(TB)/btt_tb.sv $(TB)/btt_long_tb.sv +test=$(1) > $(2) 2>&1 \
	|| { grep -E 'MISMATCH|BENCH|rror' $(2) | head -20; exit 1; }
	grep -q '^BENCH PASS' $(2) || { grep -E 'MISMATCH|BENCH' $(2) | head -20; exit 1; }
endef

# simulate_activity TEST WINDOW SAIF LOG: one bench case on the routed netlist, counting activity in the window
# Registers without a reset start at 0, because a net that stays unknown gets no toggle count and reads as idle.
define simulate_activity
	read start end < $(2) && \
	$(SIM_TOOL) sim --top power_tb --timescale 1ns/1ps -DFUNCTIONAL --threads 2 --x-initial 0 \
	--cache $(POWER)/sim_cache -I$(TB) \
	rtl/btt_pkg.sv $(BUILD)/final.v $(POWER)/cells.v $(POWER_CELL_MODELS) $(SRAM_MODELS) $(TB)/btt_tb.sv checks/power_tb.sv \
	+test=$(1) +window_start_ns=$$start +window_end_ns=$$end \
	--activity $(3) --activity-from $${start}000 --activity-scope power_tb.bench.dut > $(4) 2>&1
endef
