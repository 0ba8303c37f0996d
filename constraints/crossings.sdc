# CORE AND HOST
# The register port is a qualified crossing. Address and data stay still while request and acknowledge pass two-flop synchronizers.
set_max_delay 6.4516 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 6.4516 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The clocks are asynchronous, so there is no hold relation. The bound above keeps the bits of a word together.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# CORE AND TAP
# BIST start and done are level handshakes through synchronizers, and signatures and status are read only after done has been synchronized.
set_max_delay 6.4516 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_max_delay 6.4516 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# The clocks are asynchronous, so there is no hold relation. The bound above keeps the bits of a word together.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# SCAN CHAIN CROSSINGS
# A chain that changes clock domain passes a lockup latch, and the scan data pin after it is checked whatever scan_en says.
# In these modes such a path crosses between asynchronous clocks and carries nothing, so it is bounded like the others.
set_max_delay 6.4516 -ignore_clock_latency -through [get_pins scan_lockup_*/Q]
# No hold relation between asynchronous clocks. Shift times these paths with all clocks in step.
set_false_path -hold -through [get_pins scan_lockup_*/Q]

# RESETS
# Reset pins are asynchronous to every clock. Each path is bounded by one period of the clock whose registers it resets.
# rst_n also resets the host side's copy of the core reset, which is clocked by hclk.
set_max_delay 6.4516 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks clk]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks hclk]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports hrst_n]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports trst_n]
# Reset assertion has no hold relation to any clock.
set_false_path -hold -from [get_ports {rst_n hrst_n trst_n}]
