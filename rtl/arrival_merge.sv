// Time-ordered merge of the detectors' arrivals with the sample count.
module arrival_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             adc_valid,
  input  logic [17:0]      arrival_valid,
  input  logic [17:0][7:0] arrival_frac,
  output logic             out_valid,
  output logic [4:0]       out_channel,
  output logic [47:0]      out_time,
  input  logic             out_ready,
  output logic [39:0]      sample_count,
  output logic             overflow
);
endmodule
