// SIZES AND CODES

localparam int ACCESS_SRAMS = SRAMS;
localparam int ACCESS_HOST_TIMEOUT = 20000;     // hclk cycles, longer than one full sweep
localparam int ACCESS_BIST_POLLS = 200;

localparam logic [3:0] ACCESS_IR_IDCODE = 4'h1;
localparam logic [3:0] ACCESS_IR_MBIST_CTRL = 4'h8;
localparam logic [3:0] ACCESS_IR_MBIST_SIG = 4'h9;
localparam logic [3:0] ACCESS_IR_STATUS = 4'hA;
localparam logic [3:0] ACCESS_IR_BYPASS = 4'hF;

int      access_failures;
bit      access_core_reset_seen;
realtime access_reset_time;

task automatic access_fail(input string reason);
  access_failures++;
  $display("[%0t] MISMATCH %s", $time, reason);
endtask

task automatic access_expect(input string what, input logic [31:0] actual, input logic [31:0] expected);
  if (actual !== expected) begin
    access_fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, actual, expected));
  end
endtask

// HOST TRANSFERS
// Inputs change on the falling edge of hclk and outputs are sampled there.
task automatic host_raise(input logic write, input logic [11:0] addr, input logic [31:0] data);
  reg_req = 1'b1;
  reg_write = write;
  reg_addr = addr;
  reg_wdata = data;
endtask

