# EQUIVALENCE
# The reference is the RTL as read, with the SRAM macros as black boxes and the clock gate from its Liberty.
# The scan outputs carry no function, so they are taken off the reference and off a copy of each netlist.
EQUIV_BUILD := $(BUILD)/equivalence
EQUIV_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
EQUIV_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
EQUIV_MACRO_FILES := $(foreach macro,$(EQUIV_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(macro).v)
EQUIV_THREADS ?= $(THREADS)
EQUIV_BUDGET ?= 600

# Drops scan_out from the port list and keeps its nets as plain wires.
EQUIV_STRIP := s/^module btt_top\s*\([^;]*?\K(?:,\s*scan_out\b|\bscan_out\s*,)//m; \
	s/^\s*output\s*\[15:0\]\s*scan_out;/ wire [15:0] scan_out;/m

.PHONY: equivalence

equivalence: $(EQUIV_BUILD)/final.passed

$(EQUIV_BUILD)/reference.v: $(RTL) tools/equivalence.mk
	mkdir -p $(EQUIV_BUILD)
	$(SYNTH_TOOL) ref --top btt_top --lib $(EQUIV_LIBERTY) --blackbox "$(EQUIV_MACROS)" --remove-port scan_out \
	--threads $(EQUIV_THREADS) --findings $(EQUIV_BUILD)/reference.findings -o $@ $(RTL) $(EQUIV_MACRO_FILES) \
	> $(EQUIV_BUILD)/reference.log 2>&1 || { tail -20 $(EQUIV_BUILD)/reference.log; exit 1; }

# prove NAME NETLIST: one job in a folder of its own, with the inputs one folder below
# The checker refuses paths through a symbolic link, so it starts in the real folder. Exit 0 alone is a pass,
# because a real fault can also end as 2 (no answer).
define prove
	rm -rf $(EQUIV_BUILD)/$(1) $(EQUIV_BUILD)/$(1).passed
	mkdir -p $(EQUIV_BUILD)/$(1)/in
	cp $(EQUIV_BUILD)/reference.v $(EQUIV_BUILD)/reference.v.boxes $(EQUIV_BUILD)/$(1)/in/
	perl -0777 -pe '$(EQUIV_STRIP)' $(2) > $(EQUIV_BUILD)/$(1)/in/netlist.v
	grep -q '^ wire \[15:0\] scan_out;' $(EQUIV_BUILD)/$(1)/in/netlist.v
	sed -e "s|@LIBERTY@|$$(realpath $(EQUIV_LIBERTY))|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	-e "s|@BUDGET@|$(EQUIV_BUDGET)|" tools/equivalence.yaml > $(EQUIV_BUILD)/$(1)/job.yaml
	cd "$$(realpath $(EQUIV_BUILD)/$(1))" && { \
	$(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	grep -E 'Verdict|diagnosis' run.log | cut -c 1-400; exit $$status; }
	touch $(EQUIV_BUILD)/$(1).passed
endef

# The synthesized netlist is proved first, so that a fault of the layout is not taken for one of synthesis.
$(EQUIV_BUILD)/synth.passed: $(EQUIV_BUILD)/reference.v $(BUILD)/synth.v tools/equivalence.yaml
	$(call prove,synth,$(BUILD)/synth.v)

$(EQUIV_BUILD)/final.passed: $(EQUIV_BUILD)/synth.passed $(BUILD)/final.def tools/equivalence.yaml
	$(call prove,final,$(BUILD)/final.v)
