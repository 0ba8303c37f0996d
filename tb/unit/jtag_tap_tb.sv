`timescale 1ns / 1ps

module jtag_tap_tb;

  import btt_pkg::*;

  localparam int SRAMS = 14;
  localparam int CTRL_BITS = SRAMS + 2;
  localparam int SIG_BITS = 16 * SRAMS;

  logic tck = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic mbist_start;

  always #20 tck = !tck;

  jtag_tap #(
    .NUM_SRAMS(SRAMS)
  ) dut (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .mbist_start(mbist_start),
    .mbist_done(1'b0),
    .mbist_fail('0),
    .mbist_signature('0),
    .status(8'hA5)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(string what, logic ok);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // TDO EDGES
  // Every change of tdo while trst_n is high must come at a falling edge of tck.
  realtime last_fall = 0;
  int changes = 0;
  int early_changes = 0;

  always @(negedge tck) begin
    last_fall = $realtime;
  end

  always @(tdo) begin
    if (trst_n === 1'b1 && $realtime > 0) begin
      changes++;
      if (tck !== 1'b0 || $realtime != last_fall) begin
        early_changes++;
        if (early_changes <= 5) begin
          $display("tdo changed to %b at %0t with tck %b, last falling edge at %0t", tdo, $realtime, tck, last_fall);
        end
      end
    end
  end

  // DRIVER
  // tms and tdi change on the falling edge, and tdo is sampled at the rising edge that acts on them.
  bit shifting = 1'b0;
  int low_outside = 0;
  int samples_outside = 0;

  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    if (!shifting) begin
      samples_outside++;
      if (tdo === 1'b0) begin
        low_outside++;
      end
    end
  endtask

  task automatic to_idle();
    logic ignored;
    repeat (5) step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
  endtask

  // From Run-Test/Idle through Capture, Shift and Update back to Run-Test/Idle.
  task automatic scan(input bit instruction_path, input int length, input logic [511:0] data_in,
                      output logic [511:0] data_out);
    logic ignored;
    data_out = '0;
    step(1'b1, 1'b0, ignored);
    if (instruction_path) begin
      step(1'b1, 1'b0, ignored);
    end
    step(1'b0, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      shifting = 1'b1;
      step(bit_index == length - 1, data_in[bit_index], data_out[bit_index]);
    end
    shifting = 1'b0;
    step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
  endtask

  task automatic scan_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic [511:0] data_out;
    scan(1'b1, 4, 512'(instruction), data_out);
    captured = data_out[3:0];
  endtask

  // A register's length shows as the number of bits before the pattern shifted in comes out again.
  task automatic check_length(string name, int length, logic [511:0] expected_capture);
    logic [511:0] pattern;
    logic [511:0] data_out;
    logic [511:0] mask;
    pattern = {16{32'hC3A5_96E1}};
    scan(1'b0, length + 64, pattern, data_out);
    mask = (512'd1 << length) - 1;
    check($sformatf("%s captures %0h", name, data_out & mask), (data_out & mask) == expected_capture);
    check($sformatf("%s is %0d bits long", name, length), data_out[length +: 64] == pattern[63:0]);
  endtask

  initial begin
    logic [511:0] data_out;
    logic [3:0] captured;
    logic ignored;

    #100;
    trst_n = 1'b1;

    // IDCODE AFTER TRST_N
    step(1'b0, 1'b0, ignored);
    scan(1'b0, 32, '0, data_out);
    check($sformatf("IDCODE after trst_n reads %08h", data_out[31:0]), data_out[31:0] == IDCODE);

    // REGISTER LENGTHS
    scan_ir(IR_BYPASS, captured);
    check($sformatf("instruction register captures %04b", captured), captured == 4'b0001);
    check_length("BYPASS", 1, '0);
    scan_ir(IR_IDCODE, captured);
    check_length("IDCODE", 32, 512'(IDCODE));
    scan_ir(IR_STATUS, captured);
    check_length("STATUS", 32, 512'(8'hA5));
    scan_ir(IR_MBIST_CTRL, captured);
    check_length("MBIST_CTRL", CTRL_BITS, '0);
    scan_ir(IR_MBIST_SIG, captured);
    check_length("MBIST_SIG", SIG_BITS, '0);
    scan_ir(4'h3, captured);
    check_length("an unused instruction", 1, '0);

    // PAUSE AND RESUME
    // Shift two bits of IDCODE, pause, then shift the rest.
    scan_ir(IR_IDCODE, captured);
    begin
      step(1'b1, 1'b0, ignored);
      step(1'b0, 1'b0, ignored);
      step(1'b0, 1'b0, ignored);
      shifting = 1'b1;
      step(1'b0, 1'b0, data_out[0]);
      step(1'b1, 1'b0, data_out[1]);
      shifting = 1'b0;
      step(1'b0, 1'b0, ignored);
      step(1'b0, 1'b0, ignored);
      step(1'b1, 1'b0, ignored);
      step(1'b0, 1'b0, ignored);
      shifting = 1'b1;
      for (int bit_index = 2; bit_index < 32; bit_index++) begin
        step(bit_index == 31, 1'b0, data_out[bit_index]);
      end
      shifting = 1'b0;
      step(1'b1, 1'b0, ignored);
      step(1'b0, 1'b0, ignored);
    end
    check($sformatf("IDCODE across Pause-DR reads %08h", data_out[31:0]), data_out[31:0] == IDCODE);

    // TRST_N DURING A SHIFT
    scan_ir(IR_BYPASS, captured);
    begin
      step(1'b1, 1'b0, ignored);
      step(1'b0, 1'b0, ignored);
      step(1'b0, 1'b0, ignored);
      shifting = 1'b1;
      repeat (4) step(1'b0, 1'b1, ignored);
      shifting = 1'b0;
      #5;
      trst_n = 1'b0;
      #1;
      check("tdo is low while trst_n is low", tdo === 1'b0);
      #80;
      @(negedge tck);
      tms = 1'b0;
      #1;
      trst_n = 1'b1;
    end
    scan(1'b0, 32, '0, data_out);
    check($sformatf("IDCODE after trst_n in a shift reads %08h", data_out[31:0]), data_out[31:0] == IDCODE);

    check($sformatf("tdo low at %0d of %0d rising edges outside Shift-xR", low_outside, samples_outside),
          low_outside == samples_outside && samples_outside > 0);
    check($sformatf("%0d of %0d tdo changes away from a falling tck edge", early_changes, changes),
          early_changes == 0 && changes > 0);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #500_000;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
