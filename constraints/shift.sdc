# CLOCKS
# The chip drives clk, hclk and tck from its one scan clock in shift, so the three are timed together and lockup paths are checked.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
create_clock -name tck -period 40.0 [get_ports tck]

# MODE
# In shift every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# In shift the resets come straight from their pins and are held inactive.
set_case_analysis 1 [get_ports test_mode]

source constraints/common.sdc

# CLOCK PIN SKEW
# The chip brings its scan clock to the three clock pins through trees of its own, which may differ by up to 0.5 ns
# at the pins in either direction. Between two of the clocks that skew comes on top of each clock's own uncertainty.
set pin_skew 0.5
foreach launch {clk hclk tck} {
    foreach capture {clk hclk tck} {
        if {$launch eq $capture} continue
        set_clock_uncertainty -setup [expr {0.2 + $pin_skew}] -from [get_clocks $launch] -to [get_clocks $capture]
        set_clock_uncertainty -hold [expr {0.05 + $pin_skew}] -from [get_clocks $launch] -to [get_clocks $capture]
    }
}

# FUNCTIONAL DATA PINS
# scan_en is 1 here, so every scan flop takes SCD and its D pin is not sampled. Hold from registers to D is not
# checked in shift, which leaves the 0.5 ns pin skew to the scan paths alone. Ports keep their hold checks. The scan shift simulation on the routed netlist moves
# every chain cell through SCD, which shows each of these flops selects SCD under scan_en.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*"]
set_false_path -hold -from [all_registers] -to [get_pins -of_objects $scan_flops -filter "direction == input && lib_pin_name == D"]

# PORTS
set core [at_mean_arrival clk]
set host [at_mean_arrival hclk]
set test [at_mean_arrival tck]
set core_inputs [get_ports {adc_data[*] adc_valid res_ready scan_in[*] scan_en test_mode}]
set core_outputs [get_ports {res_data[*] res_valid scan_out[*]}]
set_input_delay {*}$core -max 20.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 20.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs
set_input_delay {*}$host -max 20.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$host -min 0.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$host -max 20.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$host -min 0.0 [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$test -max 20.0 [get_ports {tms tdi}]
set_input_delay {*}$test -min 0.0 [get_ports {tms tdi}]
# tdo changes on the falling edge of tck (IEEE 1149.1) and the next TAP takes it on the rising edge, so the
# path has half a period. The block takes 5 ns of it and leaves 15 ns to the chip.
set_output_delay {*}$test -max 15.0 [get_ports tdo]
set_output_delay {*}$test -min 0.0 [get_ports tdo]

# RESETS
# Reset pins are asynchronous to the scan clock and held inactive while it runs. Each is bounded by one shift period.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_n hrst_n trst_n}]
# Reset assertion has no hold relation to the scan clock.
set_false_path -hold -from [get_ports {rst_n hrst_n trst_n}]