task automatic host_wait_ack(input string what, output bit acknowledged);
  int cycles;
  cycles = 0;
  while (reg_ack !== 1'b1 && cycles < ACCESS_HOST_TIMEOUT) begin
    @(negedge hclk);
    cycles++;
  end
  acknowledged = (reg_ack === 1'b1);
  if (!acknowledged) begin
    access_fail($sformatf("%s: no reg_ack within %0d hclk cycles", what, ACCESS_HOST_TIMEOUT));
  end
endtask

task automatic host_finish();
  int cycles;
  reg_req = 1'b0;
  cycles = 0;
  do begin
    @(negedge hclk);
    cycles++;
  end while (reg_ack !== 1'b0 && cycles < ACCESS_HOST_TIMEOUT);
  if (reg_ack !== 1'b0) begin
    access_fail("reg_ack stays high after reg_req fell");
  end
endtask

// Two processes of a test may share the port, one transfer at a time.
bit host_owned;

task automatic host_transfer(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                             output logic [31:0] rdata);
  bit acknowledged;
  while (host_owned) begin
    @(host_owned);
  end
  host_owned = 1'b1;
  @(negedge hclk);
  host_raise(write, addr, wdata);
  @(negedge hclk);
  host_wait_ack($sformatf("%s 0x%03h", write ? "write" : "read", addr), acknowledged);
  rdata = reg_rdata;
  host_finish();
  host_owned = 1'b0;
endtask

task automatic host_write(input logic [11:0] addr, input logic [31:0] data);
  logic [31:0] ignored;
  host_transfer(1'b1, addr, data, ignored);
endtask

task automatic host_read(input logic [11:0] addr, output logic [31:0] data);
  host_transfer(1'b0, addr, 32'h0, data);
endtask

task automatic host_check(input logic [11:0] addr, input logic [31:0] expected);
  logic [31:0] data;
  host_read(addr, data);
  access_expect($sformatf("register 0x%03h", addr), data, expected);
endtask

task automatic host_check_named(input string what, input logic [11:0] addr, input logic [31:0] expected);
  logic [31:0] data;
  host_read(addr, data);
  access_expect(what, data, expected);
endtask

// TAP
// tms and tdi change on the falling edge of tck, and tdo is taken at the rising edge, as IEEE 1149.1 has it.
// A step returns the bit taken at the rising edge before its falling edge, which is the previous step's.
logic tap_tdo_taken;

always @(posedge tck) begin
  tap_tdo_taken = tdo;
end

task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
  @(negedge tck);
  tdo_value = tap_tdo_taken;
  tms = tms_value;
  tdi = tdi_value;
endtask

// Bits first to last - 1 from Shift-xR, the last with tms high, then one step with next_tms out of Exit1.
task automatic tap_shift_bits(input int first, input int last, input logic next_tms, input logic [511:0] data_in,
                              inout logic [511:0] data_out);
  logic taken;
  for (int bit_index = first; bit_index < last; bit_index++) begin
    tap_step(bit_index == last - 1, data_in[bit_index], taken);
    if (bit_index > first) begin
      data_out[bit_index - 1] = taken;
    end
  end
  tap_step(next_tms, 1'b0, taken);
  data_out[last - 1] = taken;
endtask

task automatic tap_reset();
  logic ignored;
  for (int step = 0; step < 5; step++) begin
    tap_step(1'b1, 1'b0, ignored);
  end
  tap_step(1'b0, 1'b0, ignored);
endtask

// From Run-Test/Idle through Capture, Shift and Update back to Run-Test/Idle.
task automatic tap_shift(input bit instruction_path, input int length, input logic [511:0] data_in,
                         output logic [511:0] data_out);
  logic ignored;
  data_out = '0;
  tap_step(1'b1, 1'b0, ignored);
  if (instruction_path) begin
    tap_step(1'b1, 1'b0, ignored);
  end
  tap_step(1'b0, 1'b0, ignored);
  tap_step(1'b0, 1'b0, ignored);
  tap_shift_bits(0, length, 1'b1, data_in, data_out);
  tap_step(1'b0, 1'b0, ignored);
endtask

task automatic tap_shift_ir(input logic [3:0] ir);
  logic [511:0] ignored;
  tap_shift(1'b1, 4, {508'b0, ir}, ignored);
endtask

task automatic tap_shift_dr(input int length, input logic [511:0] data_in, output logic [511:0] data_out);
  tap_shift(1'b0, length, data_in, data_out);
endtask

// A shift that stops after split bits in Pause for two cycles. With resume it goes on through Exit2 to the
// end, otherwise it updates from Exit2 at once.
task automatic tap_paused_shift(input bit instruction_path, input int length, input int split, input bit resume,
                                input logic [511:0] data_in, output logic [511:0] data_out);
  logic ignored;
  data_out = '0;
  tap_step(1'b1, 1'b0, ignored);
  if (instruction_path) begin
    tap_step(1'b1, 1'b0, ignored);
  end
  tap_step(1'b0, 1'b0, ignored);
  tap_step(1'b0, 1'b0, ignored);
  tap_shift_bits(0, split, 1'b0, data_in, data_out);
  tap_step(1'b0, 1'b0, ignored);
  tap_step(1'b1, 1'b0, ignored);
  if (resume) begin
    tap_step(1'b0, 1'b0, ignored);
    tap_shift_bits(split, length, 1'b1, data_in, data_out);
  end else begin
    tap_step(1'b1, 1'b0, ignored);
  end
  tap_step(1'b0, 1'b0, ignored);
endtask

// Capture straight to Exit1 and Update, with no shift.
task automatic tap_empty_shift(input bit instruction_path);
  logic ignored;
  tap_step(1'b1, 1'b0, ignored);
  if (instruction_path) begin
    tap_step(1'b1, 1'b0, ignored);
  end
  tap_step(1'b0, 1'b0, ignored);
  tap_step(1'b1, 1'b0, ignored);
  tap_step(1'b1, 1'b0, ignored);
  tap_step(1'b0, 1'b0, ignored);
endtask

// A 32-bit marker shifted in behind the captured bits comes out after exactly the register's length.
task automatic tap_measure(input bit instruction_path, input int expected_length, input logic [3:0] next_ir,
                           input string name, output logic [511:0] captured);
  logic [31:0]  marker;
  logic [511:0] data_in;
  int           found;
  marker = 32'hC3A5_96E1;
  data_in = '0;
  data_in[31:0] = marker;
  if (instruction_path) begin
    data_in[expected_length + 32 +: 4] = next_ir;
    tap_shift(1'b1, expected_length + 36, data_in, captured);
  end else begin
    tap_shift(1'b0, expected_length + 32, data_in, captured);
  end
  found = -1;
  for (int position = expected_length + 32; position >= 0; position--) begin
    if (captured[position +: 32] === marker) begin
      found = position;
    end
  end
  if (found != expected_length) begin
    access_fail($sformatf("%s register is %0d bits long, expected %0d", name, found, expected_length));
  end
endtask

// TDO EDGES
// IEEE 1149.1 changes tdo only on the falling edge of tck, so tck must be low at every change.
bit      tdo_watched;
int      tdo_changes;
int      tdo_rising_changes;
realtime tdo_first_rising_change;

always @(tdo) begin
  if (tdo_watched) begin
    tdo_changes++;
    if (tck !== 1'b0) begin
      if (tdo_rising_changes == 0) begin
        tdo_first_rising_change = $realtime;
      end
      tdo_rising_changes++;
    end
  end
end

// An IDCODE scan after trst_n and a BYPASS scan of a 32-bit pattern, which the one-bit register delays by one.
task automatic access_tdo_edges();
  logic [511:0] captured;
  logic [31:0]  pattern;
  trst_n = 1'b0;
  #80ns;
  trst_n = 1'b1;
  tap_reset();
  tdo_changes = 0;
  tdo_rising_changes = 0;
  tdo_watched = 1'b1;
  tap_shift_dr(32, '0, captured);
  access_expect("IDCODE after trst_n", captured[31:0], 32'h1B77_0001);
  tap_shift_ir(ACCESS_IR_BYPASS);
  pattern = 32'hC3A5_96E1;
  tap_shift_dr(33, {480'b0, pattern}, captured);
  access_expect("BYPASS scan", captured[32:1], pattern);
  access_expect("BYPASS capture", {31'h0, captured[0]}, 32'h0);
  tdo_watched = 1'b0;
  if (tdo_changes == 0) begin
    access_fail("tdo never changed in an IDCODE and a BYPASS scan");
  end else if (tdo_rising_changes != 0) begin
    access_fail($sformatf("tdo changed at a rising tck edge %0d times of %0d, first at %0d ns", tdo_rising_changes,
                          tdo_changes, longint'(tdo_first_rising_change / 1ns)));
  end
endtask

// MEMORY BIST
// Expected signatures from the specification: every read word enters S as 16-bit slices, low slice first.
function automatic logic [15:0] access_signature_step(input logic [15:0] signature, input logic [15:0] slice);
  return {signature[14:0], signature[15] ^ signature[11] ^ signature[8] ^ signature[6]} ^ slice;
endfunction

function automatic logic [15:0] access_march_signature(input int words, input int width);
  logic [15:0] signature;
  logic [15:0] slice;
  signature = '0;
  // reads of M1 to M5 are solid 0, 1, 0, 1, 0
  for (int element = 1; element <= 5; element++) begin
    slice = (element % 2 == 0) ? 16'hFFFF : 16'h0000;
    for (int word = 0; word < words; word++) begin
      for (int part = 0; part < width / 16; part++) begin
        signature = access_signature_step(signature, slice);
      end
    end
  end
  return signature;
endfunction

// SRAM 9 holds the blade angles. Coefficient SRAMs have 64 words at 8 lanes and 256 below.
function automatic logic [15:0] access_expected_signature(input int sram);
  if (sram == 9) begin
    return access_march_signature(256, 16);
  end else if (sram >= 10 && LANES == 8) begin
    return access_march_signature(64, 64);
  end
  return access_march_signature(256, 64);
endfunction

task automatic tap_mbist_ctrl(input logic start, output logic [511:0] captured);
  tap_shift_ir(ACCESS_IR_MBIST_CTRL);
  tap_shift_dr(ACCESS_SRAMS + 2, {511'b0, start}, captured);
endtask

// start is held at the level that done is awaited to reach, as the four-phase handshake has it.
task automatic tap_wait_done(input logic level, input string what);
  logic [511:0] captured;
  int           polls;
  polls = 0;
  do begin
    tap_mbist_ctrl(level, captured);
    polls++;
  end while (captured[1] !== level && polls < ACCESS_BIST_POLLS);
  if (captured[1] !== level) begin
    access_fail($sformatf("%s: BIST done never read %0b", what, level));
  end
endtask

task automatic tap_check_signatures(input string what);
  logic [511:0] captured;
  tap_shift_ir(ACCESS_IR_MBIST_SIG);
  tap_shift_dr(16 * ACCESS_SRAMS, '0, captured);
  for (int sram = 0; sram < ACCESS_SRAMS; sram++) begin
    if (captured[16 * sram +: 16] !== access_expected_signature(sram)) begin
      access_fail($sformatf("%s: SRAM %0d signature 0x%04h, expected 0x%04h", what, sram,
                            captured[16 * sram +: 16], access_expected_signature(sram)));
    end
  end
endtask

// TABLES_VALID keeps its value through the run and is cleared only as the hold is released.
task automatic tap_bist_run(input string what);
  logic [511:0] captured;
  logic [31:0]  data;
  logic [31:0]  tables_before;
  host_read(12'h002, tables_before);
  tap_mbist_ctrl(1'b1, captured);
  tap_mbist_ctrl(1'b1, captured);
  if (captured[1] !== 1'b0) begin
    access_fail($sformatf("%s: done read 1 right after start", what));
  end
  host_read(12'h003, data);
  access_expect($sformatf("%s: STATUS while running", what), data & 32'h38, 32'h08 | (tables_before[0] << 5));
  tap_wait_done(1'b1, what);
  tap_mbist_ctrl(1'b1, captured);
  if (captured[ACCESS_SRAMS + 1:2] !== '0) begin
    access_fail($sformatf("%s: BIST fail flags 0x%04h", what, captured[ACCESS_SRAMS + 1:2]));
  end
  if (captured[0] !== 1'b1) begin
    access_fail($sformatf("%s: start did not read back", what));
  end
  tap_check_signatures(what);
endtask

task automatic tap_bist_release(input string what);
  logic [511:0] captured;
  tap_wait_done(1'b0, what);
  tap_shift_ir(ACCESS_IR_MBIST_SIG);
  tap_shift_dr(16 * ACCESS_SRAMS, '0, captured);
  if (captured[16 * ACCESS_SRAMS - 1:0] !== '0) begin
    access_fail($sformatf("%s: signatures readable after done fell", what));
  end
endtask

// MBIST_CTRL shifted with start set and left in Pause-DR, so that a later update lands within a tck period.
task automatic tap_pause_start();
  logic ignored;
  tap_step(1'b1, 1'b0, ignored);
  tap_step(1'b0, 1'b0, ignored);
  tap_step(1'b0, 1'b0, ignored);
  for (int bit_index = 0; bit_index < ACCESS_SRAMS + 2; bit_index++) begin
    tap_step(bit_index == ACCESS_SRAMS + 1, bit_index == 0, ignored);
  end
  tap_step(1'b0, 1'b0, ignored);
endtask

task automatic tap_update_start();
  logic ignored;
  tap_step(1'b1, 1'b0, ignored);
  tap_step(1'b1, 1'b0, ignored);
  tap_step(1'b0, 1'b0, ignored);
endtask

// A data-register scan whose capture edge comes half a tck period after rst_n falls. The TAP's copy of
// done is still high at that edge, but the reset has already cleared done and the results behind it.
task automatic tap_shift_dr_in_core_reset(input int length, output logic [511:0] data_out);
  logic ignored;
  data_out = '0;
  tap_step(1'b1, 1'b0, ignored);
  tap_step(1'b0, 1'b0, ignored);
  tap_step(1'b0, 1'b0, ignored);
  fork
    access_pulse_core_reset(40ns);
  join_none
  tap_shift_bits(0, length, 1'b1, '0, data_out);
  tap_step(1'b0, 1'b0, ignored);
endtask

// RESETS
task automatic access_reset_all();
  @(negedge clk);
  rst_n = 1'b0;
  hrst_n = 1'b0;
  trst_n = 1'b0;
  reg_req = 1'b0;
  reg_write = 1'b0;
  reg_addr = '0;
  reg_wdata = '0;
  tms = 1'b1;
  tdi = 1'b0;
  #100ns;
  rst_n = 1'b1;
  hrst_n = 1'b1;
  trst_n = 1'b1;
  repeat (4) @(negedge hclk);
  tap_reset();
endtask

task automatic access_pulse_core_reset(input time length);
  access_reset_time = $realtime;
  rst_n = 1'b0;
  #(length);
  rst_n = 1'b1;
endtask

task automatic access_pulse_host_reset(input time length);
  access_reset_time = $realtime;
  hrst_n = 1'b0;
  #(length);
  hrst_n = 1'b1;
endtask

// reg_ack must stay low while either reset is low. A reset that falls on an hclk edge is judged from the
// next edge on, because the simulator may sample before the reset has reached the port.
task automatic access_watch_ack(ref bit stop);
  while (!stop) begin
    @(posedge hclk or negedge hclk);
    if ((rst_n === 1'b0 || hrst_n === 1'b0) && reg_ack !== 1'b0 && $realtime > access_reset_time) begin
      access_fail("reg_ack high while a reset is low");
    end
    if (rst_n === 1'b0) begin
      access_core_reset_seen = 1'b1;
    end
  end
endtask

// REGISTER MAP
typedef struct {
  logic [11:0] addr;
  logic [31:0] reset_value;
  logic [31:0] mask;
} access_register_t;

function automatic int access_rw_count();
  return 12 + 16 + 18;
endfunction

function automatic access_register_t access_rw_register(input int index);
  access_register_t register;
  if (index < 12) begin
    case (index)
      0: register = '{12'h001, 32'h0000_0000, 32'h0000_0003};
      1: register = '{12'h002, 32'h0000_0000, 32'h0000_0001};
      2: register = '{12'h004, 32'h0000_2042, 32'h0000_FF77};
      3: register = '{12'h005, 32'd64_000, 32'h00FF_FFFF};
      4: register = '{12'h006, 32'd8_200_000, 32'h00FF_FFFF};
      5: register = '{12'h007, 32'h0003_0000, 32'h00FF_FFFF};
      6: register = '{12'h008, 32'd8, 32'h0000_000F};
      7: register = '{12'h009, 32'h0000_8080, 32'h0000_FFFF};
      8: register = '{12'h00A, 32'd256, 32'h0000_FFFF};
      9: register = '{12'h00B, 32'd256, 32'h0000_FFFF};
      // ID and STATUS are read-only with known values after reset
      10: register = '{12'h000, 32'h4254_5401, 32'h0000_0000};
      default: register = '{12'h003, 32'h0000_0000, 32'h0000_0000};
    endcase
  end else if (index < 28) begin
    register = '{12'h010 + 12'(index - 12), 32'h0000_0000, 32'h00FF_FFFF};
  end else begin
    register = '{12'h020 + 12'(index - 28), 32'h0000_03FF, 32'h0000_03FF};
  end
  return register;
endfunction

task automatic access_check_all(input string what, input bit written, input logic [31:0] seed);
  access_register_t register;
  logic [31:0]      expected;
  logic [31:0]      data;
  for (int index = 0; index < access_rw_count(); index++) begin
    register = access_rw_register(index);
    expected = register.reset_value;
    if (written && register.mask != 0) begin
      expected = (seed ^ (32'h0101_0101 * index)) & register.mask;
    end
    // STATUS bit 5 follows TABLES_VALID, which is entry 1
    if (written && register.addr == 12'h003) begin
      expected[5] = seed[0] ^ 1'b1;
    end
    host_read(register.addr, data);
    access_expect($sformatf("%s 0x%03h", what, register.addr), data, expected);
  end
  for (int counter = 0; counter < 10; counter++) begin
    host_read(12'h040 + 12'(counter), data);
    access_expect($sformatf("%s counter %0d", what, counter), data, 32'h0);
  end
endtask

task automatic access_write_all(input logic [31:0] seed);
  access_register_t register;
  for (int index = 0; index < access_rw_count(); index++) begin
    register = access_rw_register(index);
    if (register.mask != 0) begin
      host_write(register.addr, seed ^ (32'h0101_0101 * index));
    end
  end
endtask

// One OPR-like pulse on channel 8. The three pulses used below are far closer than PERIOD_MIN, so the
// first seeds spool 0 and the other two are rejected.
task automatic access_opr_pulse();
  int shape [7] = '{0, 200, 400, 600, 400, 200, 0};
  for (int sample = 0; sample < 7; sample++) begin
    @(negedge clk);
    adc_valid = 1'b1;
    adc_data = '0;
    adc_data[80 +: 10] = 10'(shape[sample]);
    @(negedge clk);
    adc_valid = 1'b0;
  end
  repeat (200) begin
    @(negedge clk);
    adc_valid = ~adc_valid;
    adc_data = '0;
  end
  adc_valid = 1'b0;
endtask

// Eight samples of 512 on channel 8 and then zeros. With D = 7 and k = 4 and no earlier sample the crossing
// is the eighth sample with a fraction of 128.
task automatic access_opr_plateau(input int zeros);
  for (int sample = 0; sample < 8 + zeros; sample++) begin
    @(negedge clk);
    adc_valid = 1'b1;
    adc_data = '0;
    adc_data[80 +: 10] = (sample < 8) ? 10'd512 : 10'd0;
    @(negedge clk);
    adc_valid = 1'b0;
  end
endtask

// OPR pulses on channel 8 every spacing samples, zero samples between them and after the last one.
longint access_samples_sent;

task automatic access_opr_train(input int pulses, input int spacing, input int tail);
  int shape [7] = '{0, 200, 400, 600, 400, 200, 0};
  access_samples_sent = 0;
  for (int sample = 0; sample < pulses * spacing + tail; sample++) begin
    @(negedge clk);
    adc_valid = 1'b1;
    adc_data = '0;
    if (sample < pulses * spacing && sample % spacing < 7) begin
      adc_data[80 +: 10] = 10'(shape[sample % spacing]);
    end
    @(negedge clk);
    adc_valid = 1'b0;
    access_samples_sent++;
  end
endtask

// A core reset that ends on a falling clk edge, with one full-scale sample on channel 8 in the second
// cycle after it. The two-flop release still holds the core then, so that sample must count as 0.
// A history that kept it would move the first crossing of a plateau a sample and a quarter earlier.
task automatic access_early_sample();
  @(negedge clk);
  access_reset_time = $realtime;
  rst_n = 1'b0;
  adc_valid = 1'b0;
  adc_data = '0;
  repeat (7) @(negedge clk);
  rst_n = 1'b1;
  @(negedge clk);
  adc_valid = 1'b1;
  adc_data[80 +: 10] = 10'd1023;
  @(negedge clk);
  adc_valid = 1'b0;
  adc_data = '0;

  // plateaus 100 samples apart measure exactly 100 samples against a PERIOD_MIN of 101
  host_write(12'h028, 32'd100);
  host_write(12'h004, 32'h0000_2047);
  host_write(12'h005, 32'd101);
  host_write(12'h001, 32'h2);
  access_opr_plateau(92);
  access_opr_plateau(40);
  repeat (200) @(negedge clk);
  host_check(12'h040, 32'd1);
  host_check(12'h048, 32'd0);
endtask

// BLADE ANGLE ACCESS AT A BIST START
// The TAP waits in Pause-DR with start shifted in, and the host raises a blade-angle access so that the hclk
// edge that takes reg_req comes lead ns before the tck edge that leaves Update-DR, 100 ns after the falling
// edge that begins the update. That falling edge is chosen to lie in the given fifth of a clk period after
// a rising clk edge. The access must be answered and the run must end with its signatures. An access
// answered before the run reads the table's word and one answered after it reads the cleared table, and the
// same holds for reading back a write.
localparam int ACCESS_ANGLE_TIMEOUT = 2000;      // hclk cycles, over twice a BIST run
localparam int ACCESS_ANGLE_RUN = 400;           // hclk cycles, half a BIST run

realtime access_clk_rise;
realtime access_clk_period;

always @(posedge clk) begin
  access_clk_period = $realtime - access_clk_rise;
  access_clk_rise = $realtime;
end

// A falling tck edge moves by a fifth of a clk period from one to the next, so no fifth is passed over.
function automatic int access_clk_fifth(input realtime at);
  real fraction;
  fraction = (at - access_clk_rise) / access_clk_period;
  return int'($floor(5.0 * (fraction - $floor(fraction))));
endfunction

task automatic access_angle_at_bist_start(input int lead, input int phase, input bit write, input logic [7:0] slot,
                                          output bit hung);
  string        kind;
  string        what;
  logic [15:0]  word;
  logic [31:0]  data;
  logic         ignored;
  int           cycles;
  bit           after_run;
  kind = write ? "write" : "read";
  what = $sformatf("blade-angle %s taken %0d ns before the start update, phase %0d", kind, lead, phase);
  word = 16'h4000 + 16'(slot) * 16'h0123;
  host_write(12'h800 + 12'(slot), {16'h0, write ? ~word : word});
  tap_shift_ir(ACCESS_IR_MBIST_CTRL);
  tap_pause_start();
  do begin
    tap_step(1'b0, 1'b0, ignored);
  end while (access_clk_fifth($realtime + 40ns) != phase);
  hung = 1'b0;
  fork
    tap_update_start();
    begin
      @(negedge tck);
      #((90 - lead) * 1ns);
      host_raise(write, 12'h800 + 12'(slot), {16'h0, word});
      cycles = 0;
      while (reg_ack !== 1'b1 && cycles < ACCESS_ANGLE_TIMEOUT) begin
        @(negedge hclk);
        cycles++;
      end
      hung = (reg_ack !== 1'b1);
      data = reg_rdata;
    end
  join
  if (hung) begin
    access_fail($sformatf("%s: no reg_ack within %0d hclk cycles", what, ACCESS_ANGLE_TIMEOUT));
    reg_req = 1'b0;
    access_reset_all();
    return;
  end
  host_finish();

  // An access answered after the run found the table that March C- cleared.
  after_run = cycles > ACCESS_ANGLE_RUN;
  if (!write) begin
    access_expect($sformatf("%s, answered after %0d hclk cycles", what, cycles), data,
                  after_run ? 32'h0 : {16'h0, word});
  end
  tap_wait_done(1'b1, what);
  tap_check_signatures(what);
  tap_bist_release(what);
  if (write) begin
    host_read(12'h800 + 12'(slot), data);
    access_expect($sformatf("%s, answered after %0d hclk cycles, then read", what, cycles), data,
                  after_run ? {16'h0, word} : 32'h0);
  end
endtask

// TEST: REGISTERS
logic [11:0] access_unmapped [12] = '{12'h00C, 12'h00F, 12'h032, 12'h03F, 12'h04A, 12'h3FF,
                                       12'h900, 12'hA00, 12'hBFF, 12'hE00, 12'hF00, 12'hFFF};

task automatic access_test_registers();
  logic [31:0] data;
  logic [31:0] first;
  bit          acknowledged;
  bit          hung;
  access_reset_all();

  // reset values
  access_check_all("reset value", 1'b0, 32'h0);

  // write and read back, twice with different data
  access_write_all(32'hFFFF_FFFF);
  access_check_all("all ones", 1'b1, 32'hFFFF_FFFF);
  access_write_all(32'h5AC3_3CA5);
  access_check_all("pattern", 1'b1, 32'h5AC3_3CA5);

  // a host that keeps reg_req up for three cycles after reg_ack
  @(negedge hclk);
  host_raise(1'b0, 12'h004, 32'h0);
  @(negedge hclk);
  host_wait_ack("read held after reg_ack", acknowledged);
  repeat (3) begin
    access_expect("CFD read while reg_req is held", reg_rdata, (32'h5AC3_3CA5 ^ (32'h0101_0101 * 2)) & 32'h0000_FF77);
    @(negedge hclk);
    access_expect("reg_ack while reg_req is held", {31'h0, reg_ack}, 32'h1);
  end
  host_finish();

  // read-only and unmapped addresses
  host_write(12'h000, 32'hFFFF_FFFF);
  host_write(12'h003, 32'hFFFF_FFFF);
  foreach (access_unmapped[index]) begin
    host_write(access_unmapped[index], 32'hFFFF_FFFF);
    host_check(access_unmapped[index], 32'h0);
  end
  access_check_all("after read-only writes", 1'b1, 32'h5AC3_3CA5);

  // counters: two rejected OPRs on spool 0, then a clearing write
  access_reset_all();
  host_write(12'h020 + 12'd8, 32'd100);
  host_write(12'h001, 32'h2);
  repeat (3) begin
    access_opr_pulse();
  end
  host_check(12'h040, 32'd2);
  host_write(12'h040, 32'hFFFF_FFFF);
  host_check(12'h040, 32'd0);
  for (int counter = 1; counter < 10; counter++) begin
    host_check(12'h040 + 12'(counter), 32'd0);
  end

  // coefficient staging, first and last lane and both stages
  host_write(12'h400 + 12'h000, 32'h1111_0001);
  host_write(12'h400 + 12'h001, 32'h2222_0002);
  host_write(12'h400 + 12'h3FE, 32'h3333_0003);
  host_write(12'h400 + 12'h3FF, 32'h4444_0004);
  host_write(12'h400 + 12'h21C, 32'h5555_0005);
  host_write(12'h400 + 12'h0F3, 32'h6666_0006);
  host_check(12'h400 + 12'h000, 32'h1111_0001);
  host_check(12'h400 + 12'h001, 32'h2222_0002);
  host_check(12'h400 + 12'h3FE, 32'h3333_0003);
  host_check(12'h400 + 12'h3FF, 32'h4444_0004);
  // a half-1 write takes whatever half 0 was staged last
  host_check(12'h400 + 12'h0F2, 32'h5555_0005);
  host_check(12'h400 + 12'h0F3, 32'h6666_0006);
  // half 0 alone changes nothing in the table
  host_write(12'h400 + 12'h000, 32'h7777_0007);
  host_check(12'h400 + 12'h000, 32'h1111_0001);

  // blade angles
  host_write(12'h800, 32'hFFFF_1234);
  host_write(12'h8FF, 32'h0000_FEDC);
  host_check(12'h800, 32'h0000_1234);
  host_check(12'h8FF, 32'h0000_FEDC);

  // a result read returns the same word twice, and a write has no effect
  host_read(12'hC01, first);
  host_write(12'hC01, ~first);
  host_read(12'hC01, data);
  access_expect("result read", data, first);
  host_read(12'hDFE, data);

  // blade-angle accesses at a BIST start, reads and writes in turn; a hang ends the sweep
  hung = 1'b0;
  for (int phase = 0; phase < 5 && !hung; phase++) begin
    access_angle_at_bist_start(30, phase, phase[0], 8'(8'h5A + phase), hung);
  end
endtask


// TEST: RESETS
// Host traffic on two registers, each checked exactly unless a core reset fell inside the transfer.
task automatic access_traffic(input int transfers, input logic [11:0] addr, ref bit stop);
  logic [31:0] data;
  logic [31:0] value;
  bit          reset_inside;
  for (int transfer = 0; transfer < transfers && !stop; transfer++) begin
    value = 32'h0000_1000 + 32'(transfer);
    access_core_reset_seen = 1'b0;
    host_write(addr, value);
    host_read(addr, data);
    reset_inside = access_core_reset_seen;
    if (!(data === value || (reset_inside && data === 32'd256))) begin
      access_fail($sformatf("traffic: 0x%03h read 0x%08h after writing 0x%08h", addr, data, value));
    end
  end
endtask

task automatic access_tap_idcode(input string what);
  logic [511:0] captured;
  tap_shift_dr(32, '0, captured);
  access_expect(what, captured[31:0], 32'h1B77_0001);
endtask

// One transfer with a reset starting a given number of clk cycles after reg_req rises, HALF_PITCH_1 holding
// 0x1234 before it. A host that sees reg_ack takes the data and lowers reg_req at once. After a core reset
// the acknowledged value must come from the reset core; a host that is reset itself either keeps its
// request up, which is then taken anew, or drops it and reads HALF_PITCH_0 next.
task automatic access_reset_in_transfer(input bit core, input bit write, input int delay, input bit drop);
  logic [31:0] data;
  bit          ack_seen;
  bit          ack_before_reset;
  bit          reset_started;
  bit          dropped;
  int          cycles;
  host_write(12'h00B, 32'h1234);
  @(negedge hclk);
  host_raise(write, 12'h00B, 32'h0000_ABCD);
  ack_seen = 1'b0;
  ack_before_reset = 1'b0;
  reset_started = 1'b0;
  dropped = 1'b0;
  fork
    begin
      repeat (delay) @(posedge clk);
      #1ns;
      reset_started = 1'b1;
      if (core) begin
        access_pulse_core_reset(40ns);
      end else begin
        access_pulse_host_reset(40ns);
      end
    end
    begin
      cycles = 0;
      while (!ack_seen && !dropped && cycles < ACCESS_HOST_TIMEOUT) begin
        @(negedge hclk);
        cycles++;
        if (reg_ack === 1'b1) begin
          ack_seen = 1'b1;
          ack_before_reset = !reset_started || $realtime == access_reset_time;
          data = reg_rdata;
        end else if (!core && drop && reset_started) begin
          dropped = 1'b1;
        end
      end
      reg_req = 1'b0;
    end
  join
  if (!ack_seen && !dropped) begin
    access_fail($sformatf("reset in transfer, delay %0d: no reg_ack", delay));
  end
  cycles = 0;
  while (reg_ack !== 1'b0 && cycles < ACCESS_HOST_TIMEOUT) begin
    @(negedge hclk);
    cycles++;
  end

  if (dropped) begin
    host_check(12'h00A, 32'h0000_0555);
    host_read(12'h00B, data);
    if (!(data === 32'h1234 || (write && data === 32'hABCD))) begin
      access_fail($sformatf("host reset, delay %0d: HALF_PITCH_1 0x%08h", delay, data));
    end
  end else if (!write) begin
    access_expect($sformatf("%s reset, read, delay %0d", core ? "core" : "host", delay), data,
                  (core && !ack_before_reset) ? 32'd256 : 32'h1234);
  end else begin
    host_read(12'h00B, data);
    access_expect($sformatf("%s reset, write, delay %0d", core ? "core" : "host", delay), data,
                  (core && ack_before_reset) ? 32'd256 : 32'hABCD);
  end
endtask

// A GUARD_SHIFT write with hrst_n falling a given time after the hclk edge that takes reg_req. By then the
// request has crossed, so the core completes the write, and the host, reset too, drops its request.
task automatic access_host_reset_write(input time delay, input time length, input logic [3:0] value);
  logic [31:0] data;
  host_write(12'h008, {28'h0, ~value});
  @(negedge hclk);
  host_raise(1'b1, 12'h008, {28'h0, value});
  @(posedge hclk);
  #(delay);
  access_reset_time = $realtime;
  hrst_n = 1'b0;
  reg_req = 1'b0;
  #(length);
  hrst_n = 1'b1;
  repeat (4) begin
    @(negedge hclk);
    if (reg_ack !== 1'b0) begin
      access_fail("reg_ack of a request dropped by hrst_n delivered after the reset");
    end
  end
  host_read(12'h008, data);
  access_expect($sformatf("GUARD_SHIFT written with hrst_n %0d ns after the request edge for %0d ns", delay / 1ns,
                          length / 1ns), data, {28'h0, value});
endtask

// A core reset some cycles into a BIST run, then the first coefficient write and result read after it. The
// SRAM datasheet allows no access next to an A_BIST_EN change, which the wrappers' assertions check. The
// result word is whatever the cut run left, so only the coefficient word is compared.
task automatic access_reset_in_bist(input int cycles, input time length, input logic [63:0] word);
  logic [511:0] captured;
  logic [31:0]  data;
  tap_mbist_ctrl(1'b1, captured);
  repeat (cycles) @(posedge clk);
  #1ns;
  access_pulse_core_reset(length);
  repeat (300) @(posedge clk);
  tap_mbist_ctrl(1'b0, captured);
  host_write(12'h400 + 12'h1A6, word[31:0]);
  host_write(12'h400 + 12'h1A7, word[63:32]);
  host_check(12'h400 + 12'h1A6, word[31:0]);
  host_check(12'h400 + 12'h1A7, word[63:32]);
  host_read(12'hC00 + 12'h05A, data);
endtask

task automatic access_test_resets();
  bit           stop;
  bit           acknowledged;
  logic         ignored;
  logic [511:0] captured;
  access_reset_all();
  stop = 1'b0;
  fork
    access_watch_ack(stop);
    begin

      // core reset alone in mid-traffic, then an access in the first hclk cycle after it
      fork
        access_traffic(12, 12'h00A, stop);
        begin
          repeat (150) @(posedge clk);
          #1ns;
          access_pulse_core_reset(40ns);
        end
      join
      @(posedge hclk);
      #1ns;
      access_pulse_core_reset(40ns);
      host_check(12'h001, 32'h0);
      host_check(12'h00A, 32'd256);
      host_check(12'h007, 32'h0003_0000);

      // host reset alone in mid-traffic, which keeps the core's registers
      host_write(12'h007, 32'h0001_0203);
      fork
        access_traffic(12, 12'h00A, stop);
        begin
          repeat (37) @(posedge hclk);
          #3ns;
          access_pulse_host_reset(40ns);
        end
      join
      access_pulse_host_reset(40ns);
      host_check(12'h000, 32'h4254_5401);
      host_check(12'h007, 32'h0001_0203);

      // TAP reset alone during a shift, with host traffic running; the TAP must move on the first tck edge
      host_write(12'h001, 32'h3);
      fork
        access_traffic(6, 12'h00B, stop);
        begin
          tap_shift_ir(ACCESS_IR_BYPASS);
          tap_step(1'b1, 1'b0, ignored);
          tap_step(1'b0, 1'b0, ignored);
          tap_step(1'b0, 1'b0, ignored);
          repeat (5) tap_step(1'b0, 1'b1, ignored);
          trst_n = 1'b0;
          #80ns;
          @(negedge tck);
          tms = 1'b0;
          #1ns;
          trst_n = 1'b1;
          access_tap_idcode("IDCODE after trst_n");
        end
      join
      host_check(12'h001, 32'h3);

      // test_mode takes the core reset straight from its pin
      test_mode = 1'b1;
      host_write(12'h00A, 32'h0000_0321);
      @(negedge hclk);
      access_pulse_core_reset(40ns);
      host_check(12'h00A, 32'd256);
      test_mode = 1'b0;

      // all three together, then an access on the first cycle after release
      @(negedge hclk);
      access_reset_time = $realtime;
      rst_n = 1'b0;
      hrst_n = 1'b0;
      trst_n = 1'b0;
      #80ns;
      rst_n = 1'b1;
      hrst_n = 1'b1;
      trst_n = 1'b1;
      host_check(12'h001, 32'h0);
      tap_step(1'b0, 1'b0, ignored);
      access_tap_idcode("IDCODE after all resets");

      // a request raised during a core reset waits for the core
      @(negedge hclk);
      access_reset_time = $realtime;
      rst_n = 1'b0;
      host_raise(1'b1, 12'h00A, 32'h0000_0777);
      #40ns;
      rst_n = 1'b1;
      host_wait_ack("request raised in reset", acknowledged);
      host_finish();
      host_check(12'h00A, 32'h0000_0777);

      // a sample in the second cycle after a core reset, then a period measured from an empty history
      access_early_sample();

      // a reset in every cycle of a transfer between clocks
      for (int delay = 0; delay < 32; delay++) begin
        access_reset_in_transfer(1'b1, 1'b0, delay, 1'b0);
        access_reset_in_transfer(1'b1, 1'b1, delay, 1'b0);
      end
      host_write(12'h00A, 32'h0000_0555);
      for (int delay = 0; delay < 40; delay++) begin
        access_reset_in_transfer(1'b0, delay[0], delay, delay[1]);
      end

      // host reset after the core has taken a write
      access_host_reset_write(20ns, 40ns, 4'hB);
      access_host_reset_write(22ns, 45ns, 4'h3);
      access_host_reset_write(25ns, 50ns, 4'hD);

      // A coefficient read raised during the BIST hold, then dropped by a host reset. Its completion in the
      // core must not acknowledge the next request.
      tap_mbist_ctrl(1'b1, captured);
      repeat (20) @(negedge clk);
      @(negedge hclk);
      host_raise(1'b0, 12'h400, 32'h0);
      repeat (10) @(negedge hclk);
      reg_req = 1'b0;
      access_pulse_host_reset(40ns);
      @(negedge hclk);
      host_check(12'h00A, 32'h0000_0555);
      tap_wait_done(1'b1, "BIST under host reset");
      tap_bist_release("BIST under host reset");

      // core reset in a BIST run, then table accesses
      access_reset_in_bist(150, 40ns, 64'h1357_9BDF_2468_ACE0);
      access_reset_in_bist(2000, 80ns, 64'h0F1E_2D3C_4B5A_6978);
      stop = 1'b1;
    end
  join
endtask

// TEST: TAP AND MEMORY BIST
task automatic access_test_tap_mbist();
  logic [511:0] captured;
  logic [31:0]  data;
  access_reset_all();

  // tdo timing
  access_tdo_edges();

  // register lengths and capture values
  tap_measure(1'b1, 4, ACCESS_IR_IDCODE, "instruction", captured);
  access_expect("instruction capture", {28'h0, captured[3:0]}, 32'h1);
  tap_measure(1'b0, 32, 4'h0, "IDCODE", captured);
  access_expect("IDCODE", captured[31:0], 32'h1B77_0001);
  tap_shift_ir(ACCESS_IR_BYPASS);
  tap_measure(1'b0, 1, 4'h0, "BYPASS", captured);
  access_expect("BYPASS capture", {31'h0, captured[0]}, 32'h0);
  tap_shift_ir(4'h3);
  tap_measure(1'b0, 1, 4'h0, "undefined instruction", captured);
  tap_shift_ir(ACCESS_IR_MBIST_CTRL);
  tap_measure(1'b0, ACCESS_SRAMS + 2, 4'h0, "MBIST_CTRL", captured);
  access_expect("MBIST_CTRL capture", captured[31:0] & ((32'h1 << (ACCESS_SRAMS + 2)) - 1), 32'h0);
  tap_shift_ir(ACCESS_IR_MBIST_SIG);
  tap_measure(1'b0, 16 * ACCESS_SRAMS, 4'h0, "MBIST_SIG", captured);
  if (captured[16 * ACCESS_SRAMS - 1:0] !== '0) begin
    access_fail("MBIST_SIG captures signatures before any run");
  end
  tap_shift_ir(ACCESS_IR_STATUS);
  tap_measure(1'b0, 32, 4'h0, "STATUS", captured);
  access_expect("STATUS capture", captured[31:0], 32'h0);

  // shifts through Pause, and captures with no shift
  tap_paused_shift(1'b1, 4, 2, 1'b1, {508'b0, ACCESS_IR_BYPASS}, captured);
  access_expect("instruction capture across Pause", {28'h0, captured[3:0]}, 32'h1);
  tap_measure(1'b0, 1, 4'h0, "BYPASS after a paused instruction shift", captured);
  tap_paused_shift(1'b1, 4, 1, 1'b0, {508'b0, ACCESS_IR_STATUS}, captured);
  tap_empty_shift(1'b1);
  tap_paused_shift(1'b0, 32, 13, 1'b1, '0, captured);
  access_expect("IDCODE across Pause", captured[31:0], 32'h1B77_0001);
  tap_paused_shift(1'b0, 32, 7, 1'b0, '0, captured);
  tap_empty_shift(1'b0);
  tap_measure(1'b0, 32, 4'h0, "IDCODE after an empty shift", captured);
  access_expect("IDCODE after an empty shift", captured[31:0], 32'h1B77_0001);

  // first run, from valid tables
  host_write(12'h002, 32'h1);
  host_write(12'h400, 32'hDEAD_BEEF);
  host_write(12'h401, 32'h0123_4567);
  tap_bist_run("first run");
  host_check(12'h002, 32'h0);
  host_read(12'h003, data);
  access_expect("STATUS after run", data & 32'h38, 32'h10);
  host_check(12'h400, 32'h0);
  tap_shift_ir(ACCESS_IR_STATUS);
  tap_shift_dr(32, '0, captured);
  access_expect("TAP STATUS after run", captured[31:0] & 32'h38, 32'h10);
  tap_bist_release("first run");

  // second run straight after the first handshake closed
  tap_bist_run("second run");
  tap_bist_release("second run");

  // a TAP reset after a finished run ends its handshake and starts nothing
  tap_bist_run("third run");
  host_write(12'h805, 32'h1357);
  host_write(12'h002, 32'h1);
  trst_n = 1'b0;
  #80ns;
  trst_n = 1'b1;
  tap_reset();
  repeat (200) @(negedge hclk);
  host_read(12'h003, data);
  access_expect("STATUS after trst_n", data & 32'h18, 32'h0);
  tap_mbist_ctrl(1'b0, captured);
  access_expect("MBIST_CTRL after trst_n", captured[31:0] & 32'h3, 32'h0);

  // A run started by the reset would have cleared TABLES_VALID and the blade angles by now.
  repeat (1000) @(negedge hclk);
  host_check(12'h002, 32'h1);
  host_check(12'h805, 32'h1357);

  // a core reset after a finished run, with start still high, starts nothing
  tap_bist_run("fourth run");
  host_write(12'h806, 32'h2468);
  tap_shift_dr_in_core_reset(16 * ACCESS_SRAMS, captured);
  if (captured[16 * ACCESS_SRAMS - 1:0] !== '0) begin
    access_fail("MBIST_SIG captured during a core reset holds the last run's signatures");
  end
  repeat (200) @(negedge hclk);
  host_read(12'h003, data);
  access_expect("STATUS after rst_n", data & 32'h18, 32'h0);
  tap_mbist_ctrl(1'b1, captured);
  access_expect("MBIST_CTRL after rst_n", captured[31:0] & 32'h3, 32'h1);

  // The core reset clears TABLES_VALID itself, but the blade angles must survive.
  repeat (1000) @(negedge hclk);
  host_check(12'h002, 32'h0);
  host_check(12'h806, 32'h2468);

  // once start has been seen low the next rising edge runs again
  tap_mbist_ctrl(1'b0, captured);
  repeat (4) @(negedge tck);
  tap_bist_run("run after core reset");
  tap_bist_release("run after core reset");

  // BIST started just after a sweep that overruns
  // Stage 0 has two blades and a revolution of 1,000 samples, and each sweep starts 62 samples after its
  // OPR (the crossing of the pulse at sample 1,000 r is at 1,000 r + 3.3). With the stream stalled, the
  // fourth OPR's sweep finds blade 1 of the third's unsent. Start is updated about ten samples after that
  // sweep begins, so the hold comes after the sweep's start and its overrun must be counted.
  res_ready = 1'b0;
  host_write(12'h028, 32'd100);
  host_write(12'h005, 32'd500);
  host_write(12'h008, 32'd4);
  host_write(12'h009, 32'h0000_8002);
  host_write(12'h002, 32'h1);
  host_write(12'h001, 32'h3);
  tap_shift_ir(ACCESS_IR_MBIST_CTRL);
  tap_pause_start();
  fork
    access_opr_train(4, 1000, 400);
  join_none
  wait (access_samples_sent >= 3068);
  tap_update_start();
  tap_wait_done(1'b1, "run during a sweep");
  host_check(12'h047, 32'd1);
  tap_bist_release("run during a sweep");

  // probe arrivals across the end of a run
  access_test_bist_end();
endtask

// ARRIVALS AT THE END OF A BIST RUN
// Both spools turn once every ACCESS_TURN samples, with one blade a stage at half a turn, and all 16 probe
// channels fire a burst together. Under the hold the indexer drops an arrival every second cycle, so a burst
// lasts 32 cycles there. The hold is released about 2,577 cycles after the start update, and the burst's
// first arrival reaches the indexer 26 cycles after its first sample, so ACCESS_RUN_LEAD puts the release in
// the middle of the burst. Of two runs whose bursts differ by a cycle, one then has an arrival in the cycle
// after the release. The tables are invalid from the release on, so no arrival may count as UNMATCHED.
localparam int ACCESS_TURN = 3000;                // samples
localparam int ACCESS_RUN_LEAD = 2536;            // clk cycles

longint access_adc_edges;                         // falling clk edges since the drive began
longint access_burst_edge;                        // edge of the burst's first sample, or -1
bit     access_adc_parity;                        // samples go on edges of this parity
bit     access_adc_stop;
longint access_turn_samples;

task automatic access_adc_drive();
  int     shape [7] = '{0, 200, 400, 600, 400, 200, 0};
  longint last_valid;
  longint offset;
  int     opr_level;
  int     probe_level;
  access_adc_edges = 0;
  access_turn_samples = 0;
  last_valid = -2;
  while (!access_adc_stop) begin
    @(negedge clk);
    access_adc_edges++;
    adc_valid = 1'b0;
    adc_data = '0;
    if (access_adc_edges % 2 == access_adc_parity && access_adc_edges >= last_valid + 2) begin
      offset = access_turn_samples % ACCESS_TURN;
      opr_level = (offset < 7) ? shape[offset] : 0;
      offset = (access_adc_edges - access_burst_edge) / 2;
      probe_level = 0;
      if (access_burst_edge >= 0 && access_adc_edges >= access_burst_edge && offset < 7) begin
        probe_level = shape[offset];
      end
      for (int channel = 0; channel < 18; channel++) begin
        adc_data[10 * channel +: 10] = 10'((channel == 8 || channel == 17) ? opr_level : probe_level);
      end
      adc_valid = 1'b1;
      last_valid = access_adc_edges;
      access_turn_samples++;
    end
  end
  adc_valid = 1'b0;
  adc_data = '0;
endtask

task automatic access_burst_at(input longint edge_index);
  access_adc_parity = edge_index[0];
  access_burst_edge = edge_index;
  wait (access_adc_edges >= edge_index + 16);
endtask

task automatic access_load_angles();
  host_write(12'h800, 32'h8000);
  host_write(12'h880, 32'h8000);
  host_write(12'h002, 32'h1);
endtask

// One run started early in the given turn, with its burst slip cycles later than the lead.
task automatic access_burst_after_bist(input int turn, input int slip);
  string  what;
  longint update_edge;
  what = $sformatf("burst %0d cycles after the start update", ACCESS_RUN_LEAD + slip);
  tap_shift_ir(ACCESS_IR_MBIST_CTRL);
  tap_pause_start();
  wait (access_turn_samples >= turn * ACCESS_TURN + 200);
  tap_update_start();

  // The start level is synchronized on rising clk edges, so an update while clk is high is seen a cycle later.
  update_edge = access_adc_edges + longint'(clk);
  access_burst_at(update_edge + ACCESS_RUN_LEAD + slip);
  tap_wait_done(1'b1, what);
  tap_bist_release(what);
  host_check_named($sformatf("UNMATCHED after a %s", what), 12'h045, 32'h0);
  host_write(12'h045, 32'h0);
  access_load_angles();
endtask

task automatic access_test_bist_end();
  access_reset_all();
  for (int channel = 0; channel < 18; channel++) begin
    host_write(12'h020 + 12'(channel), 32'd100);
  end
  host_write(12'h005, 32'd1000);
  host_write(12'h009, 32'h0000_0101);
  host_write(12'h00A, 32'h2000);
  host_write(12'h00B, 32'h2000);
  access_load_angles();
  host_write(12'h001, 32'h2);
  access_burst_edge = -1;
  access_adc_parity = 1'b0;
  access_adc_stop = 1'b0;
  fork
    access_adc_drive();
  join_none

  // Two bursts near half a turn find their blade, and the second one's arrivals are duplicates.
  wait (access_turn_samples >= ACCESS_TURN + 1300);
  access_burst_at(access_adc_edges + 10);
  wait (access_turn_samples >= ACCESS_TURN + 1450);
  access_burst_at(access_adc_edges + 10);
  wait (access_turn_samples >= ACCESS_TURN + 1600);
  host_check_named("UNMATCHED after bursts on their blade", 12'h045, 32'h0);
  host_check_named("DUPLICATE after a burst repeated in one turn", 12'h044, 32'd16);
  host_write(12'h044, 32'h0);
  host_write(12'h045, 32'h0);

  // runs that end inside a burst
  access_burst_after_bist(2, 0);
  access_burst_after_bist(3, 1);
  access_adc_stop = 1'b1;
endtask

task automatic run_access_test(input string name, output bit known);
  int failures_before;
  known = 1'b1;
  failures_before = access_failures;
  case (name)
    "registers": access_test_registers();
    "resets": access_test_resets();
    "tap_mbist": access_test_tap_mbist();
    default: known = 1'b0;
  endcase
  if (known) begin
    $display("access test %s: %0d failures", name, access_failures - failures_before);
  end
endtask
