// Shifts a random stream through all 16 scan chains of the routed netlist and checks each chain's delay.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int SHIFTS = 4000;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         tck = 1'b0;
  logic         rst_n = 1'b1;
  logic         hrst_n = 1'b1;
  logic         trst_n = 1'b1;
  logic [179:0] adc_data = '0;
  logic         adc_valid = 1'b0;
  logic [63:0]  res_data;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [15:0]  scan_in = '0;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [15:0]  scan_out;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;

  btt_top dut (.*);

  // One scan clock drives all three clock pins in shift.
  always #20 begin
    clk = ~clk;
    hclk = ~hclk;
    tck = ~tck;
  end

  int length [CHAINS];
  logic sent [CHAINS][SHIFTS];
  int errors = 0;
  int checked = 0;
  logic [31:0] state = 32'h1234_5678;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "SCAN FAIL: no length given for chain %0d", chain);
      end
      if (length[chain] >= SHIFTS - 100) begin
        $fatal(1, "SCAN FAIL: chain %0d of %0d flops is longer than the test", chain, length[chain]);
      end
    end
  end

  // Data changes on the falling edge, half a cycle from every capturing edge.
  initial begin
    @(negedge clk);
    for (int shift = 0; shift < SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        scan_in[chain] = state[0];
        sent[chain][shift] = state[0];
      end
      @(posedge clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift >= length[chain]) begin
          checked++;
          if (scan_out[chain] !== sent[chain][shift - length[chain] + 1]) begin
            if (errors < 20) begin
              $display("chain %0d shift %0d: scan_out %b, expected %b", chain, shift, scan_out[chain],
                       sent[chain][shift - length[chain] + 1]);
            end
            errors++;
          end
        end
      end
      @(negedge clk);
    end
    if (errors != 0 || checked == 0) begin
      $error("SCAN FAIL: %0d of %0d shifted bits wrong", errors, checked);
    end else begin
      $display("SCAN PASS: %0d bits shifted through %0d chains", checked, CHAINS);
    end
    $finish;
  end

endmodule
