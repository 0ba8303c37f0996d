`timescale 1ns/1ps
module xprop_tb;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         hclk = 1'b0;
  logic         hrst_n;
  logic         tck = 1'b0;
  logic         trst_n;
  logic [179:0] adc_data = '0;
  logic         adc_valid = 1'b0;
  logic [63:0]  res_data;
  logic         res_valid;
  logic         res_ready = 1'b0;             // a stalled sink keeps any unknown state visible
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [15:0]  scan_in = '0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_out;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;

  btt_top dut (.*);

  always #3.2258 clk = ~clk;
  always #10 hclk = ~hclk;
  always #20 tck = ~tck;

  // ADC samples every second cycle
  always @(posedge clk) begin
    adc_valid <= ~adc_valid;
  end

  int unknown = 0;
  bit checking = 1'b0;

  // CONTROL OUTPUTS
  always @(posedge clk) begin
    if (checking && $isunknown({res_valid, scan_out})) begin
      unknown++;
      $display("unknown clk-side control output at %0t: res_valid %b scan_out %h", $time, res_valid, scan_out);
    end
  end

  always @(posedge hclk) begin
    if (checking && $isunknown(reg_ack)) begin
      unknown++;
      $display("unknown reg_ack at %0t", $time);
    end
  end

  always @(posedge tck) begin
    if (checking && $isunknown(tdo)) begin
      unknown++;
      $display("unknown tdo at %0t", $time);
    end
  end

  initial begin
    rst_n = 1'bx;
    hrst_n = 1'bx;
    trst_n = 1'bx;
    #5;
    rst_n = 1'b0;
    hrst_n = 1'b0;
    trst_n = 1'b0;
    #100;
    rst_n = 1'b1;
    hrst_n = 1'b1;
    trst_n = 1'b1;
    #200;
    checking = 1'b1;
    #20000;
    if (unknown != 0) begin
      $error("XPROP FAIL: %0d unknown control outputs after reset", unknown);
    end else begin
      $display("XPROP PASS: res_valid, reg_ack, tdo and scan_out known for 20 us after reset");
    end
    $finish;
  end

endmodule
