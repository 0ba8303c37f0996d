// IEEE 1149.1 test access port with BIST control, signature and status registers.
module jtag_tap #(
  parameter int NUM_SRAMS = 18
) (
  input  logic                       tck,
  input  logic                       trst_n,
  input  logic                       tms,
  input  logic                       tdi,
  output logic                       tdo,
  output logic                       mbist_start,
  input  logic                       mbist_done,
  input  logic [NUM_SRAMS-1:0]       mbist_fail,
  input  logic [NUM_SRAMS-1:0][15:0] mbist_signature,
  input  logic [7:0]                 status
);
endmodule
