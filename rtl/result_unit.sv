// Best-order selection, amplitude, phase and frequency, result table and stream.
module result_unit #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   bist_clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [LANES-1:0]       lane_valid,
  input  logic [LANES-1:0][4:0]  lane_order,
  input  logic [LANES-1:0][47:0] lane_energy,
  input  logic [LANES-1:0][19:0] lane_a,
  input  logic [LANES-1:0][19:0] lane_b,
  input  logic                   lane_stage,
  input  logic [6:0]             lane_blade,
  input  logic                   lane_flagged,
  input  logic                   sweep_begin,
  input  logic                   sweep_begin_stage,
  input  logic [31:0]            sweep_begin_period,
  input  logic [7:0]             sweep_begin_blades,
  output logic [63:0]            res_data,
  output logic                   res_valid,
  input  logic                   res_ready,
  input  logic                   tbl_req,
  input  logic [7:0]             tbl_addr,
  output logic                   tbl_ack,
  output logic [63:0]            tbl_rdata,
  output logic                   overrun,
  input  logic                   bist_hold,
  output logic                   mem_idle,
  input  logic                   bist_en,
  input  logic                   bist_start,
  output logic                   bist_done,
  output logic                   bist_fail,
  output logic [15:0]            bist_signature
);
endmodule
