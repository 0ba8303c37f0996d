// One fit lane: least-squares sums over its share of engine orders.
module fit_lane #(
  parameter int LANES = 8,
  parameter int LANE_INDEX = 0
) (
  input  logic             clk,
  input  logic             bist_clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             blade_start,
  input  logic             blade_stage,
  input  logic [6:0]       blade_index,
  input  logic [7:0][15:0] deflection,
  input  logic [7:0]       deflection_valid,
  output logic             best_valid,
  output logic [4:0]       best_order,
  output logic [47:0]      best_energy,
  output logic [19:0]      best_a,
  output logic [19:0]      best_b,
  output logic             best_stage,
  output logic [6:0]       best_blade,
  output logic             best_flagged,
  input  logic             tbl_req,
  input  logic             tbl_write,
  input  logic [7:0]       tbl_addr,
  input  logic [63:0]      tbl_wdata,
  output logic             tbl_ack,
  output logic [63:0]      tbl_rdata,
  input  logic             bist_hold,
  output logic             mem_idle,
  input  logic             bist_en,
  input  logic             bist_start,
  output logic             bist_done,
  output logic             bist_fail,
  output logic [15:0]      bist_signature
);
endmodule
