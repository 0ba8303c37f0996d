# CLOCKS
create_clock -name clk -period 6.4516 [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
create_clock -name tck -period 40.0 [get_ports tck]

# MODE
# Memory BIST runs at speed on the functional clocks with scan shift off.
set_case_analysis 0 [get_ports scan_en]
# Memory BIST keeps the reset synchronizers in the path.
set_case_analysis 0 [get_ports test_mode]

source constraints/common.sdc
source constraints/ports.sdc
source constraints/crossings.sdc
