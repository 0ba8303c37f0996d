// Threshold and constant-fraction pulse detector for one ADC channel.
module pulse_detector (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       adc_valid,
  input  logic [9:0] adc_sample,
  input  logic [9:0] threshold,
  input  logic [2:0] cfd_delay,
  input  logic [2:0] cfd_fraction,
  input  logic [7:0] holdoff,
  output logic       arrival_valid,
  output logic [7:0] arrival_frac
);
endmodule
