module btt_tb;
  import btt_pkg::*;

  localparam int LANES = 4;
  localparam int SRAMS = 10 + LANES;

  // CLOCKS AND RESETS
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         hclk = 1'b0;
  logic         hrst_n = 1'b1;
  logic         tck = 1'b0;
  logic         trst_n = 1'b1;

  // ADC CHANNELS
  logic [179:0] adc_data;
  logic         adc_valid;

  // RESULT STREAM
  logic [63:0]  res_data;
  logic         res_valid;
  logic         res_ready;

  // REGISTER PORT
  logic         reg_req;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  // SCAN
  logic [15:0]  scan_in;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_out;

  // JTAG
  logic         tms;
  logic         tdi;
  logic         tdo;

  btt_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hrst_n(hrst_n),
    .tck(tck),
    .trst_n(trst_n),
    .adc_data(adc_data),
    .adc_valid(adc_valid),
    .res_data(res_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_in(scan_in),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_out(scan_out),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo)
  );

  `include "btt_access.svh"

  // CASE FILE LAYOUT
  localparam int CASE_WORDS = 32768;
  localparam int HEADER_WORDS = 48;
  localparam int CHANNEL_START = 16;           // 19 pulse offsets, one per channel and the end
  localparam int TAIL_SAMPLES = 1500;          // run on after the last sample
  localparam int STREAM_LEAD = 2 * 256 / LANES + 64;   // bound from a sweep's start to its first record
  localparam int BIST_POLLS = 400;
  localparam int RESULT_CHECKS = 16;           // result words read back per stage

  localparam int ACTION_READY = 1;
  localparam int ACTION_CORE_RESET = 2;
  localparam int ACTION_MBIST = 3;
  localparam int ACTION_WRITE = 4;             // one of the case's late register writes, by its index

  localparam logic [2:0] ATTR_OPTIONAL = 3'b001;
  localparam logic [2:0] ATTR_TRUNCATE = 3'b010;
  localparam logic [2:0] ATTR_QUIET = 3'b100;
  localparam int QUIET_FLOOR = 32;             // amplitude of a blade that does not vibrate
  localparam int DETECTOR_LATENCY = 13;        // cycles from the input register to the arrival

  logic [63:0]  case_words [CASE_WORDS];
  logic [63:0]  coefficient_words [1025];
  logic [63:0]  signature_words [SRAMS];

  int           write_count;
  int           action_count;
  int           pulse_count;
  int           record_count;
  int           counter_count;
  int           late_count;
  int           write_base;
  int           action_base;
  int           pulse_base;
  int           record_base;
  int           counter_base;
  int           late_base;

  // BENCH STATE
  string        test_name;
  real          period_ns;
  int           failures;
  longint       cycle;
  bit           mbist_seen;

  // CLOCKS
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 6.4516;
    end
    forever begin
      #(period_ns * 0.5 * 1ns);
      clk = ~clk;
    end
  end

  always #10ns hclk = ~hclk;
  always #20ns tck = ~tck;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // FAILURES
  task automatic fail(input string reason);
    failures++;
    $display("[%0t] MISMATCH %s", $time, reason);
  endtask

  // ADC STIMULUS
  // Samples change on the falling edge of clk, one every second cycle, while sample_index < sample_limit.
  longint       sample_index;
  longint       sample_limit;
  logic         adc_run;
  logic         adc_phase;
  logic [15:0]  lfsr;
  int           pulse_next [18];

  function automatic longint pulse_time(input int index);
    return longint'(case_words[pulse_base + index][47:0]);
  endfunction

  function automatic longint pulse_amplitude(input int index);
    return longint'(case_words[pulse_base + index][59:48]);
  endfunction

  // REFERENCE PULSES AT THE PINS
  // The bench finds each OPR crossing in the samples it drives, by the detector's rule, and from it the
  // sweep start: the crossing sample, the detector latency and a guard of P >> GUARD_SHIFT samples.
  localparam int OPR_STARTS = 64;

  int           cfd_delay;
  int           cfd_fraction;
  int           cfd_holdoff;
  int           guard_shift;
  int           opr_threshold [2];
  int           opr_history [2][8];             // newest first
  longint       opr_y [2];
  bit           opr_armed [2];
  longint       opr_holdoff_end [2];
  longint       opr_time [2];                   // last crossing, 1/256 sample, or -1
  longint       start_cycle [2][OPR_STARTS];
  realtime      start_time [2][OPR_STARTS];
  longint       start_sample [2][OPR_STARTS];
  int           start_count [2];

  task automatic reset_opr_watch();
    for (int spool = 0; spool < 2; spool++) begin
      for (int index = 0; index < 8; index++) begin
        opr_history[spool][index] = 0;
      end
      opr_y[spool] = 0;
      opr_armed[spool] = 1'b0;
      opr_holdoff_end[spool] = -1;
      opr_time[spool] = -1;
      start_count[spool] = 0;
    end
  endtask

  task automatic watch_opr(input int spool, input int sample);
    longint y;
    longint fraction;
    longint time_256;
    longint guard;
    int     slot;
    if (cfd_delay == 0 || cfd_fraction == 0) begin
      return;
    end
    y = longint'(cfd_fraction * sample) - longint'(8 * opr_history[spool][cfd_delay - 1]);
    if (!opr_armed[spool] && sample_index > opr_holdoff_end[spool] && sample > opr_threshold[spool]) begin
      opr_armed[spool] = 1'b1;
    end
    if (opr_armed[spool] && opr_y[spool] > 0 && y <= 0) begin
      fraction = 256 * opr_y[spool] / (opr_y[spool] - y);
      time_256 = 256 * (sample_index - 1) + ((fraction > 255) ? 255 : fraction);
      if (opr_time[spool] >= 0) begin
        guard = ((time_256 - opr_time[spool]) >>> 8) >>> guard_shift;
        slot = start_count[spool] % OPR_STARTS;
        start_cycle[spool][slot] = cycle + DETECTOR_LATENCY + 2 * guard;
        start_time[spool][slot] = $realtime + (0.5 + DETECTOR_LATENCY + 2 * guard) * period_ns * 1ns;
        start_sample[spool][slot] = (time_256 >>> 8) + guard;
        start_count[spool]++;
      end
      opr_time[spool] = time_256;
      opr_armed[spool] = 1'b0;
      opr_holdoff_end[spool] = sample_index + cfd_holdoff;
    end
    for (int index = 7; index > 0; index--) begin
      opr_history[spool][index] = opr_history[spool][index - 1];
    end
    opr_history[spool][0] = sample;
    opr_y[spool] = y;
  endtask

  // SAMPLE SKIP
  // Long cases have a flat input between pulses. There the bench stops adc_valid and lets the core's sample
  // count settle, and a wrapper that reaches into the core moves the count to the next busy sample.
  // Nothing is skipped within the hold-off after a pulse, before a pulse's CFD history, or while a sweep
  // may run, so every sample that matters is still played and timed by the detectors.
  localparam int SKIP_MARGIN = 32;             // samples, over the CFD delay
  localparam int SKIP_MINIMUM = 256;
  localparam int SWEEP_SAMPLES = 128 * 256 / LANES + STREAM_LEAD + 400;   // two sweeps in a row
  localparam int SKIP_IDLE = 0;
  localparam int SKIP_SETTLE = 1;
  localparam int SKIP_DEPOSIT = 2;

  bit           skip_enabled;                  // set by the wrapper, never here
  bit           skip_request;
  longint       skip_to;
  int           skip_wait;
  int           skip_state;
  bit           sparse_case;
  longint       skips;

  function automatic longint skip_target();
    longint target;
    longint busy_end;
    longint ready;
    int     first;
    int     last;
    if (!sparse_case || !skip_enabled) begin
      return sample_index;
    end
    target = sample_limit;
    busy_end = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      first = int'(case_words[CHANNEL_START + channel]);
      last = int'(case_words[CHANNEL_START + channel + 1]);
      if (pulse_next[channel] < last) begin
        target = min_sample(target, (pulse_time(pulse_next[channel]) - longint'(case_words[7]) * 256) / 256
                            - SKIP_MARGIN);
      end
      if (pulse_next[channel] > first) begin
        busy_end = max_sample(busy_end, (pulse_time(pulse_next[channel] - 1) + longint'(case_words[8]) * 256) / 256
                              + cfd_holdoff + SKIP_MARGIN);
      end
    end
    for (int spool = 0; spool < 2; spool++) begin
      if (start_count[spool] > 0) begin
        ready = start_sample[spool][(start_count[spool] - 1) % OPR_STARTS];
        if (sample_index < ready + SWEEP_SAMPLES) begin
          busy_end = (sample_index >= ready - SKIP_MARGIN) ? ready + SWEEP_SAMPLES : busy_end;
          target = min_sample(target, ready - SKIP_MARGIN);
        end
      end
    end
    if (sample_index < busy_end || target - sample_index < SKIP_MINIMUM) begin
      return sample_index;
    end
    return target;
  endfunction

  function automatic longint min_sample(input longint a, input longint b);
    return (a < b) ? a : b;
  endfunction

  function automatic longint max_sample(input longint a, input longint b);
    return (a > b) ? a : b;
  endfunction

  task automatic step_skip();
    if (skip_state == SKIP_SETTLE) begin
      skip_wait--;
      if (skip_wait == 0) begin
        skip_request = 1'b1;
        skip_state = SKIP_DEPOSIT;
      end
    end else if (!skip_request) begin
      sample_index = skip_to;
      skips++;
      skip_state = SKIP_IDLE;
      adc_phase = 1'b0;
    end
  endtask

  task automatic drive_sample();
    longint now;
    longint rise;
    longint fall;
    longint offset;
    longint level;
    int     last;
    now = sample_index * 256;
    rise = longint'(case_words[7]) * 256;
    fall = longint'(case_words[8]) * 256;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      last = int'(case_words[CHANNEL_START + channel + 1]);
      while (pulse_next[channel] < last && pulse_time(pulse_next[channel]) + fall <= now) begin
        pulse_next[channel]++;
      end
      level = longint'(case_words[4]) + longint'(16'(lfsr >> (channel % 8)) & 16'(case_words[5]));
      for (int index = pulse_next[channel]; index < last && pulse_time(index) - rise < now; index++) begin
        offset = now - pulse_time(index);
        if (offset <= 0) begin
          level += (pulse_amplitude(index) * (rise + offset)) / rise;
        end else if (offset < fall) begin
          level += (pulse_amplitude(index) * (fall - offset)) / fall;
        end
      end
      adc_data[10 * channel +: 10] = (level > 1023) ? 10'd1023 : 10'(level);
    end
    watch_opr(0, int'(adc_data[80 +: 10]));
    watch_opr(1, int'(adc_data[170 +: 10]));
    lfsr = lfsr[0] ? ((lfsr >> 1) ^ 16'hB400) : (lfsr >> 1);
  endtask

  always @(negedge clk) begin
    if (adc_run && skip_state != SKIP_IDLE) begin
      adc_valid = 1'b0;
      step_skip();
    end else if (adc_run) begin
      if (!adc_phase && sample_index < sample_limit && skip_target() > sample_index) begin
        adc_valid = 1'b0;
        skip_to = skip_target();
        skip_wait = 4;
        skip_state = SKIP_SETTLE;
      end else if (!adc_phase && sample_index < sample_limit) begin
        drive_sample();
        adc_valid = 1'b1;
        sample_index++;
      end else begin
        adc_valid = 1'b0;
      end
      adc_phase = ~adc_phase;
    end
  end

  // STREAM CHECK
  int           record_next;
  int           records_taken;
  longint       first_record_cycle;
  int           first_record_stage;
  longint       last_record_cycle;
  realtime      first_record_time;
  realtime      last_record_time;
  logic [63:0]  table_words [256];
  bit           table_known [256];

  function automatic logic [63:0] expected_record(input int index);
    return case_words[record_base + 2 * index];
  endfunction

  function automatic logic [2:0] expected_attribute(input int index);
    return case_words[record_base + 2 * index + 1][2:0];
  endfunction

  function automatic int expected_scale(input int index);
    return int'(case_words[record_base + 2 * index + 1][11:8]);
  endfunction

  // The amplitude may differ by 2 units of M, which are 2^k amplitude units at scale k, and the phase by
  // 4 (modulo a turn). Every other field must be equal.
  function automatic bit record_matches(input logic [63:0] actual, input logic [63:0] expected, input int scale);
    int          amplitude_error;
    logic [15:0] phase_error;
    amplitude_error = int'(actual[48:33]) - int'(expected[48:33]);
    phase_error = actual[32:17] - expected[32:17];
    return actual[63:49] == expected[63:49] && actual[16:0] == expected[16:0]
           && amplitude_error <= (2 << scale) && amplitude_error >= -(2 << scale)
           && (phase_error <= 16'd4 || phase_error >= 16'hFFFC);
  endfunction

  function automatic string describe(input logic [63:0] word);
    return $sformatf("flag %0b overrun %0b stage %0d blade %0d order %0d amplitude %0d phase %0d frequency %0d",
                     word[63], word[62], word[61], word[60:54], word[53:49] + 1, word[48:33], word[32:17],
                     word[16:0]);
  endfunction

  // An optional record is skipped unless the record taken is for its stage and blade.
  task automatic take_record(input logic [63:0] word);
    while (record_next < record_count && (expected_attribute(record_next) & ATTR_OPTIONAL) != 0
           && word[61:54] != expected_record(record_next)[61:54]) begin
      record_next++;
    end
    if (record_next >= record_count) begin
      fail($sformatf("record %0d not expected: %s", records_taken, describe(word)));
    end else begin
      if (!record_matches(word, expected_record(record_next), expected_scale(record_next))) begin
        fail($sformatf("record %0d: %s, expected %s", records_taken, describe(word),
                       describe(expected_record(record_next))));
      end
      if ((expected_attribute(record_next) & ATTR_QUIET) != 0 && word[48:33] > QUIET_FLOOR) begin
        fail($sformatf("record %0d of a blade that does not vibrate has amplitude %0d, above %0d", records_taken,
                       word[48:33], QUIET_FLOOR));
      end
      record_next++;
    end
    if (records_taken == 0) begin
      first_record_cycle = cycle;
      first_record_time = $realtime;
      first_record_stage = int'(word[61]);
    end
    last_record_cycle = cycle;
    last_record_time = $realtime;
    records_taken++;
    table_words[word[61:54]] = word;
    table_known[word[61:54]] = 1'b1;
  endtask

  // A record on offer stays unchanged until it is taken, and no record is offered in reset. The stream is
  // watched only from the first reset on, because the start state is random in gate simulation.
  logic         offer_held;
  logic [63:0]  offer_word;
  bit           stream_watched;

  always @(posedge clk) begin
    if (!stream_watched) begin
      offer_held <= 1'b0;
    end else if (rst_n !== 1'b1) begin
      if (res_valid === 1'b1) begin
        fail("res_valid high while rst_n is low");
      end
      offer_held <= 1'b0;
    end else begin
      if (offer_held && (res_valid !== 1'b1 || res_data !== offer_word)) begin
        fail($sformatf("record on offer withdrawn or changed: %s", describe(offer_word)));
      end
      if (res_valid === 1'b1 && res_ready === 1'b1) begin
        take_record(res_data);
      end
      offer_held <= res_valid === 1'b1 && res_ready !== 1'b1;
      offer_word <= res_data;
    end
  end

  task automatic check_stream_end();
    int missing;
    missing = 0;
    for (int index = record_next; index < record_count; index++) begin
      if ((expected_attribute(index) & (ATTR_OPTIONAL | ATTR_TRUNCATE)) == 0) begin
        missing++;
      end
    end
    if (missing != 0) begin
      fail($sformatf("%0d of %0d expected records never arrived, next %s", missing, record_count,
                     describe(expected_record(record_next))));
    end
  endtask

  // The host reads the last streamed record of some blades back from the result table. After a BIST run the
  // table is cleared.
  task automatic check_result_table();
    logic [31:0] low;
    logic [31:0] high;
    int          checked;
    for (int stage = 0; stage < 2; stage++) begin
      checked = 0;
      for (int blade = 0; blade < 128 && checked < RESULT_CHECKS; blade++) begin
        if (table_known[128 * stage + blade] || (mbist_seen && blade < 4)) begin
          host_read(REG_RESULT + 12'(2 * (128 * stage + blade)), low);
          host_read(REG_RESULT + 12'(2 * (128 * stage + blade) + 1), high);
          if (mbist_seen && {high, low} !== 64'h0) begin
            fail($sformatf("result table stage %0d blade %0d holds %016h after BIST", stage, blade, {high, low}));
          end else if (!mbist_seen && {high, low} !== table_words[128 * stage + blade]) begin
            fail($sformatf("result table stage %0d blade %0d: %s, streamed %s", stage, blade,
                           describe({high, low}), describe(table_words[128 * stage + blade])));
          end
          checked++;
        end
      end
    end
  endtask

  // HOST TRAFFIC
  // Reads of the coefficient, blade-angle and result tables while the case runs. A coefficient read waits
  // for the lane's sweep, and a result word may be old or new but always belongs to its own address.
  // Only loaded angles and streamed result addresses are checked, because an SRAM word that was never
  // written holds its power-up content, which gate simulation randomizes.
  logic [15:0]  angle_words [256];
  bit           angle_known [256];
  bit           traffic_stop;
  int           traffic_rounds;

  task automatic host_traffic();
    logic [31:0] data;
    int          word;
    int          slot;
    for (int step = 0; !traffic_stop; step++) begin
      word = (step * 37) % 512;
      for (int half = 0; half < 2; half++) begin
        host_read(REG_COEFFICIENT + 12'(2 * word + half), data);
        if (data !== coefficient_words[1 + 2 * word + half][31:0]) begin
          fail($sformatf("coefficient word %0d half %0d reads %08h, loaded %08h", word, half, data,
                         coefficient_words[1 + 2 * word + half][31:0]));
        end
      end
      slot = (step * 53) % 256;
      host_read(REG_BLADE_ANGLE + 12'(slot), data);
      if (angle_known[slot] && data !== {16'h0, angle_words[slot]}) begin
        fail($sformatf("blade angle %0d reads %0d, loaded %0d", slot, data, angle_words[slot]));
      end
      host_read(REG_RESULT + 12'(2 * slot + 1), data);
      if (table_known[slot] && data !== 32'h0 && data[29:22] !== 8'(slot)) begin
        fail($sformatf("result address %0d holds a record of stage %0d blade %0d", slot, data[29], data[28:22]));
      end
      traffic_rounds++;
    end
  endtask

  // CASE LOADING
  task automatic load_case(input string name);
    for (int index = 0; index < CASE_WORDS; index++) begin
      case_words[index] = '0;
    end
    $readmemh($sformatf("tests/cases/%s.hex", name), case_words);
    $readmemh("tests/cases/coefficients.hex", coefficient_words);
    $readmemh("tests/cases/mbist_signatures.hex", signature_words);
    write_count = int'(case_words[0]);
    action_count = int'(case_words[1]);
    pulse_count = int'(case_words[2]);
    record_count = int'(case_words[3]);
    counter_count = int'(case_words[10]);
    late_count = int'(case_words[14]);
    write_base = HEADER_WORDS;
    action_base = write_base + write_count;
    pulse_base = action_base + action_count;
    record_base = pulse_base + pulse_count;
    counter_base = record_base + 2 * record_count;
    late_base = counter_base + counter_count;
    if (case_words[9] == 0 || coefficient_words[0] != 1024) begin
      fail($sformatf("case files for %s missing or empty", name));
    end
  endtask

  // CONFIGURATION
  task automatic load_coefficients();
    for (int index = 1; index <= 1024; index++) begin
      host_write(coefficient_words[index][43:32], coefficient_words[index][31:0]);
    end
  endtask

  // The reference pulse watcher uses the case's own detector and guard settings.
  task automatic note_register(input logic [11:0] addr, input logic [31:0] data);
    if (addr == REG_CFD) begin
      cfd_delay = int'(data[2:0]);
      cfd_fraction = int'(data[6:4]);
      cfd_holdoff = (data[15:8] < 16) ? 16 : int'(data[15:8]);
    end else if (addr == REG_GUARD_SHIFT) begin
      guard_shift = int'(data[3:0]);
    end else if (addr == REG_THRESHOLD + 12'd8 || addr == REG_THRESHOLD + 12'd17) begin
      opr_threshold[addr == REG_THRESHOLD + 12'd17] = int'(data[9:0]);
    end
  endtask

  task automatic write_registers(input bit registers_only);
    logic [11:0] addr;
    for (int index = 0; index < write_count; index++) begin
      addr = case_words[write_base + index][43:32];
      note_register(addr, case_words[write_base + index][31:0]);
      if (addr >= REG_BLADE_ANGLE && addr < REG_BLADE_ANGLE + 12'd256) begin
        angle_words[addr[7:0]] = case_words[write_base + index][15:0];
        angle_known[addr[7:0]] = 1'b1;
      end
      if (!registers_only || addr < REG_COEFFICIENT) begin
        host_write(addr, case_words[write_base + index][31:0]);
      end
    end
  endtask

  task automatic late_write(input int index);
    logic [11:0] addr;
    if (index >= late_count) begin
      fail($sformatf("late write %0d of %0d", index, late_count));
      return;
    end
    addr = case_words[late_base + index][43:32];
    note_register(addr, case_words[late_base + index][31:0]);
    host_write(addr, case_words[late_base + index][31:0]);
  endtask

  task automatic check_counters();
    logic [31:0] value;
    for (int index = 0; index < counter_count; index++) begin
      host_read(REG_COUNTER + 12'(index), value);
      if (value != case_words[counter_base + index][31:0]) begin
        fail($sformatf("counter %0d reads %0d, expected %0d", index, value, case_words[counter_base + index][31:0]));
      end
    end
  endtask

  // ACTIONS
  // Each reset is held for the specification's minimum low time.
  task automatic core_reset();
    repeat (4) @(negedge clk);
    rst_n = 1'b0;
    #40ns;
    rst_n = 1'b1;
    repeat (8) @(negedge hclk);
    write_registers(1'b1);
  endtask

  // BIST from the TAP in mid-sweep. TABLES_VALID must read 0 once it is done.
  task automatic mbist_run();
    logic [511:0] captured;
    logic [31:0]  value;
    int           polls;
    mbist_seen = 1'b1;
    tap_shift_ir(IR_MBIST_CTRL);
    tap_shift_dr(SRAMS + 2, 512'd1, captured);
    polls = 0;
    do begin
      tap_shift_dr(SRAMS + 2, 512'd1, captured);
      polls++;
    end while (captured[1] !== 1'b1 && polls < BIST_POLLS);
    if (captured[1] !== 1'b1) begin
      fail("BIST done never rose");
    end
    if (captured[SRAMS + 1:2] !== '0) begin
      fail($sformatf("BIST fail flags 0x%04h", captured[SRAMS + 1:2]));
    end
    tap_shift_ir(IR_MBIST_SIG);
    tap_shift_dr(16 * SRAMS, '0, captured);
    for (int sram = 0; sram < SRAMS; sram++) begin
      if (captured[16 * sram +: 16] !== signature_words[sram][15:0]) begin
        fail($sformatf("SRAM %0d signature 0x%04h, expected 0x%04h", sram, captured[16 * sram +: 16],
                       signature_words[sram][15:0]));
      end
    end
    tap_shift_ir(IR_MBIST_CTRL);
    tap_shift_dr(SRAMS + 2, '0, captured);
    host_read(REG_TABLES_VALID, value);
    if (value !== 32'h0) begin
      fail($sformatf("TABLES_VALID reads %0d after BIST", value));
    end
  endtask

  // Samples stop at the next core reset, so the core's sample count restarts on a known sample.
  function automatic longint next_stop(input int from);
    for (int index = from; index < action_count; index++) begin
      if (case_words[action_base + index][63:56] == 8'(ACTION_CORE_RESET)) begin
        return longint'(case_words[action_base + index][39:0]);
      end
    end
    return longint'(case_words[9]);
  endfunction

  // SCENARIO RUN
  realtime      stimulus_start;
  realtime      stimulus_end;

  task automatic run_case(input string name);
    logic [63:0] action;
    logic [31:0] status;
    load_case(name);
    sparse_case = case_words[13][0];
    if (sparse_case && !skip_enabled) begin
      fail($sformatf("%s skips quiet samples and runs only in the wrapper that moves the sample count", name));
      return;
    end
    if (sparse_case) begin
      deadline = $realtime + 5ms + pulse_count * 4us;
    end else begin
      deadline = $realtime + 1ms + action_count * 200us
                 + (case_words[9] + TAIL_SAMPLES) * 2.5 * period_ns * 1ns;
    end
    if (case_words[11][0]) begin
      load_coefficients();
    end
    write_registers(1'b0);

    reset_opr_watch();
    lfsr = 16'(case_words[6]);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      pulse_next[channel] = int'(case_words[CHANNEL_START + channel]);
    end
    sample_limit = next_stop(0);
    adc_run = 1'b1;
    stimulus_start = $realtime;
    $display("%s: samples from %0t, cycle %0d", name, $time, cycle);
    traffic_stop = 1'b0;
    traffic_rounds = 0;
    if (case_words[12][0]) begin
      fork
        host_traffic();
      join_none
    end

    for (int index = 0; index < action_count; index++) begin
      action = case_words[action_base + index];
      wait (sample_index >= longint'(action[39:0]));
      case (int'(action[63:56]))
        ACTION_READY: res_ready = action[40];
        ACTION_CORE_RESET: begin
          core_reset();
          sample_limit = next_stop(index + 1);
        end
        ACTION_MBIST: mbist_run();
        ACTION_WRITE: late_write(int'(action[55:40]));
        default: fail($sformatf("unknown action %0d", action[63:56]));
      endcase
    end

    wait (sample_index >= longint'(case_words[9]));
    stimulus_end = $realtime;
    traffic_stop = 1'b1;
    repeat (2 * TAIL_SAMPLES) @(negedge clk);
    adc_run = 1'b0;
    adc_valid = 1'b0;

    check_stream_end();
    check_counters();
    check_result_table();
    $display("%s: %0d records taken, %0d expected, %0d rounds of table reads", name, records_taken, record_count,
             traffic_rounds);
    if (sparse_case) begin
      $display("%s: %0d quiet stretches skipped, %0d cycles", name, skips, cycle);
    end

    host_read(REG_STATUS, status);
    if (name == "idle") begin
      if (status[4:0] != 5'b00000) begin
        fail($sformatf("STATUS 0x%02h while idle", status[7:0]));
      end
      $display("FIGURE idle_start_ns %0d", longint'(stimulus_start / 1ns));
      $display("FIGURE idle_end_ns %0d", longint'(stimulus_end / 1ns));
    end else if (status[2] !== 1'b0 || status[4:3] !== 2'b00 || status[5] !== !mbist_seen) begin
      fail($sformatf("STATUS 0x%02h at the end", status[7:0]));
    end
    if (name == "full_load") begin
      if (status[1:0] !== 2'b11) begin
        fail($sformatf("STATUS 0x%02h: spools not locked at full load", status[7:0]));
      end
      if (records_taken > 0) begin
        report_throughput();
      end
    end
  endtask

  // The pair of sweeps starts at the last sweep start of the first record's stage before that record.
  // Returns 0 when no sweep start precedes the first record.
  function automatic longint sweep_start_cycle(output realtime start_at);
    int      spool;
    longint  start;
    spool = first_record_stage;
    start = 0;
    start_at = 0;
    for (int index = 0; index < start_count[spool] && index < OPR_STARTS; index++) begin
      if (start_cycle[spool][index] <= first_record_cycle && (start == 0 || start_cycle[spool][index] > start)) begin
        start = start_cycle[spool][index];
        start_at = start_time[spool][index];
      end
    end
    return start;
  endfunction

  task automatic report_throughput();
    longint  start;
    realtime start_at;
    start = sweep_start_cycle(start_at);
    if (start == 0) begin
      fail("no sweep start before the first record");
      return;
    end
    $display("sweep start at cycle %0d, first record %0d cycles later", start, first_record_cycle - start);
    $display("FIGURE fit_cycles %0d", last_record_cycle - start);
    $display("FIGURE sweep_start_ns %0d", longint'(start_at / 1ns));
    $display("FIGURE sweep_end_ns %0d", longint'(last_record_time / 1ns));
  endtask

  function automatic bit is_case(input string name);
    return name == "full_load" || name == "idle" || name == "dr_indexing" || name == "dr_speed"
           || name == "dr_stream" || name == "dr_opr" || name == "dr_mbist" || name == "dr_limits"
           || name == "dr_scale" || name == "dr_slow_spool" || name == "dr_slow_ramp" || name == "dr_slow_surge"
           || name == "dr_window" || name == "dr_sweep_order" || name == "dr_blade_count"
           || name == "dr_count_change" || name == "dr_merge_burst" || name == "dr_probe_span"
           || name == "dr_late_arrival";
  endfunction

  // NEXT CASE
  // A case that follows another in the same run starts after a core reset of the minimum length, with the
  // stream and sample bookkeeping cleared. The SRAM tables keep their contents, as the core reset leaves them.
  task automatic restart_case();
    record_next = 0;
    records_taken = 0;
    sample_index = 0;
    sample_limit = 0;
    adc_phase = 1'b0;
    skips = 0;
    mbist_seen = 1'b0;
    res_ready = 1'b1;
    for (int index = 0; index < 256; index++) begin
      table_known[index] = 1'b0;
      angle_known[index] = 1'b0;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b0;
    #40ns;
    rst_n = 1'b1;
    repeat (8) @(negedge hclk);
  endtask

  // WATCHDOG
  realtime      deadline;

  task automatic watchdog();
    while ($realtime < deadline) begin
      #10us;
    end
    $error("BENCH FAIL watchdog at %0t in test %s", $realtime, test_name);
    $display("BENCH FAIL");
    $finish;
  endtask

  // MAIN
  initial begin
    bit    known;
    string next_name;
    string next_list;
    failures = 0;
    cycle = 0;
    record_next = 0;
    records_taken = 0;
    sample_index = 0;
    sample_limit = 0;
    adc_run = 1'b0;
    adc_phase = 1'b0;
    skip_request = 1'b0;
    skip_state = SKIP_IDLE;
    skips = 0;
    sparse_case = 1'b0;
    cfd_delay = 2;
    cfd_fraction = 4;
    cfd_holdoff = 32;
    guard_shift = 8;
    opr_threshold = '{1023, 1023};
    reset_opr_watch();
    mbist_seen = 1'b0;
    stream_watched = 1'b0;
    for (int index = 0; index < 256; index++) begin
      table_known[index] = 1'b0;
      angle_words[index] = '0;
      angle_known[index] = 1'b0;
    end

    adc_data = '0;
    adc_valid = 1'b0;
    res_ready = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "full_load";
    end
    deadline = is_case(test_name) ? 2ms : 20ms;
    fork
      watchdog();
    join_none

    // RESETS
    // All three start high and fall, so every asynchronous reset sees an edge whatever the start state.
    #5ns;
    rst_n = 1'b0;
    hrst_n = 1'b0;
    trst_n = 1'b0;
    #1ns;
    stream_watched = 1'b1;
    #99ns;
    rst_n = 1'b1;
    hrst_n = 1'b1;
    trst_n = 1'b1;
    repeat (8) @(negedge hclk);
    tap_reset();

    // TEST
    if (is_case(test_name)) begin
      run_case(test_name);
    end else begin
      run_access_test(test_name, known);
      if (!known) begin
        fail($sformatf("unknown test %s", test_name));
      end
    end
    // +then lists the cases that follow, separated by commas
    if ($value$plusargs("then=%s", next_list)) begin
      while (next_list.len() > 0) begin
        next_name = next_list;
        next_list = "";
        for (int index = 0; index < next_name.len(); index++) begin
          if (next_name[index] == ",") begin
            next_list = next_name.substr(index + 1, next_name.len() - 1);
            next_name = next_name.substr(0, index - 1);
            break;
          end
        end
        test_name = {test_name, " then ", next_name};
        if (is_case(next_name)) begin
          restart_case();
          run_case(next_name);
        end else begin
          fail($sformatf("unknown case %s", next_name));
        end
      end
    end

    if (failures != 0 || access_failures != 0) begin
      $error("BENCH FAIL %s: %0d checks failed", test_name, failures + access_failures);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
