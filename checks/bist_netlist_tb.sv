`timescale 1ns/1ps
module bist_netlist_tb;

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

  // TAP VECTORS
  // Each line is one TCK cycle. Its tms and tdi are applied at the falling edge, and tdo is compared at the rising edge
  // that follows, where it holds the bit set at that falling edge, the bit that this rising edge shifts out.
  int vectors;
  int compared = 0;
  int errors = 0;
  int line = 0;
  string path;

  // The fault run holds D0's read data at a solid all-ones word.
  initial begin
    if ($test$plusargs("fault")) begin
      force dut.\u_store.g_sram[0].u_sram.u_macro .A_DOUT = '1;
    end
  end

  initial begin
    logic [2:0] pins;
    string expected;
    int svf_line;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "BIST FAIL: no vector file given");
    end
    vectors = $fopen(path, "r");
    if (vectors == 0) begin
      $fatal(1, "BIST FAIL: cannot open %s", path);
    end

    #100;
    rst_n = 1'b1;
    hrst_n = 1'b1;
    repeat (20) @(posedge clk);

    while (!$feof(vectors)) begin
      int fields;
      fields = $fscanf(vectors, "%b %s %d\n", pins, expected, svf_line);
      if (fields <= 0 && $feof(vectors)) begin
        break;
      end
      line++;
      if (fields != 3 || !(expected == "0" || expected == "1" || expected == "x")) begin
        $fatal(1, "BIST FAIL: %s line %0d cannot be read", path, line);
      end
      @(negedge tck);
      {trst_n, tms, tdi} = pins;
      @(posedge tck);
      if (expected != "x") begin
        compared++;
        if (tdo !== (expected == "1")) begin
          if (errors < 40) begin
            $display("SVF line %0d, TCK cycle %0d: tdo %b, expected %s", svf_line, line, tdo, expected);
          end
          errors++;
        end
      end
    end
    @(negedge tck);

    if (line == 0 || compared == 0) begin
      $error("BIST FAIL: %s gave no tdo to compare", path);
    end else if (errors != 0) begin
      $error("BIST FAIL: %0d of %0d tdo bits differ from the SVF%s", errors, compared,
             $test$plusargs("fault") ? " with SRAM 0 forced" : "");
    end else begin
      $display("BIST PASS: %0d TCK cycles, %0d tdo bits as the SVF expects", line, compared);
    end
    $finish;
  end

endmodule
