// Behavioural model of the kit's active-low latch with reset, used as a scan lockup latch.
module sg13g2_dllrq_1 (
  output reg Q,
  input      D,
  input      GATE_N,
  input      RESET_B
);

  always @(D or GATE_N or RESET_B) begin
    if (!RESET_B) begin
      Q = 1'b0;
    end else if (!GATE_N) begin
      Q = D;
    end
  end

endmodule
