include tools/tools.mk
include tools/simulation.mk

BUILD := build/flow
FLOW_SDC := constraints/func.sdc
SDC_FILES := $(wildcard constraints/*.sdc)
RELEASE_RTL := rtl/btt_pkg.sv $(filter-out rtl/btt_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL := $(RELEASE_RTL)
FLOW_COMMON := flow/setup.tcl tools/layout.tcl $(SDC_FILES) tools/tools.mk
DIGEST := $(BUILD)/digests

.PHONY: all synth floorplan place cts route gds layout picture handoff vectors bench bench-long mutants early unit \
	layout-checks checks check-floorplan check-routed check-xprop check-scan check-bist check-tm2 \
	check-power check-scan-inputs check-insertion hold-report shift-report equivalence eco ci signoff signoff-run activity clean FORCE

all: gds handoff

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/05_pdn.odb
place: $(BUILD)/08_scan_stitch.odb
cts: $(BUILD)/09_cts.odb
route: $(BUILD)/10_route.odb
gds: $(BUILD)/final.gds
picture: runs/layout.png runs/layout_routing.png

$(BUILD)/logs:
	mkdir -p $@

# CONTENT DIGESTS
# Each digest holds the checksums of a stage's own inputs and of the digest before it, and is
# rewritten only when they differ, so a stage is redone when content changes, not dates.
define digest
	@mkdir -p $(DIGEST)
	@sha256sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

$(DIGEST)/synth: FORCE
	$(call digest,$@,$(RTL) $(SDC_FILES) tools/synth.tcl tools/tools.mk)

# stage_digest NAME PREVIOUS FILES
define stage_digest
$(DIGEST)/$(1): $(DIGEST)/$(2) FORCE
	$$(call digest,$$@,$(DIGEST)/$(2) $(3) $(FLOW_COMMON))
endef

$(eval $(call stage_digest,01_floorplan,synth,flow/floorplan.tcl))
$(eval $(call stage_digest,02_scan_swap,01_floorplan,flow/scan_swap.tcl))
$(eval $(call stage_digest,03_macros,02_scan_swap,flow/macros.tcl))
$(eval $(call stage_digest,04_pins,03_macros,flow/pins.tcl))
$(eval $(call stage_digest,05_pdn,04_pins,flow/pdn.tcl))
$(eval $(call stage_digest,06_global_place,05_pdn,flow/global_place.tcl))
$(eval $(call stage_digest,07_detail_place,06_global_place,flow/detail_place.tcl))
$(eval $(call stage_digest,08_scan_stitch,07_detail_place,flow/scan_stitch.tcl))
$(eval $(call stage_digest,09_cts,08_scan_stitch,flow/cts.tcl))
$(eval $(call stage_digest,10_route,09_cts,flow/route.tcl))
$(eval $(call stage_digest,11_finish,13_eco,flow/finish.tcl))
$(eval $(call stage_digest,12_gds,11_finish,flow/merge_gds.py))

# SYNTHESIS
$(BUILD)/synth.v: $(DIGEST)/synth | $(BUILD)/logs
	$(call synthesize,$@)

# FLOORPLAN
$(BUILD)/01_floorplan.odb: $(DIGEST)/01_floorplan | $(BUILD)/synth.v
	$(call run_stage,flow/floorplan.tcl,$(BUILD)/logs/01_floorplan.log)

$(BUILD)/02_scan_swap.odb: $(DIGEST)/02_scan_swap | $(BUILD)/01_floorplan.odb
	$(call run_stage,flow/scan_swap.tcl,$(BUILD)/logs/02_scan_swap.log)

$(BUILD)/03_macros.odb: $(DIGEST)/03_macros | $(BUILD)/02_scan_swap.odb
	$(call run_stage,flow/macros.tcl,$(BUILD)/logs/03_macros.log)

$(BUILD)/04_pins.odb: $(DIGEST)/04_pins | $(BUILD)/03_macros.odb
	$(call run_stage,flow/pins.tcl,$(BUILD)/logs/04_pins.log)

$(BUILD)/05_pdn.odb: $(DIGEST)/05_pdn | $(BUILD)/04_pins.odb
	$(call run_stage,flow/pdn.tcl,$(BUILD)/logs/05_pdn.log)

# PLACEMENT
$(BUILD)/06_global_place.odb: $(DIGEST)/06_global_place | $(BUILD)/05_pdn.odb
	$(call run_stage,flow/global_place.tcl,$(BUILD)/logs/06_global_place.log)

$(BUILD)/07_detail_place.odb: $(DIGEST)/07_detail_place | $(BUILD)/06_global_place.odb
	$(call run_stage,flow/detail_place.tcl,$(BUILD)/logs/07_detail_place.log)

# Chains are stitched on the legal, repaired placement, which the later stages move only by a few sites.
$(BUILD)/08_scan_stitch.odb: $(DIGEST)/08_scan_stitch | $(BUILD)/07_detail_place.odb
	$(call run_stage,flow/scan_stitch.tcl,$(BUILD)/logs/08_scan_stitch.log)

# CLOCK TREE AND ROUTING
$(BUILD)/09_cts.odb: $(DIGEST)/09_cts | $(BUILD)/08_scan_stitch.odb
	$(call run_stage,flow/cts.tcl,$(BUILD)/logs/09_cts.log)

$(BUILD)/10_route.odb: $(DIGEST)/10_route | $(BUILD)/09_cts.odb
	$(call run_stage,flow/route.tcl,$(BUILD)/logs/10_route.log)

$(BUILD)/final.def: $(DIGEST)/11_finish | $(BUILD)/13_eco.odb
	$(call run_stage,flow/finish.tcl,$(BUILD)/logs/11_finish.log)

$(BUILD)/final.gds: $(DIGEST)/12_gds | $(BUILD)/final.def
	$(PYTHON_EXE) flow/merge_gds.py $(BUILD)/final.def $@ > $(BUILD)/logs/12_gds.log 2>&1

# PICTURES
PICTURE_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef

runs/layout.png: $(DIGEST)/12_gds flow/floorplan_picture.py | $(BUILD)/final.def
	$(PYTHON_EXE) flow/floorplan_picture.py $(BUILD)/final.def $@ $(PICTURE_LEFS) > $(BUILD)/logs/picture.log 2>&1

runs/layout_routing.png: $(DIGEST)/12_gds flow/picture.tcl | $(BUILD)/final.def
	PICTURE_DEF=$(BUILD)/final.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_init flow/picture.tcl > $(BUILD)/logs/picture_routing.log 2>&1

# HAND-OFF VIEWS
HANDOFF := build/handoff
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/,btt_top.odb btt_top.def btt_top.gds btt_top.lef btt_top.v btt_top_lvs.v \
	btt_top_slow.lib btt_top_typ.lib btt_top_fast.lib btt_top_slow.spef btt_top_typ.spef btt_top_fast.spef \
	btt_top_func.sdc btt_top_shift.sdc btt_top_capture.sdc btt_top_mbist.sdc btt_top.stil btt_top_mbist.svf \
	mbist_signatures.hex)
HANDOFF_INPUTS := flow/handoff.tcl $(BUILD)/final.def

handoff: $(HANDOFF)/MANIFEST

# The manifest is rewritten on every call, because it names the commit.
HANDOFF_EXTRA ?= btt_top_spare_cells.txt
$(HANDOFF)/MANIFEST: $(HANDOFF_VIEWS) $(addprefix $(HANDOFF)/,$(HANDOFF_EXTRA)) flow/handoff_manifest.py FORCE
	python3 flow/handoff_manifest.py $(HANDOFF) $(BUILD) $@ $(HANDOFF_EXTRA)

$(HANDOFF)/btt_top_spare_cells.txt: $(BUILD)/final.def | $(HANDOFF)/logs
	cp $(BUILD)/spare_cells.txt $@

$(HANDOFF)/logs:
	mkdir -p $@

$(HANDOFF)/btt_top.lef: $(HANDOFF_INPUTS) | $(HANDOFF)/logs
	HANDOFF_DIR=$(HANDOFF) HANDOFF_VIEW=lef $(call run_stage,flow/handoff.tcl,$(HANDOFF)/logs/lef.log)

$(HANDOFF)/btt_top.v: $(HANDOFF_INPUTS) | $(HANDOFF)/logs
	HANDOFF_DIR=$(HANDOFF) HANDOFF_VIEW=netlist $(call run_stage,flow/handoff.tcl,$(HANDOFF)/logs/netlist.log)

$(HANDOFF)/btt_top_lvs.v: $(HANDOFF_INPUTS) checks/supply_pins.py | $(HANDOFF)/logs
	HANDOFF_DIR=$(HANDOFF) HANDOFF_VIEW=lvs $(call run_stage,flow/handoff.tcl,$(HANDOFF)/logs/lvs.log)
	python3 checks/supply_pins.py $@ $(BUILD)/final.def || { rm -f $@; exit 1; }

$(HANDOFF)/btt_top.odb: $(BUILD)/final.def | $(HANDOFF)/logs
	cp $(BUILD)/final.odb $@

# Parasitics come from OpenROAD on the DEF, as in sign-off, which the router's own extraction does not match.
$(HANDOFF)/btt_top_%.spef: flow/extract.tcl $(BUILD)/final.def | $(HANDOFF)/logs
	EXTRACT_DEF=$(BUILD)/final.def EXTRACT_OUTPUTS="$* $@" THREADS=$(THREADS) \
	openroad -exit -no_init flow/extract.tcl > $(HANDOFF)/logs/spef_$*.log 2>&1 || { tail -5 $(HANDOFF)/logs/spef_$*.log; exit 1; }

# The timing models are written without the input driving cell, which would otherwise be counted into every arc.
$(HANDOFF)/timing_model.sdc: $(HANDOFF)/btt_top_func.sdc
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF)/btt_top_%.lib: $(HANDOFF)/btt_top_%.spef $(HANDOFF)/timing_model.sdc $(HANDOFF_INPUTS) | $(HANDOFF)/logs
	HANDOFF_DIR=$(HANDOFF) HANDOFF_VIEW=lib HANDOFF_CORNER=$* HANDOFF_SDC=$(HANDOFF)/timing_model.sdc \
	$(call run_stage,flow/handoff.tcl,$(HANDOFF)/logs/lib_$*.log)

# Constraints per mode, flattened
$(HANDOFF)/btt_top_%.sdc: constraints/%.sdc $(SDC_FILES) | $(HANDOFF)/logs
	awk '/^source constraints\//{ while ((getline line < $$2) > 0) print line; next } { print }' $< > $@

# Scan chains
$(HANDOFF)/btt_top.stil: $(BUILD)/final.def flow/scan_chains.py | $(HANDOFF)/logs
	python3 flow/scan_chains.py stil $(BUILD)/scan_chains.txt $(BUILD)/final.v $@

$(HANDOFF)/btt_top.def: $(HANDOFF)/btt_top.stil $(BUILD)/final.def flow/scan_chains.py | $(HANDOFF)/logs
	python3 flow/scan_chains.py def $< $(BUILD)/final.def $@

$(HANDOFF)/btt_top.gds: $(BUILD)/final.gds | $(HANDOFF)/logs
	cp $< $@

$(HANDOFF)/mbist_signatures.hex: tests/cases/mbist_signatures.hex | $(HANDOFF)/logs
	cp $< $@

$(HANDOFF)/btt_top_mbist.svf: tests/cases/mbist_signatures.hex flow/mbist_svf.py | $(HANDOFF)/logs
	python3 flow/mbist_svf.py $< $@

# ECO
# A repair round on the routed database with its spares, on parasitics extracted from it as sign-off extracts them.
# The two corners come from one extraction, so they are one target.
$(eval $(call stage_digest,14_parasitics,14_spares,flow/extract.tcl))
$(BUILD)/parasitics/slow_1p08V_125C.spef $(BUILD)/parasitics/fast_1p32V_m40C.spef &: $(DIGEST)/14_parasitics \
	| $(BUILD)/14_spares.odb
	mkdir -p $(BUILD)/parasitics
	EXTRACT_DEF=$(BUILD)/14_spares.def THREADS=$(THREADS) \
	EXTRACT_OUTPUTS="slow $(BUILD)/parasitics/slow_1p08V_125C.spef fast $(BUILD)/parasitics/fast_1p32V_m40C.spef" \
	openroad -exit -no_init flow/extract.tcl > $(BUILD)/logs/14_parasitics.log 2>&1 \
	|| { tail -5 $(BUILD)/logs/14_parasitics.log; exit 1; }

$(eval $(call stage_digest,13_eco,14_parasitics,flow/eco.tcl))
eco: $(BUILD)/13_eco.odb
$(BUILD)/13_eco.odb: $(DIGEST)/13_eco | $(BUILD)/parasitics/slow_1p08V_125C.spef
	$(call run_stage,flow/eco.tcl,$(BUILD)/logs/13_eco.log)

# SPARE CELLS
# Clusters of spare gates for metal-only fixes, planned over the routed layout and placed in its free sites ahead of
# the repair round, so that a repeat of that round keeps the plan.
$(eval $(call stage_digest,14_spares,10_route,flow/spares.tcl flow/spare_plan.py))
$(BUILD)/14_spares.odb: $(DIGEST)/14_spares | $(BUILD)/10_route.odb
	python3 flow/spare_plan.py $(BUILD)/10_route.def $(PICTURE_LEFS) --plan $(BUILD)/spare_plan.txt \
	> $(BUILD)/logs/14_spare_plan.log 2>&1 || { tail -5 $(BUILD)/logs/14_spare_plan.log; exit 1; }
	SPARE_PLAN=$(BUILD)/spare_plan.txt $(call run_stage,flow/spares.tcl,$(BUILD)/logs/14_spares.log)

# MODEL CASES
vectors:
	python3 model/btt_model.py all

# SIGN-OFF
# Every partial run gets its own folder, because a run empties its folder first.
SIGNOFF_CONFIG ?= btt_top
SIGNOFF := signoff run signoff/$(SIGNOFF_CONFIG).toml
CHECKS := build/checks
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

# Slow-spool cases, on the RTL only. Their wrapper moves the core's sample count by its name, which
# netlists do not keep, so they stay out of the sign-off bench.
LONG_CASES := dr_slow_spool dr_slow_ramp dr_slow_surge dr_merge_burst
LONG_LOGS := $(addprefix build/bench_long/,$(addsuffix .log,$(LONG_CASES)))

bench-long: $(LONG_LOGS)

build/bench_long/%.log: $(RTL) tb/btt_tb.sv tb/btt_access.svh tb/btt_long_tb.sv tests/cases/%.hex
	mkdir -p build/bench_long
	$(call simulate_long,$*,$@.run)
	mv $@.run $@
	grep -E 'records taken|skipped' $@

mutants:
	$(SIGNOFF) -j 4 --only mutants,coverage --out build/signoff/mutants

early: $(BUILD)/08_scan_stitch.odb
	$(SIGNOFF) --early $(BUILD)/08_scan_stitch.def --out build/signoff/early

layout-checks: $(BUILD)/final.def
	$(SIGNOFF) --only macros,grid,routing,antenna,slack --out build/signoff/layout

# PROJECT CHECKS
$(CHECKS):
	mkdir -p $@

check-floorplan: $(BUILD)/08_scan_stitch.odb | $(CHECKS)
	CHECK_DEF=$(BUILD)/08_scan_stitch.def CHECK_CHAINS=$(BUILD)/scan_chains.txt CHECK_STAGE=placed \
	CHECK_REPORT=$(CHECKS)/floorplan_placed.txt openroad -exit -no_init checks/floorplan.tcl > $(CHECKS)/floorplan_placed.log 2>&1 \
	|| { tail -20 $(CHECKS)/floorplan_placed.log; exit 1; }
	cat $(CHECKS)/floorplan_placed.txt

check-routed: $(BUILD)/final.def | $(CHECKS)
	CHECK_DEF=$(BUILD)/final.def CHECK_CHAINS=$(BUILD)/scan_chains.txt CHECK_STAGE=routed \
	CHECK_REPORT=$(CHECKS)/floorplan_routed.txt openroad -exit -no_init checks/floorplan.tcl > $(CHECKS)/floorplan_routed.log 2>&1 \
	|| { tail -20 $(CHECKS)/floorplan_routed.log; exit 1; }
	cat $(CHECKS)/floorplan_routed.txt

SRAM_MODELS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v
CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# UNIT BENCHES
UNIT := build/unit
UNIT_BENCHES := pulse_detector arrival_merge blade_indexer blade_indexer_fast fit_sequencer fit_sequencer_4_lanes \
	fit_sequencer_2_lanes fit_lane result_unit mbist_collar config_regs host_port jtag_tap

unit: $(addprefix $(UNIT)/,$(addsuffix .log,$(UNIT_BENCHES)))

$(UNIT)/%.log: tb/unit/%_tb.sv $(RTL)
	mkdir -p $(UNIT)
	$(call simulate_unit,$*,$@,)

# The blade indexer bench also runs at a speed where the phase rate needs more than 25 bits.
$(UNIT)/blade_indexer_fast.log: tb/unit/blade_indexer_tb.sv $(RTL)
	mkdir -p $(UNIT)
	$(call simulate_unit,blade_indexer,$@,+fast)

# The sequencer bench runs at 8 lanes, where a blade's slot is shortest, and at the built 4 lanes and at 2.
$(UNIT)/fit_sequencer_%_lanes.log: tb/unit/fit_sequencer_tb.sv $(RTL)
	mkdir -p $(UNIT)
	$(call simulate_unit,fit_sequencer,$@,$(call unit_parameter,LANES,$*))

check-xprop: | $(CHECKS)
	$(call simulate,-DFUNCTIONAL $(SRAM_MODELS) tb/models/sg13g2_slgcp_1.v $(RTL) checks/xprop_tb.sv,xprop_tb,,$(CHECKS)/xprop.log)

# The shift and BIST checks read the hand-off files, so what is handed over is what was simulated. Another file can be
# given as SCAN_STIL or BIST_SVF.
SCAN_STIL := $(HANDOFF)/btt_top.stil
BIST_SVF := $(HANDOFF)/btt_top_mbist.svf
NETLIST_MODELS := -DFUNCTIONAL -nospecify $(CELL_MODELS) $(SRAM_MODELS) $(BUILD)/final.v

check-scan: $(SCAN_STIL) $(BUILD)/final.def flow/scan_chains.py | $(CHECKS)
	python3 flow/scan_chains.py bench $(SCAN_STIL) $(CHECKS)/scan
	$(call simulate,$(NETLIST_MODELS) -I$(CHECKS)/scan checks/scan_shift_tb.sv,scan_shift_tb,+cells=$(CHECKS)/scan/scan_cells.txt,$(CHECKS)/scan.log)

# The fault run forces D0's read data to a solid all-ones word, and must fail against the SVF's expected tdo.
check-bist: $(BIST_SVF) $(BUILD)/final.def checks/svf_vectors.py | $(CHECKS)
	python3 checks/svf_vectors.py $(BIST_SVF) $(CHECKS)/bist_vectors.txt
	$(call simulate,$(NETLIST_MODELS) checks/bist_netlist_tb.sv,bist_netlist_tb,+vectors=$(CHECKS)/bist_vectors.txt,$(CHECKS)/bist.log)
	$(call simulate_failing,$(NETLIST_MODELS) checks/bist_netlist_tb.sv,bist_netlist_tb,+vectors=$(CHECKS)/bist_vectors.txt +fault,$(CHECKS)/bist_fault.log,tdo bits differ from the SVF)

# SCAN INPUTS AND INSERTION DELAY
# Both read the routed netlist and, for the delays, sign-off's extracted parasitics. LAYOUT_NETLIST and PARASITICS
# may name another layout's files.
LAYOUT_NETLIST ?= $(BUILD)/final.v
PARASITICS ?= build/signoff/$(SIGNOFF_CONFIG)/parasitics
STA := sta -threads 2 -no_splash -exit

check-scan-inputs: | $(CHECKS)
	for mode in func capture mbist; do \
	CHECK_CORNER=slow CHECK_NETLIST=$(LAYOUT_NETLIST) CHECK_SDC=constraints/$$mode.sdc CHECK_PORTS='scan_in[*]' \
	$(STA) checks/scan_inputs.tcl > $(CHECKS)/scan_inputs_$$mode.log 2>&1 \
	|| { grep -E '^(FAIL|Error)' $(CHECKS)/scan_inputs_$$mode.log; exit 1; }; \
	tail -n 1 $(CHECKS)/scan_inputs_$$mode.log; \
	done

check-insertion: | $(CHECKS)
	for pair in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do corner=$${pair%%:*}; \
	CHECK_CORNER=$$corner CHECK_NETLIST=$(LAYOUT_NETLIST) CHECK_SDC=constraints/func.sdc \
	CHECK_SPEF=$(PARASITICS)/$${pair#*:}.spef \
	CHECK_REPORT=$(CHECKS)/insertion_$$corner.txt $(STA) checks/insertion_delay.tcl > $(CHECKS)/insertion_$$corner.log 2>&1 \
	|| { grep -E '^(FAIL|Error)' $(CHECKS)/insertion_$$corner.log; exit 1; }; \
	done
	cat $(CHECKS)/insertion_slow.txt $(CHECKS)/insertion_fast.txt

# HOLD CELLS
# A report, not a check: what the hold cells end on, and the clock arrivals at both flops of every scan stitch at the
# fast corner in shift, split by whether the stitch joins two clock gates' branches.
hold-report: $(BUILD)/final.def flow/hold_cells.py flow/stitch_arrivals.tcl | $(CHECKS)
	python3 flow/hold_cells.py stitches $(LAYOUT_NETLIST) $(BUILD)/scan_chains.txt $(CHECKS)/stitches.txt
	rm -f $(CHECKS)/stitch_arrivals.txt
	CHECK_CORNER=fast CHECK_NETLIST=$(LAYOUT_NETLIST) CHECK_SPEF=$(PARASITICS)/fast_1p32V_m40C.spef \
	STITCH_PAIRS=$(CHECKS)/stitches.txt STITCH_ARRIVALS=$(CHECKS)/stitch_arrivals.txt \
	$(STA) flow/stitch_arrivals.tcl > $(CHECKS)/stitch_arrivals.log 2>&1 || { tail -5 $(CHECKS)/stitch_arrivals.log; exit 1; }
	python3 flow/hold_cells.py report $(LAYOUT_NETLIST) $(BUILD)/scan_chains.txt $(CHECKS)/stitches.txt \
	$(CHECKS)/stitch_arrivals.txt > $(CHECKS)/hold_cells.txt
	cat $(CHECKS)/hold_cells.txt

# SHIFT BETWEEN CLOCKS
# A report, not a check: hold between the clocks at fast and setup at slow in shift, with the lockup latches of each
# clock counted from the chain list.
shift-report: $(BUILD)/final.def flow/shift_report.tcl | $(CHECKS)
	for pair in fast:fast_1p32V_m40C slow:slow_1p08V_125C; do corner=$${pair%%:*}; rm -f $(CHECKS)/shift_$$corner.txt; \
	CHECK_CORNER=$$corner CHECK_NETLIST=$(LAYOUT_NETLIST) CHECK_SPEF=$(PARASITICS)/$${pair#*:}.spef \
	SHIFT_REPORT=$(CHECKS)/shift_$$corner.txt $(STA) flow/shift_report.tcl > $(CHECKS)/shift_$$corner.log 2>&1 \
	&& test -s $(CHECKS)/shift_$$corner.txt || { tail -5 $(CHECKS)/shift_$$corner.log; exit 1; }; done
	awk 'NF == 3 && $$3 == "lockup" { count[$$2]++ } END { for (clock in count) print "lockup latches after", clock, count[clock] }' \
	$(BUILD)/scan_chains.txt | sort > $(CHECKS)/shift_lockups.txt
	test -s $(CHECKS)/shift_lockups.txt
	cat $(CHECKS)/shift_fast.txt $(CHECKS)/shift_slow.txt $(CHECKS)/shift_lockups.txt

check-tm2: $(BUILD)/final.gds | $(CHECKS)
	$(PYTHON_EXE) checks/tm2_spacing.py $(BUILD)/final.gds $(CHECKS)/tm2.txt

# POWER
# Idle against full-load standard-cell power on the routed netlist, from two bench runs.
POWER := $(BUILD)/power
POWER_CELL_MODELS := tb/models/sg13g2_slgcp_1.v tb/models/sg13g2_dllrq_1.v
BENCH_FILES := tb/btt_tb.sv tb/btt_access.svh

.PRECIOUS: $(POWER)/%.window $(POWER)/%.saif

# The kit's own cell models are cell-defined, so a simulator records no activity on their pins. Models written
# from the Liberty functions are not, and the clock gate and the lockup latch come from tb/models.
$(POWER)/cells.v:
	mkdir -p $(POWER)
	yosys -q -p "read_liberty -ignore_miss_func $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
	delete sg13g2_dllrq_1; write_verilog -noattr $@"

$(POWER)/%.window: $(RTL) $(BENCH_FILES) tests/cases/%.hex
	mkdir -p $(POWER)
	$(call simulate_case,$*,$(POWER)/$*_rtl.log)
	grep -q '^BENCH PASS' $(POWER)/$*_rtl.log
	awk '$$1 == "FIGURE" && $$2 ~ /_start_ns$$/ { start = $$3 } $$1 == "FIGURE" && $$2 ~ /_end_ns$$/ { end = $$3 } \
	END { if (start == "" || end == "") exit 1; print start, end }' $(POWER)/$*_rtl.log > $@.tmp
	mv $@.tmp $@

$(POWER)/%.saif: $(POWER)/%.window $(BUILD)/final.def $(POWER)/cells.v checks/power_tb.sv $(BENCH_FILES)
	$(call simulate_activity,$*,$<,$(POWER)/$*.run.saif,$(POWER)/$*_netlist.log)
	mv $(POWER)/$*.run.saif $@

$(POWER)/power.rpt: $(POWER)/idle.saif $(POWER)/full_load.saif $(BUILD)/final.def checks/power.tcl
	POWER_DEF=$(BUILD)/final.def POWER_SPEF=$(PARASITICS)/typ_1p20V_25C.spef \
	POWER_IDLE=$(POWER)/idle.saif POWER_FULL=$(POWER)/full_load.saif POWER_REPORT=$@ \
	openroad -exit -no_init checks/power.tcl > $(POWER)/power.log 2>&1 || { rm -f $@; grep -E '^(FAIL|PASS)' $(POWER)/power.log; exit 1; }
	cat $@

# Every check runs, and the target fails at the end if any of them failed.
OWN_CHECKS := check-routed check-xprop check-scan check-bist check-tm2 check-power check-scan-inputs check-insertion \
	check-spares
# OLD_FILES carries a caller's -o options, which make does not pass to a sub-make itself.
OLD_FILES ?=
checks:
	$(MAKE) -k $(OLD_FILES) $(OWN_CHECKS)

check-power: $(POWER)/power.rpt

include tools/equivalence.mk

# SPARE POOL
# The spare pool's own check, and its two bad copies, which must fail
check-spares: $(BUILD)/final.def checks/spare_pool.py checks/spare_faults.py | $(CHECKS)
	count=$$(awk '/^# clusters/ { print $$7 }' $(BUILD)/spare_plan.txt); test -n "$$count" || \
	{ echo "no cell count in $(BUILD)/spare_plan.txt"; exit 1; }; \
	python3 checks/spare_pool.py $(BUILD)/final.def $(PICTURE_LEFS) --expect $$count --report $(CHECKS)/spares.txt
	python3 checks/spare_faults.py $(BUILD)/final.def $(CHECKS)/spare_faults
	count=$$(awk '/^# clusters/ { print $$7 }' $(BUILD)/spare_plan.txt); \
	for pair in cluster_removed:spread input_open:inputs; do fault=$${pair%%:*}; \
	if python3 checks/spare_pool.py $(CHECKS)/spare_faults/$$fault.def $(PICTURE_LEFS) --expect $$count \
	--report $(CHECKS)/spares_$$fault.txt > /dev/null; then echo "the spare check passed $$fault"; exit 1; fi; \
	grep -q "^FAIL $${pair#*:}:" $(CHECKS)/spares_$$fault.txt || { echo "$$fault did not fail on $${pair#*:}"; exit 1; }; \
	grep '^FAIL' $(CHECKS)/spares_$$fault.txt | cut -c 1-160 | sed "s/^/$$fault: /"; done

.PHONY: check-spares

# CONTINUOUS INTEGRATION
# The simulations and the layout run side by side: the layout at 8 threads, the mutants at 4, the benches at one
# each, within the machine's 15 cores.
.PHONY: ci-simulation ci-layout
ci:
	$(MAKE) -j2 ci-simulation ci-layout

ci-simulation:
	$(MAKE) bench
	$(MAKE) -j2 bench-long unit
	$(MAKE) mutants

# The early and floorplan checks need only the placed layout, so they run beside the rest of the flow, and the
# equivalence proofs beside the layout checks.
ci-layout:
	$(MAKE) place
	$(MAKE) -j3 layout early check-floorplan
	$(MAKE) -j2 layout-checks equivalence

# LAYOUT FOR SIGN-OFF
# The layout that sign-off signs and CI checks. Its repair round reads parasitics made as sign-off makes them, because
# the flow's extraction at nominal reads up to 0.45 ns more slack than sign-off's slow corner on paths with long,
# weakly driven nets (19 ps short on one path at commit bdc3e65).
layout: gds

# FULL SIGN-OFF
# The netlist activity for the power check takes longer than the sign-off itself, so the two run side by side,
# with the chain shift and BIST simulations. The power check then needs the sign-off's typical parasitics.
.PHONY: signoff-release-run
signoff-release-run:
	$(MAKE) -j4 signoff-run activity check-scan check-bist

signoff: layout
	$(MAKE) handoff
	$(MAKE) signoff-release-run
	$(MAKE) checks
	$(MAKE) hold-report shift-report
	$(MAKE) equivalence

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_FLAGS ?=
SIGNOFF_VARS ?=
signoff-run:
	$(SIGNOFF) -D build=$(BUILD) $(SIGNOFF_VARS) -j 8 $(SIGNOFF_FLAGS) --out build/signoff/$(SIGNOFF_CONFIG)

activity: $(POWER)/idle.saif $(POWER)/full_load.saif

clean:
	rm -rf $(BUILD) build/signoff build/checks build/handoff
