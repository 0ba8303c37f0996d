// Runs memory BIST through the TAP on the routed netlist and checks every signature; +fault forces one SRAM's read data.
`timescale 1ns/1ps
module bist_netlist_tb;

  localparam int SRAMS = 14;
  localparam int CTRL_LENGTH = SRAMS + 2;
  localparam int SIG_LENGTH = 16 * SRAMS;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hclk = 1'b0;
  logic         hrst_n = 1'b0;
  logic         tck = 1'b0;
  logic         trst_n = 1'b0;
  logic [179:0] adc_data = '0;
  logic         adc_valid = 1'b0;
  logic [63:0]  res_data;
  logic         res_valid;
  logic         res_ready = 1'b1;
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

  logic [63:0] expected [SRAMS];
  int errors = 0;
  bit fault = 1'b0;

  // TAP ACCESS
  // tms and tdi change on the falling edge of tck, where tdo is sampled too.
  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tdo_value = tdo;
    tms = tms_value;
    tdi = tdi_value;
  endtask

  task automatic shift(input bit instruction, input int length, input logic [511:0] data_in,
                       output logic [511:0] data_out);
    logic bit_out;
    step(1'b1, 1'b0, bit_out);
    if (instruction) begin
      step(1'b1, 1'b0, bit_out);
    end
    step(1'b0, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
    data_out = '0;
    for (int index = 0; index < length; index++) begin
      step(index == length - 1, data_in[index], bit_out);
      data_out[index] = bit_out;
    end
    step(1'b1, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
  endtask

  logic [511:0] captured;

  // The fault run holds D0's read data at a solid all-ones word.
  initial begin
    if ($test$plusargs("fault")) begin
      force dut.\u_store.g_sram[0].u_sram.u_macro .A_DOUT = '1;
    end
  end

  initial begin
    $readmemh("tests/cases/mbist_signatures.hex", expected);
    fault = $test$plusargs("fault");
    #100;
    rst_n = 1'b1;
    hrst_n = 1'b1;
    trst_n = 1'b1;
    repeat (20) @(posedge clk);

    // start from Run-Test/Idle
    begin
      logic unused;
      step(1'b0, 1'b0, unused);
    end
    shift(1'b1, 4, 512'h8, captured);
    shift(1'b0, CTRL_LENGTH, 512'h1, captured);

    // done
    for (int poll = 0; poll < 200; poll++) begin
      shift(1'b0, CTRL_LENGTH, 512'h1, captured);
      if (captured[1] === 1'b1) begin
        break;
      end
    end
    if (captured[1] !== 1'b1) begin
      $error("BIST FAIL: done never rose");
      errors++;
    end

    // results
    for (int sram = 0; sram < SRAMS; sram++) begin
      logic failed;
      failed = captured[2 + sram];
      if (!fault || sram != 0) begin
        if (failed !== 1'b0) begin
          $display("SRAM %0d: fail flag %b", sram, failed);
          errors++;
        end
      end else if (failed !== 1'b1) begin
        $display("SRAM 0: forced read data not flagged");
        errors++;
      end
    end
    shift(1'b1, 4, 512'h9, captured);
    shift(1'b0, SIG_LENGTH, '0, captured);
    for (int sram = 0; sram < SRAMS; sram++) begin
      logic [15:0] signature;
      signature = captured[16 * sram +: 16];
      $display("SRAM %0d signature %h expected %h", sram, signature, expected[sram][15:0]);
      if ((fault && sram == 0) ? (signature === expected[sram][15:0]) : (signature !== expected[sram][15:0])) begin
        errors++;
      end
    end
    if (errors != 0) begin
      $error("BIST FAIL: %0d mismatches%s", errors, fault ? " with SRAM 0 forced" : "");
    end else begin
      $display("BIST PASS: %0d signatures%s", SRAMS, fault ? ", forced SRAM 0 caught" : "");
    end
    $finish;
  end

endmodule
