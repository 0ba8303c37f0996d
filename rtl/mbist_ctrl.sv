// Memory BIST sequencing: quiesce, BIST enable, collar start and results.
module mbist_ctrl #(
  parameter int NUM_SRAMS = 18
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       start_request,
  output logic                       done,
  output logic                       running,
  output logic                       bist_clk,
  output logic                       bist_hold,
  input  logic [5:0]                 mem_idle,
  output logic                       bist_en,
  output logic                       bist_start,
  input  logic [NUM_SRAMS-1:0]       sram_done,
  input  logic [NUM_SRAMS-1:0]       sram_fail,
  input  logic [NUM_SRAMS-1:0][15:0] sram_signature,
  output logic [NUM_SRAMS-1:0]       fail,
  output logic [NUM_SRAMS-1:0][15:0] signature,
  output logic                       tables_invalidate
);
endmodule
