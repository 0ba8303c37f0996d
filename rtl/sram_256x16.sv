// Single-port 256x16 SRAM with its BIST collar and a read register at its pins.
module sram_256x16 (
  input  logic              clk,
  input  logic              macro_clk,         // opens in the same cycles as clk, from the early branch
  input  logic              bist_clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              men,
  input  logic              wen,
  input  logic              ren,
  input  logic [7:0]        addr,
  input  logic [15:0]       din,
  input  logic [15:0]       bm,
  output logic [15:0]       dout,
  input  logic              bist_en,
  input  logic              bist_start,
  output logic              bist_done,
  output logic              bist_fail,
  output logic [15:0]       bist_signature
);

  logic              bist_men;
  logic              bist_wen;
  logic              bist_ren;
  logic [7:0]        bist_addr;
  logic [15:0]       bist_din;
  logic [15:0]       macro_dout;

  // Scan shift must never reach the array.
  logic              men_pin;
  logic              bist_men_pin;

  assign men_pin = men & ~scan_en;
  assign bist_men_pin = bist_men & ~scan_en;

  RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
    .A_CLK(macro_clk),
    .A_MEN(men_pin),
    .A_WEN(wen),
    .A_REN(ren),
    .A_ADDR(addr),
    .A_DIN(din),
    .A_DLY(1'b1),
    .A_DOUT(macro_dout),
    .A_BM(bm),
    .A_BIST_CLK(macro_clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_men_pin),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(bist_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_din),
    .A_BIST_BM({16{1'b1}})
  );

  // READ REGISTER
  always_ff @(posedge clk) begin
    dout <= macro_dout;
  end

  mbist_collar #(
    .ADDR_W(8),
    .DATA_W(16)
  ) u_collar (
    .clk(bist_clk),
    .rst_n(rst_n),
    .start(bist_start),
    .done(bist_done),
    .fail(bist_fail),
    .signature(bist_signature),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .read_data(dout)
  );

  // BIST ENABLE CHANGE
  // The datasheet allows no access next to a change of A_BIST_EN. A_MEN must
  // be low in the cycle before, of and after the change, and A_BIST_MEN in
  // the cycle of and after it. The macro clock is used because the macro
  // samples its pins on it. The change is tested with != rather than
  // $changed, so the unknown sample that a gated clock keeps from before
  // reset does not count as a change in a four-state simulation.
  property quiet_at_change;
    @(posedge macro_clk) disable iff (!rst_n)
      (bist_en != $past(bist_en)) |-> !($past(men_pin) || men_pin || bist_men_pin);
  endproperty

  property quiet_after_change;
    @(posedge macro_clk) disable iff (!rst_n)
      (bist_en != $past(bist_en)) |=> !(men_pin || bist_men_pin);
  endproperty

  assert property (quiet_at_change)
    else $error("memory enable high in or before an A_BIST_EN change");
  assert property (quiet_after_change)
    else $error("memory enable high in the cycle after an A_BIST_EN change");

endmodule
