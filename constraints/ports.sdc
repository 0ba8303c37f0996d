# ADC CHANNELS
set core [at_mean_arrival clk]
set adc_inputs [get_ports {adc_data[*] adc_valid}]
set_input_delay {*}$core -max 3.2 $adc_inputs
set_input_delay {*}$core -min 0.0 $adc_inputs

# RESULT STREAM
set_input_delay {*}$core -max 2.6 [get_ports res_ready]
set_input_delay {*}$core -min 0.0 [get_ports res_ready]
set_output_delay {*}$core -max 2.6 [get_ports {res_data[*] res_valid}]
set_output_delay {*}$core -min 0.0 [get_ports {res_data[*] res_valid}]

# REGISTER PORT
set host [at_mean_arrival hclk]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$host -max 8.0 $reg_inputs
set_input_delay {*}$host -min 0.0 $reg_inputs
set_output_delay {*}$host -max 8.0 $reg_outputs
set_output_delay {*}$host -min 0.0 $reg_outputs

# JTAG
set test [at_mean_arrival tck]
set_input_delay {*}$test -max 20.0 [get_ports {tms tdi}]
set_input_delay {*}$test -min 0.0 [get_ports {tms tdi}]
# tdo changes on the falling edge of tck (IEEE 1149.1) and the next TAP takes it on the rising edge, so the
# path has half a period. The block takes 5 ns of it and leaves 15 ns to the chip.
set_output_delay {*}$test -max 15.0 [get_ports tdo]
set_output_delay {*}$test -min 0.0 [get_ports tdo]

# SCAN PINS
set scan_inputs [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$core -max 20.0 $scan_inputs
set_input_delay {*}$core -min 0.0 $scan_inputs
set_output_delay {*}$core -max 20.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# Each scan input reaches only SCD pins of scan flops, through buffers and delay cells, and every mode that sources
# this file holds scan_en at 0 by case analysis, so no SCD is read in these modes. The timer checks SCD setup whatever
# scan_en says, and that setup belongs to shift at 40 ns, so these paths are bounded by the shift period instead of
# clk's. A chain may start on a tck or hclk flop, where the bound also stands for the crossing from clk.
# make check-scan-inputs traces both on the routed netlist. Hold stays timed here, so the repair in these modes
# covers the shift edge too.
set_max_delay 40.0 -from [get_ports {scan_in[*]}]
# Scan outputs carry nothing outside shift, where they are timed at 40 ns.
set_false_path -to [get_ports {scan_out[*]}]
