# SPARE ECO TOOLS
# run_spare_stage SCRIPT LOG: one layout stage of the 1.2 spare ECO
define run_spare_stage
	FLOW_BUILD=$(SPARE_BUILD) FLOW_SDC=$(FLOW_SDC) THREADS=$(THREADS) $(LAYOUT_TOOL) -exit $(1) > $(2) 2>&1
endef
