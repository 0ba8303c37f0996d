`timescale 1ns / 1ps

module blade_indexer_tb;

  import btt_pkg::*;

  localparam longint unsigned MASK48 = 64'hFFFF_FFFF_FFFF;
  localparam longint unsigned MASK31 = 64'h7FFF_FFFF;
  localparam int REVOLUTIONS_0 = 11;
  localparam int REVOLUTIONS_1 = 11;
  localparam int MISSING_OPR = 4;               // spool 1 OPR that never comes
  localparam int GLITCH_AFTER = 5;              // spool 0 OPR followed by a glitch
  localparam int MISSED_REVOLUTION = 3;
  localparam int TIE_REVOLUTION = 5;            // stage 0 pulse half way between blades 2 and 3
  localparam int TIE_BLADE = 2;
  localparam int LATE_OPR = 7;                  // spool 0 OPR 15% of a turn late
  localparam int NOISE_REVOLUTION = 2;          // stage 0 noise pulses ahead of two blades on probe 1
  localparam int NOISE_PROBE = 1;
  localparam int NOISE_BLADE [2] = '{4, 9};     // close to its blade, far from it

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.2258 clk = ~clk;

  // SAMPLE COUNTER
  // The window tests move the count over quiet stretches, as the merge's count would pass them.
  logic        adc_phase;
  logic [39:0] sample_count;
  logic        skip_load = 1'b0;
  logic [39:0] skip_value = '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adc_phase <= 1'b0;
      sample_count <= '0;
    end else if (skip_load) begin
      adc_phase <= 1'b0;
      sample_count <= skip_value;
    end else begin
      adc_phase <= !adc_phase;
      if (adc_phase) begin
        sample_count <= sample_count + 40'd1;
      end
    end
  end

  // CONFIGURATION
  bit                tables_loaded = 0;
  logic              index_enable = 1'b1;
  logic              tables_valid = 1'b1;
  logic [23:0]       period_min;
  logic [23:0]       period_max;
  logic [23:0]       lock_tolerance;      // from the register block
  logic [3:0]        guard_shift = 4'd1;
  logic [1:0][7:0]   blade_count;
  logic [1:0][15:0]  half_pitch;
  logic [15:0][23:0] probe_angle;

  // DUT
  logic              arr_valid = 1'b0;
  logic [4:0]        arr_channel = '0;
  logic [47:0]       arr_time = '0;
  logic              arr_ready;
  logic              defl_req;
  logic              defl_write;
  logic [2:0]        defl_sram;
  logic              defl_half;
  logic [7:0]        defl_addr;
  logic [31:0]       defl_wdata;
  logic [31:0]       defl_rdata;
  logic              defl_rvalid;
  logic              store_busy = 1'b0;
  logic              sweep_valid;
  logic              sweep_stage;
  logic              sweep_parity;
  logic [31:0]       sweep_period;
  logic [31:0]       sweep_period_change;
  logic              sweep_ready = 1'b1;
  logic              angle_req = 1'b0;
  logic [7:0]        angle_addr = '0;
  logic [15:0]       angle_data;
  logic              angle_valid;
  logic              tbl_req = 1'b0;
  logic              tbl_write = 1'b0;
  logic [7:0]        tbl_addr = '0;
  logic [15:0]       tbl_wdata = '0;
  logic              tbl_ack;
  logic [15:0]       tbl_rdata;
  logic [1:0]        opr_reject;
  logic [1:0]        lock_loss;
  logic [1:0]        revolution_done;
  logic [1:0]        locked;
  logic              duplicate;
  logic              unmatched;
  logic              bist_hold = 1'b0;
  logic              mem_idle;
  logic              clock_active;
  logic              bist_done;
  logic              bist_fail;
  logic [15:0]       bist_signature;

  blade_indexer dut (
    .clk(clk),
    .bist_clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .arr_valid(arr_valid),
    .arr_channel(arr_channel),
    .arr_time(arr_time),
    .arr_ready(arr_ready),
    .sample_count(sample_count),
    .index_enable(index_enable),
    .tables_valid(tables_valid),
    .period_min(period_min),
    .period_max(period_max),
    .lock_tolerance(lock_tolerance),
    .guard_shift(guard_shift),
    .blade_count(blade_count),
    .half_pitch(half_pitch),
    .probe_angle(probe_angle),
    .defl_req(defl_req),
    .defl_write(defl_write),
    .defl_sram(defl_sram),
    .defl_half(defl_half),
    .defl_addr(defl_addr),
    .defl_wdata(defl_wdata),
    .defl_rdata(defl_rdata),
    .defl_rvalid(defl_rvalid),
    .store_busy(store_busy),
    .sweep_valid(sweep_valid),
    .sweep_stage(sweep_stage),
    .sweep_parity(sweep_parity),
    .sweep_period(sweep_period),
    .sweep_period_change(sweep_period_change),
    .sweep_ready(sweep_ready),
    .angle_req(angle_req),
    .angle_addr(angle_addr),
    .angle_data(angle_data),
    .angle_valid(angle_valid),
    .tbl_req(tbl_req),
    .tbl_write(tbl_write),
    .tbl_addr(tbl_addr),
    .tbl_wdata(tbl_wdata),
    .tbl_ack(tbl_ack),
    .tbl_rdata(tbl_rdata),
    .opr_reject(opr_reject),
    .lock_loss(lock_loss),
    .revolution_done(revolution_done),
    .locked(locked),
    .duplicate(duplicate),
    .unmatched(unmatched),
    .bist_hold(bist_hold),
    .mem_idle(mem_idle),
    .clock_active(clock_active),
    .bist_en(1'b0),
    .bist_start(1'b0),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_signature(bist_signature)
  );

  // REGISTER BLOCK
  // LOCK_TOLERANCE comes from the register block, so the window tests see its reset value.
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_done;
  logic [31:0] cfg_rdata;

  config_regs #(
    .LANES(4)
  ) regs (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_done(cfg_done),
    .cfg_rdata(cfg_rdata),
    .fit_enable(),
    .index_enable(),
    .tables_valid(),
    .threshold(),
    .cfd_delay(),
    .cfd_fraction(),
    .holdoff(),
    .period_min(),
    .period_max(),
    .lock_tolerance(lock_tolerance),
    .guard_shift(),
    .blade_count(),
    .half_pitch(),
    .probe_angle(),
    .tables_invalidate(1'b0),
    .counter_event('0),
    .status(8'd0),
    .coef_tbl_req(),
    .coef_tbl_write(),
    .coef_tbl_addr(),
    .coef_tbl_wdata(),
    .coef_tbl_ack('0),
    .coef_tbl_rdata('0),
    .angle_tbl_req(),
    .angle_tbl_write(),
    .angle_tbl_addr(),
    .angle_tbl_wdata(),
    .angle_tbl_ack(1'b0),
    .angle_tbl_rdata('0),
    .result_tbl_req(),
    .result_tbl_addr(),
    .result_tbl_ack(1'b0),
    .result_tbl_rdata('0),
    .bist_hold(1'b0),
    .mem_idle()
  );

  // One access as the host port makes it: a single-cycle request, then wait for done
  task automatic register_access(input logic write, input logic [11:0] addr, input logic [31:0] data,
                                 output logic [31:0] read_data);
    @(negedge clk);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = data;
    @(negedge clk);
    cfg_req = 1'b0;
    do begin
      @(posedge clk);
    end while (!cfg_done);
    read_data = cfg_rdata;
  endtask

  // RESULTS
  int passed = 0;
  int failed = 0;
  int failed_before = 0;                  // failures before the current window test

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed - failed_before <= 20) begin
        $display("FAIL at %0t: %s", $time, what);
      end
    end
  endfunction

  // DEFLECTION STORE MODEL
  // Reads return exactly 3 cycles after the request; writes land at once.
  logic [63:0] store [8][256];
  logic [2:0]  read_valid;
  logic [31:0] read_data [3];

  assign defl_rvalid = read_valid[2];
  assign defl_rdata = read_data[2];

  initial begin
    foreach (store[sram, addr]) begin
      store[sram][addr] = '0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[1:0], defl_req && !defl_write};
      read_data[1] <= read_data[0];
      read_data[2] <= read_data[1];
      read_data[0] <= defl_half ? store[defl_sram][defl_addr][63:32] : store[defl_sram][defl_addr][31:0];
      if (defl_req && defl_write) begin
        if (defl_wdata != 32'd0) begin
          check(!(defl_half ? store[defl_sram][defl_addr][63] : store[defl_sram][defl_addr][31]),
                "write over a valid half word");
        end
        if (defl_half) begin
          store[defl_sram][defl_addr][63:32] <= defl_wdata;
        end else begin
          store[defl_sram][defl_addr][31:0] <= defl_wdata;
        end
      end
    end
  end

  // STORE CLOCK LEAD
  // The store opens its clock on clock_active, so a request must follow an active cycle or another request.
  logic active_before = 1'b0;
  logic request_before = 1'b0;
  int   requests = 0;

  always @(posedge clk) begin
    if (rst_n && defl_req) begin
      requests++;
      check(active_before || request_before, "store request without clock_active a cycle ahead");
    end
    active_before <= clock_active;
    request_before <= defl_req;
  end

  // SCENARIO TABLES
  logic [15:0] blade_angle [2][128];
  int          pulse_seed = 1;

  function automatic int jitter(input int range);
    pulse_seed = (pulse_seed * 1103515245 + 12345) & 32'h7FFF_FFFF;
    return ((pulse_seed >>> 8) % (2 * range + 1)) - range;
  endfunction

  // REFERENCE MODEL
  bit               ref_seeded [2];
  bit               ref_locked [2];
  bit               ref_parity [2];
  bit               ref_prev_valid [2];
  longint unsigned  ref_last [2];
  longint unsigned  ref_prev [2];
  longint unsigned  ref_p256 [2];
  longint unsigned  ref_rate [2];
  longint unsigned  ref_period [2];
  int               ref_error [2];        // running phase error c, signed
  bit [31:0]        ref_mem [2][2][128][8];
  bit               ref_carry_valid [2][8];
  int               ref_carry_blade [2][8];
  longint unsigned  ref_carry_time [2][8];
  int               ref_carried = 0;
  int               ref_previous = 0;
  int               ref_duplicates = 0;
  int               ref_unmatched = 0;
  int               ref_rejects [2] = '{0, 0};
  int               ref_losses [2] = '{0, 0};
  int               ref_revolutions [2] = '{0, 0};
  string            ref_decisions [2] = '{"", ""};   // S seed, A accept, G glitch, L too long
  string            dut_decisions [2] = '{"", ""};
  string            specified [2] = '{"", ""};       // decisions that a window test must see
  int               dut_duplicates = 0;
  int               dut_unmatched = 0;
  int               dut_rejects [2] = '{0, 0};
  int               dut_losses [2] = '{0, 0};
  int               dut_revolutions [2] = '{0, 0};

  typedef struct {
    bit              stage;
    bit              parity;
    longint unsigned period;
    longint          change;
    bit              gap;                 // arrivals dropped for a while in the revolution
    longint unsigned opened;              // OPR that opened the revolution
  } sweep_t;

  sweep_t expected_sweeps [$];
  int     corrections [$];                // c used by each numbered arrival, in order
  int     renumbered [2] = '{0, 0};       // arrivals whose first guess c moved
  int     large_errors [2] = '{0, 0};     // updates leaving |c| above half a pitch
  int     largest_move [2] = '{0, 0};     // largest |change of c| at one update
  int     filtered [2] = '{0, 0};         // written arrivals too far from their blade to move c
  bit     ref_gap [2] = '{0, 0};
  int     far_after_gap = 0;

  // Noise pulses, matched to a blade and written ahead of its real passage
  longint unsigned noise_stamp [2];
  bit              noise_written [2] = '{0, 0};
  int              noise_error [2];
  int              noise_move [2];

  function automatic bit ref_write(input int stage, input bit parity, input int blade, input int probe,
                                   input longint unsigned value);
    if (ref_mem[stage][parity][blade][probe][31]) begin
      ref_duplicates++;
      return 0;
    end
    ref_mem[stage][parity][blade][probe] = {1'b1, value[30:0]};
    return 1;
  endfunction

  function automatic int wrap_signed(input int value);
    return ((value + 32768) & 16'hFFFF) - 32768;
  endfunction

  function automatic void ref_discard(input int stage);
    for (int blade = 0; blade < 128; blade++) begin
      for (int probe = 0; probe < 8; probe++) begin
        ref_mem[stage][ref_parity[stage]][blade][probe] = '0;
      end
    end
    for (int probe = 0; probe < 8; probe++) begin
      ref_carry_valid[stage][probe] = 0;
    end
  endfunction

  // LOCK WINDOW
  // The indexer reads LOCK_TOLERANCE and P as it takes an OPR, which is when the model decides.
  logic [23:0]     tolerance_taken [2];             // LOCK_TOLERANCE at each spool's last OPR

  // W = RELATIVE * floor(P / 256) + ABSOLUTE
  function automatic longint ref_window(input int spool);
    tolerance_taken[spool] = lock_tolerance;
    return longint'(lock_tolerance[23:16]) * longint'(ref_period[spool] >> 8) + longint'(lock_tolerance[15:0]);
  endfunction

  function automatic void ref_opr(input int spool, input longint unsigned opr_time);
    longint unsigned distance;
    longint unsigned samples;
    longint          window;
    bit              in_window;
    distance = (opr_time - ref_last[spool]) & MASK48;
    if (distance > 64'hFFFF_FFFF) begin
      distance = 64'hFFFF_FFFF;
    end
    samples = distance >> 8;
    if (!ref_seeded[spool]) begin
      ref_last[spool] = opr_time;
      ref_seeded[spool] = 1;
      ref_error[spool] = 0;
      ref_decisions[spool] = {ref_decisions[spool], "S"};
      return;
    end
    window = ref_window(spool);
    in_window = (samples >= period_min) && (samples <= period_max);
    if (ref_locked[spool]) begin
      in_window = in_window && (longint'(samples) <= longint'(ref_period[spool]) + window)
                  && (longint'(samples) >= longint'(ref_period[spool]) - window);
    end
    if (in_window) begin
      ref_decisions[spool] = {ref_decisions[spool], "A"};
      ref_revolutions[spool]++;
      if (ref_locked[spool]) begin
        longint change;
        change = longint'(distance) - longint'(ref_p256[spool]);
        if (change > 64'sh7FFF_FFFF) begin
          change = 64'sh7FFF_FFFF;
        end else if (change < -64'sh8000_0000) begin
          change = -64'sh8000_0000;
        end
        expected_sweeps.push_back('{spool[0], ref_parity[spool], distance, change, ref_gap[spool], ref_last[spool]});
      end
      ref_period[spool] = samples;
      ref_p256[spool] = distance;
      ref_rate[spool] = (64'd1 << 48) / distance;
      if (ref_rate[spool] > 64'h3FFF_FFFF) begin
        ref_rate[spool] = 64'h3FFF_FFFF;
      end
      ref_prev[spool] = ref_last[spool];
      ref_last[spool] = opr_time;
      ref_prev_valid[spool] = ref_locked[spool];
      ref_parity[spool] = !ref_parity[spool];
      ref_locked[spool] = 1;
      ref_error[spool] = 0;
      ref_gap[spool] = !index_enable || bist_hold;
      for (int probe = 0; probe < 8; probe++) begin
        if (ref_carry_valid[spool][probe]) begin
          ref_carry_valid[spool][probe] = 0;
          if (!bist_hold) begin
            void'(ref_write(spool, ref_parity[spool], ref_carry_blade[spool][probe], probe,
                            (ref_carry_time[spool][probe] - opr_time) & MASK31));
          end
        end
      end
    end else if (ref_locked[spool]
                 && ((samples < period_min) || (longint'(samples) < longint'(ref_period[spool]) - window))) begin
      ref_decisions[spool] = {ref_decisions[spool], "G"};
      ref_rejects[spool]++;
    end else begin
      ref_decisions[spool] = {ref_decisions[spool], "L"};
      ref_rejects[spool]++;
      if (ref_locked[spool]) begin
        ref_discard(spool);
      end
      ref_locked[spool] = 0;
      ref_last[spool] = opr_time;
      ref_seeded[spool] = 1;
      ref_error[spool] = 0;
    end
  endfunction

  function automatic void ref_timeout(input int spool);
    ref_losses[spool]++;
    ref_discard(spool);
    ref_locked[spool] = 0;
    ref_seeded[spool] = 0;
    ref_error[spool] = 0;
  endfunction

  function automatic int circle_distance(input int a, input int b);
    int gap;
    gap = (a - b) & 16'hFFFF;
    return (gap >= 32768) ? (65536 - gap) : gap;
  endfunction

  function automatic void ref_arrival(input int stage, input int probe, input longint unsigned arrival);
    longint unsigned since;
    longint unsigned delta;
    longint unsigned phase;
    bit              from_prev;
    int              offset;
    int              wrapped;
    int              count;
    int              guess;
    int              candidates [3];
    int              best;
    int              best_distance;
    int              distance;
    int              error;
    int              relative;
    int              correction;
    int              corrected;
    int              probe_offset;
    int              plain_guess;
    if (!ref_locked[stage] || !index_enable || bist_hold) begin
      return;
    end
    since = (arrival - ref_last[stage]) & MASK48;
    from_prev = since >= (64'd1 << 47);
    delta = from_prev ? ((arrival - ref_prev[stage]) & MASK48) : since;
    if (delta > MASK31) begin
      delta = MASK31;
    end
    phase = (delta * ref_rate[stage]) >> 32;
    if (phase > 64'h3FFFF) begin
      phase = 64'h3FFFF;
    end
    correction = from_prev ? 0 : ref_error[stage];
    corrections.push_back(correction);
    corrected = int'(phase) - correction;
    probe_offset = int'(probe_angle[8 * stage + probe] >> 8);
    offset = corrected - probe_offset;
    wrapped = offset & 16'hFFFF;
    count = ((blade_count[stage] == 0) || (blade_count[stage] > 128)) ? 128 : blade_count[stage];
    guess = ((wrapped * count + 32768) >> 16) % count;
    plain_guess = ((((int'(phase) - probe_offset) & 16'hFFFF) * count + 32768) >> 16) % count;
    if (plain_guess != guess) begin
      renumbered[stage]++;
    end
    candidates[0] = (guess + count - 1) % count;
    candidates[1] = guess;
    candidates[2] = (guess + 1) % count;
    best = candidates[0];
    best_distance = circle_distance(wrapped, blade_angle[stage][best]);
    for (int k = 1; k < 3; k++) begin
      distance = circle_distance(wrapped, blade_angle[stage][candidates[k]]);
      if ((distance < best_distance) || ((distance == best_distance) && (candidates[k] < best))) begin
        best = candidates[k];
        best_distance = distance;
      end
    end
    if (best_distance > half_pitch[stage]) begin
      ref_unmatched++;
      return;
    end
    error = corrected - int'(16'(blade_angle[stage][best] + probe_offset));
    relative = from_prev ? -1 : 0;
    if (error < -32768) begin
      relative--;
    end else if (error >= 32768) begin
      relative++;
    end
    if ((relative == 0) && !from_prev) begin
      if (ref_write(stage, ref_parity[stage], best, probe, (arrival - ref_last[stage]) & MASK31)) begin
        int error_was;
        error_was = ref_error[stage];
        if ((error <= int'(half_pitch[stage] >> 2)) && (error >= -int'(half_pitch[stage] >> 2))) begin
          ref_error[stage] = wrap_signed(ref_error[stage] + (error >>> 2));
        end else begin
          filtered[stage]++;
        end
        if ((ref_error[stage] > int'(half_pitch[stage])) || (ref_error[stage] < -int'(half_pitch[stage]))) begin
          large_errors[stage]++;
        end
        if ((ref_error[stage] - error_was > largest_move[stage]) || (error_was - ref_error[stage] > largest_move[stage])) begin
          largest_move[stage] = (ref_error[stage] > error_was) ? ref_error[stage] - error_was : error_was - ref_error[stage];
        end
        for (int k = 0; k < 2; k++) begin
          if ((stage == 0) && (arrival == noise_stamp[k])) begin
            noise_written[k] = 1;
            noise_error[k] = error;
            noise_move[k] = ref_error[stage] - error_was;
          end
        end
      end
    end else if (relative == -2) begin
      ref_unmatched++;
    end else if (relative == 1) begin
      if (ref_carry_valid[stage][probe]) begin
        if (ref_carry_blade[stage][probe] == best) begin
          ref_duplicates++;
        end else begin
          ref_unmatched++;
        end
      end else begin
        ref_carried++;
        ref_carry_valid[stage][probe] = 1;
        ref_carry_blade[stage][probe] = best;
        ref_carry_time[stage][probe] = arrival;
      end
    end else if (relative == -1) begin
      if (ref_prev_valid[stage]) begin
        ref_previous++;
        void'(ref_write(stage, !ref_parity[stage], best, probe, (arrival - ref_prev[stage]) & MASK31));
      end
    end else begin
      void'(ref_write(stage, ref_parity[stage], best, probe, (arrival - ref_last[stage]) & MASK31));
    end
  endfunction

  // SPEED
  // The default run turns at 40,000 and 46,913 samples with 128 and 100
  // blades. +fast turns at 3,600 and 2,700 samples with 15 and 13 blades,
  // where the phase rate needs more than 25 bits.
  bit              fast;
  longint unsigned base_period [2];
  longint unsigned speed_step;            // spool 1 period change a revolution, samples

  // WINDOW TEST STATE
  localparam int SKIP_MARGIN = 16;              // samples left before the next event

  typedef struct {
    longint unsigned sample;
    logic [31:0]     value;
  } write_t;                                    // a LOCK_TOLERANCE write at a sample

  bit              window;
  bit              window_active;
  longint unsigned window_end;                  // sample at which a run ends
  write_t          window_writes [$];
  longint unsigned window_oprs [2][$];          // OPRs of each turn, glitches aside
  longint unsigned truth_stamp [int];           // blade passings by stage, turn, blade and probe
  int              window_sweeps;
  int              truth_words;
  string           sweep_order = "";            // stage of each sweep taken
  int              skip_first = -1;             // spool served first in each sample after a skip, -1 for either

  // ARRIVAL LIST
  typedef struct {
    longint unsigned key;
    logic [4:0]      channel;
    longint unsigned stamp;
  } pulse_t;

  pulse_t pulses [$];
  pulse_t taken [$];
  longint unsigned opr_time [2][12];
  int     near_opr_cases = 0;

  // Time from the OPR to a blade's passage at a probe, at the 24-bit probe angle
  function automatic longint unsigned passage_time(input longint unsigned period256, input int stage, input int blade,
                                                   input int probe);
    logic [23:0] passage;
    passage = {blade_angle[stage][blade], 8'd0} + probe_angle[8 * stage + probe];
    return (period256 * passage) >> 24;
  endfunction

  function automatic void add_pulse(input int channel, input longint unsigned stamp);
    pulse_t pulse;
    bit     opr;
    opr = (channel == 8) || (channel == 17);
    pulse.key = ((stamp >> 8) << 6) | (opr ? 0 : 32) | channel;
    pulse.channel = channel[4:0];
    pulse.stamp = stamp;
    pulses.push_back(pulse);
  endfunction

  function automatic void build_pulses();
    longint unsigned period256;
    longint unsigned stamp;
    longint unsigned rate;
    int              revolutions;
    int              channel;
    int              shift;

    // Reference pulses
    opr_time[0][0] = 64'd3000 * 256 + 100;
    opr_time[1][0] = 64'd5000 * 256 + 37;
    for (int r = 1; r < 12; r++) begin
      opr_time[0][r] = opr_time[0][r-1] + base_period[0] * 256 + 77 + 300 * r;
      opr_time[1][r] = opr_time[1][r-1] + (base_period[1] - speed_step * r) * 256 + 179;
    end
    for (int r = 0; r < REVOLUTIONS_0; r++) begin
      add_pulse(8, opr_time[0][r] + ((r == LATE_OPR) ? base_period[0] * 256 * 15 / 100 : 64'd0));
    end
    for (int r = 0; r < REVOLUTIONS_1; r++) begin
      if (r != MISSING_OPR) begin
        add_pulse(17, opr_time[1][r]);
      end
    end
    add_pulse(8, opr_time[0][GLITCH_AFTER] + (opr_time[0][GLITCH_AFTER + 1] - opr_time[0][GLITCH_AFTER]) / 3);

    // Glitch inside the period window but short of the lock tolerance
    add_pulse(17, opr_time[1][2] + (opr_time[1][3] - opr_time[1][2]) * 85 / 100);

    // A pulse whose phase lies exactly half a pitch from two blades; the lower one is taken. Stage 0
    // passes without jitter in that revolution and its probe angles end in 0x80, so c stays 0.
    period256 = opr_time[0][TIE_REVOLUTION] - opr_time[0][TIE_REVOLUTION - 1];
    rate = (64'd1 << 48) / period256;
    stamp = (longint'(blade_angle[0][TIE_BLADE]) + half_pitch[0] + (probe_angle[3] >> 8)) << 32;
    add_pulse(3, opr_time[0][TIE_REVOLUTION] + (stamp + rate - 1) / rate);

    // Noise on probe 1, an eighth and three quarters of a half pitch ahead of two blades
    period256 = opr_time[0][NOISE_REVOLUTION + 1] - opr_time[0][NOISE_REVOLUTION];
    for (int k = 0; k < 2; k++) begin
      shift = (k == 0) ? int'(half_pitch[0]) / 8 : int'(half_pitch[0]) * 3 / 4;
      noise_stamp[k] = opr_time[0][NOISE_REVOLUTION] + passage_time(period256, 0, NOISE_BLADE[k], NOISE_PROBE)
                       - longint'(shift) * period256 / 65536;
      add_pulse(NOISE_PROBE, noise_stamp[k]);
    end

    // Blade passings, from the revolution before the first OPR on
    for (int stage = 0; stage < 2; stage++) begin
      revolutions = (stage == 0) ? REVOLUTIONS_0 : REVOLUTIONS_1;
      for (int r = -1; r < revolutions - 1; r++) begin
        period256 = (r < 0) ? (opr_time[stage][1] - opr_time[stage][0]) : (opr_time[stage][r + 1] - opr_time[stage][r]);
        for (int blade = 0; blade < blade_count[stage]; blade++) begin
          for (int probe = 0; probe < 8; probe++) begin
            channel = (stage == 0) ? probe : probe + 9;
            stamp = ((r < 0) ? opr_time[stage][0] - period256 : opr_time[stage][r])
                    + passage_time(period256, stage, blade, probe);
            if ((stage == 0) && (probe == 0) && (blade == blade_count[0] - 1) && (r >= 1)) begin
              // Passes within a sample of the next OPR: after it, before it, before it in its own sample
              shift = (r % 3 == 0) ? 64 : ((r % 3 == 1) ? -100 : -int'(opr_time[0][r + 1] & 64'hFF) / 2 - 1);
              stamp = opr_time[0][r + 1] + longint'(shift);
              near_opr_cases++;
            end else if ((stage == 1) && (probe == 0) && (blade == 0) && (r >= 1)) begin
              // Passes within a sample of its own OPR: in the sample before, after it, before it in its own sample
              stamp = opr_time[1][r];
              shift = (r % 3 == 0) ? -int'(stamp & 64'hFF) - 1 : ((r % 3 == 1) ? 100 : -int'(stamp & 64'hFF) / 2 - 1);
              stamp = stamp + longint'(shift);
              near_opr_cases++;
            end else if ((stage == 1) || (r != TIE_REVOLUTION)) begin
              stamp = stamp + longint'(jitter(150));
            end
            if ((stage == 0) && (r == MISSED_REVOLUTION) && (blade == 5) && (probe == 2)) begin
              continue;
            end
            if ((stamp > 64'd1000 * 256) && (stamp < (64'd1 << 40))) begin
              add_pulse(channel, stamp);
            end
            if ((stage == 0) && (r == MISSED_REVOLUTION) && (blade == 6) && (probe == 5)) begin
              add_pulse(channel, stamp + base_period[0] * 256 / 2000);
            end
          end
        end
      end
    end
    pulses.sort() with (item.key);
  endfunction

  // SEQUENCER MODEL AND ARRIVAL DRIVER
  // One process in a fixed order: lock losses seen in this cycle, then a
  // sweep and an arrival that the next edge takes.
  int presented = 0;
  int sweeps_taken = 0;
  int physical_checks = 0;
  bit consumed = 0;
  int unknown_cycles = 0;
  bit chained = 0;
  int last_take = 0;
  int cycle = 0;
  int backlog_takes = 0;
  int backlog_cycles = 0;
  int slowest_take = 0;
  longint unsigned skip_to;
  longint unsigned guard_end;

  task automatic take_sweep();
    sweep_t          expected;
    int              found;
    bit              gap;
    int              stage;
    int              valid_words;
    logic [31:0]     word;
    longint unsigned nominal;
    longint signed   offset;
    longint unsigned opened;
    stage = sweep_stage;
    opened = 0;
    found = -1;
    foreach (expected_sweeps[k]) begin
      if ((found < 0) && (expected_sweeps[k].stage == sweep_stage)) begin
        found = k;
      end
    end
    check(found >= 0, "sweep request without a valid revolution");
    gap = 0;
    if (found >= 0) begin
      expected = expected_sweeps[found];
      gap = expected.gap;
      opened = expected.opened;
      expected_sweeps.delete(found);
      check(expected.parity == sweep_parity, "sweep parity");
      check(expected.period == sweep_period, "sweep period");
      check(expected.change == longint'($signed(sweep_period_change)), $sformatf("sweep period change %0d, model %0d",
                                                                              $signed(sweep_period_change), expected.change));
      check(dut.rate[stage] == ref_rate[stage], $sformatf("phase rate %0d, model %0d", dut.rate[stage], ref_rate[stage]));
    end
    valid_words = 0;
    for (int blade = 0; blade < 128; blade++) begin
      for (int probe = 0; probe < 8; probe++) begin
        word = probe[0] ? store[4 * stage + probe / 2][{sweep_parity, blade[6:0]}][63:32]
                        : store[4 * stage + probe / 2][{sweep_parity, blade[6:0]}][31:0];
        check(word == ref_mem[stage][sweep_parity][blade][probe],
              $sformatf("stage %0d parity %0d blade %0d probe %0d: %h, model %h", stage, sweep_parity,
                        blade, probe, word, ref_mem[stage][sweep_parity][blade][probe]));
        if (window) begin
          check_truth(stage, opened, blade, probe, word);
          valid_words += word[31];
        end else if (ref_mem[stage][sweep_parity][blade][probe][31]) begin
          valid_words++;
          nominal = passage_time(sweep_period, stage, blade, probe);
          offset = longint'(ref_mem[stage][sweep_parity][blade][probe][30:0]) - longint'(nominal);
          offset = ((offset + (64'sd1 << 30)) & MASK31) - (64'sd1 << 30);
          // After a gap c no longer follows the accelerating spool, and later blades can take their
          // neighbour's number, which the fit sees as a saturated deflection.
          if ((stage == 1) && gap && ((offset <= -256) || (offset >= 256))) begin
            far_after_gap++;
            offset = 0;
          end
          check((offset > -256) && (offset < 256) || ((stage == 1) && (blade == 0) && (probe == 0))
                || ((stage == 0) && (probe == NOISE_PROBE) && ((blade == NOISE_BLADE[0]) || (blade == NOISE_BLADE[1]))), $sformatf("stage %0d blade %0d probe %0d far from nominal: %0d",
                                                         stage, blade, probe, offset));
          physical_checks++;
        end
        ref_mem[stage][sweep_parity][blade][probe] = '0;
        if (probe[0]) begin
          store[4 * stage + probe / 2][{sweep_parity, blade[6:0]}][63:32] = '0;
        end else begin
          store[4 * stage + probe / 2][{sweep_parity, blade[6:0]}][31:0] = '0;
        end
      end
    end
    $display("sweep %0d: stage %0d parity %0d period %0d, %0d valid half words", sweeps_taken, stage,
             sweep_parity, sweep_period, valid_words);
    sweeps_taken++;
    window_sweeps++;
    sweep_order = $sformatf("%s%0d", sweep_order, stage);
  endtask

  always @(negedge clk) begin
    if (rst_n) begin
      cycle++;
      if ($isunknown({arr_ready, defl_req, sweep_valid, angle_valid, tbl_ack, opr_reject, lock_loss, revolution_done,
                      locked, duplicate, unmatched, mem_idle})) begin
        unknown_cycles++;
      end

      // Event counts and timeouts
      for (int spool = 0; spool < 2; spool++) begin
        if (lock_loss[spool]) begin
          dut_losses[spool]++;
          ref_timeout(spool);
        end
        dut_rejects[spool] += opr_reject[spool];
        dut_revolutions[spool] += revolution_done[spool];
      end
      dut_duplicates += duplicate;
      dut_unmatched += unmatched;

      // Sweep requests
      if (sweep_valid && sweep_ready) begin
        take_sweep();
      end

      // Arrivals
      if (consumed) begin
        arr_valid = 1'b0;
        consumed = 0;
      end
      if (!arr_valid && (pulses.size() > 0) && ((pulses[0].stamp >> 8) + 8 <= sample_count)) begin
        arr_valid = 1'b1;
        arr_channel = pulses[0].channel;
        arr_time = pulses[0].stamp[47:0];
        void'(pulses.pop_front());
      end
      // The model takes an arrival when the indexer takes it from its queue
      if (dut.arrival_take) begin
        if ((taken[0].channel == 5'd8) || (taken[0].channel == 5'd17)) begin
          if (window) begin
            check(locked[taken[0].channel == 5'd17] == ref_locked[taken[0].channel == 5'd17],
                  $sformatf("spool %0d lock %0b at an OPR, model %0b", taken[0].channel == 5'd17,
                            locked[taken[0].channel == 5'd17], ref_locked[taken[0].channel == 5'd17]));
          end
          ref_opr(taken[0].channel == 5'd17, taken[0].stamp);
          chained = 0;
        end else begin
          ref_arrival(taken[0].channel > 5'd8, (taken[0].channel > 5'd8) ? taken[0].channel - 9 : taken[0].channel,
                      taken[0].stamp);

          // Spacing of probe arrivals that waited in the queue
          if (chained) begin
            backlog_takes++;
            backlog_cycles += cycle - last_take;
            if (cycle - last_take > slowest_take) begin
              slowest_take = cycle - last_take;
            end
          end
          last_take = cycle;
          chained = (taken.size() > 1);
        end
        void'(taken.pop_front());
      end

      if (arr_valid && arr_ready) begin
        taken.push_back('{0, arr_channel, arr_time});
        presented++;
        consumed = 1;
      end

      // Skip to the next pulse or write once everything before it is placed
      skip_load = 1'b0;
      if (window_active && !arr_valid && (taken.size() == 0) && !dut.arrival_take && (dut.front_state == dut.F_IDLE)
          && (dut.write_state == dut.W_IDLE) && !dut.div_busy && !sweep_valid
          && ((skip_first < 0) || (dut.elapsed_spool != 1'(skip_first)))) begin
        skip_to = window_end;
        if ((pulses.size() > 0) && ((pulses[0].stamp >> 8) + 8 < skip_to)) begin
          skip_to = (pulses[0].stamp >> 8) + 8;
        end
        if ((window_writes.size() > 0) && (window_writes[0].sample < skip_to)) begin
          skip_to = window_writes[0].sample;
        end
        // A sweep is taken at its guard time, before the next OPR moves the phase rate
        foreach (expected_sweeps[k]) begin
          guard_end = ((expected_sweeps[k].opened + expected_sweeps[k].period) >> 8)
                      + ((expected_sweeps[k].period >> 8) >> guard_shift) + 8;
          if (guard_end < skip_to) begin
            skip_to = guard_end;
          end
        end
        if (skip_to > sample_count + 4 * SKIP_MARGIN) begin
          skip_load = 1'b1;
          skip_value = 40'(skip_to - SKIP_MARGIN);
        end
      end
    end
  end

  // DECISIONS
  // The model decides as the indexer takes an OPR, so its letter is there when the indexer's comes.
  function automatic string decision_name(input byte letter);
    case (letter)
      "S": return "seed";
      "A": return "accept";
      "G": return "glitch";
      "L": return "too long";
      "?": return "after the trial";
      default: return "none";
    endcase
  endfunction

  always @(negedge clk) begin
    int  spool;
    int  index;
    byte letter;
    if (rst_n && (dut.front_state == dut.F_OPR_APPLY)) begin
      spool = dut.arrival_spool;
      // The letter follows the event that the decision raises, so a glitch that re-seeds counts as too long
      if (dut.event_seed) begin
        letter = "S";
      end else if (dut.event_accept) begin
        letter = "A";
      end else if (dut.event_glitch) begin
        letter = "G";
      end else if (dut.event_long) begin
        letter = "L";
      end else begin
        letter = "-";
      end
      index = dut_decisions[spool].len();
      dut_decisions[spool] = {dut_decisions[spool], string'(letter)};
      if (window) begin
        check((ref_decisions[spool].len() > index) && (ref_decisions[spool][index] == letter)
              && (specified[spool].len() > index)
              && ((specified[spool][index] == letter) || (specified[spool][index] == "?")),
              $sformatf("spool %0d OPR at sample %0d: indexer decides %s, model %s, specified %s", spool,
                        dut.arrival_time >> 8, decision_name(letter),
                        decision_name((ref_decisions[spool].len() > index) ? ref_decisions[spool][index] : " "),
                        decision_name((specified[spool].len() > index) ? specified[spool][index] : " ")));
      end
    end
  end

  // RUNNING PHASE ERROR
  // The correction that the front applies must be the model's c at that
  // arrival. An accepted OPR and a lock loss leave c at 0.
  logic [1:0][15:0] error_before;
  int               corrections_checked = 0;
  int               cleared_at_opr [2] = '{0, 0};
  int               cleared_at_loss [2] = '{0, 0};

  always @(negedge clk) begin
    int want;
    if (rst_n) begin
      if (dut.front_state == dut.F_CORRECT) begin
        if (corrections.size() == 0) begin
          check(0, "phase correction with no arrival in the model");
        end else begin
          want = corrections.pop_front();
          check($signed(dut.phase_correction) == want, $sformatf("phase correction %0d, model %0d",
                                                                   $signed(dut.phase_correction), want));
          corrections_checked++;
        end
      end
      for (int spool = 0; spool < 2; spool++) begin
        if (revolution_done[spool] || lock_loss[spool]) begin
          check(dut.phase_error[spool] == '0, $sformatf("spool %0d phase error %0d after an OPR or a lock loss", spool,
                                                        $signed(dut.phase_error[spool])));
          if (error_before[spool] != '0) begin
            if (lock_loss[spool]) begin
              cleared_at_loss[spool]++;
            end else begin
              cleared_at_opr[spool]++;
            end
          end
        end
      end
      error_before = dut.phase_error;
    end
  end

  // SEQUENCER MODEL: BLADE-ANGLE READS
  logic [2:0]  angle_expect = '0;
  logic [15:0] angle_expect_data [3];
  int          angle_reads = 0;

  always @(negedge clk) begin
    logic [7:0] address;
    if (rst_n) begin
      check(angle_valid == angle_expect[2], "angle_valid three cycles after angle_req");
      if (angle_expect[2]) begin
        check(angle_data == angle_expect_data[2], "angle_data");
        angle_reads++;
      end
      angle_expect = {angle_expect[1:0], 1'b0};
      angle_expect_data[2] = angle_expect_data[1];
      angle_expect_data[1] = angle_expect_data[0];
      angle_req = 1'b0;
      if (tables_loaded && (!window || (dut.seeded != 2'b00)) && (($urandom % 40) == 0)) begin
        address = 8'($urandom);
        angle_req = 1'b1;
        angle_addr = address;
        angle_expect[0] = 1'b1;
        angle_expect_data[0] = blade_angle[address[7]][address[6:0]];
      end
    end
  end

  // HOST TABLE ACCESS
  task automatic host_access(input bit write, input int stage, input int blade, input logic [15:0] data,
                             output logic [15:0] read_back);
    @(negedge clk);
    tbl_req <= 1'b1;
    tbl_write <= write;
    tbl_addr <= {stage[0], blade[6:0]};
    tbl_wdata <= data;
    do begin
      @(negedge clk);
    end while (!tbl_ack);
    read_back = tbl_rdata;
    tbl_req <= 1'b0;
  endtask

  // HOST ACCESS AT A BIST START
  // The register block raises a table request as the hold rises, or a cycle ahead of it. The indexer must answer
  // it under the hold, and report idle only once the answer is in.
  task automatic host_at_hold(input bit write, input int stage, input int blade, input logic [15:0] data,
                              input int lead, output logic [15:0] read_back);
    int waited;
    int early_idle;
    @(negedge clk);
    tbl_req <= 1'b1;
    tbl_write <= write;
    tbl_addr <= {stage[0], blade[6:0]};
    tbl_wdata <= data;
    if (lead > 0) begin
      @(negedge clk);
    end
    bist_hold = 1'b1;
    waited = 0;
    early_idle = 0;
    do begin
      @(negedge clk);
      waited++;
      early_idle += mem_idle;
    end while (!tbl_ack && (waited < 100));
    read_back = tbl_rdata;
    check(tbl_ack, $sformatf("host %s of stage %0d blade %0d raised %0d cycles before the hold: no acknowledge",
                             write ? "write" : "read", stage, blade, lead));
    check(early_idle == 0, $sformatf("mem_idle in %0d cycles with a host request pending", early_idle));
    tbl_req <= 1'b0;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!mem_idle && (waited < 10));
    check(mem_idle, "mem_idle after the host access under the hold");
    bist_hold = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  // WINDOW TESTS
  // Each test starts from a core reset, with 128 blades a stage whose passings keep clear of the OPR, and runs
  // the register block's own LOCK_TOLERANCE unless it writes another. Decisions are strings, one letter an OPR:
  // S seed, A accept, G glitch, L too long, and | a core reset.
  function automatic int truth_key(input int stage, input int turn, input int blade, input int probe);
    return ((stage * 256 + turn) * 128 + blade) * 8 + probe;
  endfunction

  // Every half word of a swept revolution holds its own blade's passing, measured from the OPR that opened it
  function automatic void check_truth(input int stage, input longint unsigned opened, input int blade, input int probe,
                                      input logic [31:0] word);
    int          turn;
    logic [31:0] expected;
    turn = -1;
    foreach (window_oprs[stage][k]) begin
      if (window_oprs[stage][k] == opened) begin
        turn = k;
      end
    end
    expected = '0;
    if ((turn >= 0) && truth_stamp.exists(truth_key(stage, turn, blade, probe))) begin
      expected = {1'b1, 31'((truth_stamp[truth_key(stage, turn, blade, probe)] - opened) & MASK31)};
      truth_words++;
    end
    check(word == expected, $sformatf("stage %0d turn %0d blade %0d probe %0d holds %h, its passing %h", stage, turn,
                                      blade, probe, word, expected));
  endfunction

  function automatic longint unsigned stamp_at(input real samples);
    return longint'(samples * 256.0);
  endfunction

  // Passing of a blade at a probe, in turns from the OPR
  function automatic real passing_turns(input int stage, input int blade, input int probe);
    logic [23:0] passage;
    passage = {blade_angle[stage][blade], 8'd0} + probe_angle[8 * stage + probe];
    return real'(passage) / 16777216.0;
  endfunction

  function automatic void add_opr(input int spool, input longint unsigned stamp);
    add_pulse(spool ? 17 : 8, stamp);
    window_oprs[spool].push_back(stamp);
  endfunction

  function automatic void add_passing(input int stage, input int turn, input int blade, input int probe,
                                      input longint unsigned stamp);
    add_pulse(stage ? probe + 9 : probe, stamp);
    truth_stamp[truth_key(stage, turn, blade, probe)] = stamp;
  endfunction

  // A spool whose period changes by the same amount every turn, from its first OPR at start (samples)
  function automatic void add_ramp(input int spool, input real start, input real period, input real change,
                                   input int turns, input bit blades);
    real at;
    for (int turn = 0; turn <= turns; turn++) begin
      add_opr(spool, stamp_at(start + period * turn + 0.5 * change * turn * turn));
    end
    for (int turn = 0; blades && (turn < turns); turn++) begin
      for (int blade = 0; blade < 128; blade++) begin
        for (int probe = 0; probe < 8; probe++) begin
          at = turn + passing_turns(spool, blade, probe);
          add_passing(spool, turn, blade, probe, stamp_at(start + period * at + 0.5 * change * at * at));
        end
      end
    end
  endfunction

  // A spool at a steady speed within each turn, with each turn's period in samples
  function automatic void add_turns(input int spool, input real start, input real periods [$], input bit blades);
    real opr_at;
    opr_at = start;
    add_opr(spool, stamp_at(opr_at));
    foreach (periods[turn]) begin
      for (int blade = 0; blades && (blade < 128); blade++) begin
        for (int probe = 0; probe < 8; probe++) begin
          add_passing(spool, turn, blade, probe,
                      stamp_at(opr_at + periods[turn] * passing_turns(spool, blade, probe)));
        end
      end
      opr_at += periods[turn];
      add_opr(spool, stamp_at(opr_at));
    end
  endfunction

  // OPR pulses alone, each the given number of samples after the one before
  function automatic void add_oprs(input int spool, input longint unsigned start,
                                   input longint unsigned distances [$]);
    longint unsigned stamp;
    stamp = start * 256 + 64;
    add_pulse(spool ? 17 : 8, stamp);
    foreach (distances[k]) begin
      stamp += distances[k] * 256;
      add_pulse(spool ? 17 : 8, stamp);
    end
  endfunction

  task automatic window_tables();
    logic [15:0] data;
    blade_count[0] = 8'd128;
    blade_count[1] = 8'd128;
    half_pitch[0] = 16'd256;
    half_pitch[1] = 16'd256;
    for (int probe = 0; probe < 8; probe++) begin
      probe_angle[probe] = {16'(8192 * probe + 512 * (probe % 3)), 8'(16 * probe + 8)};
      probe_angle[8 + probe] = {16'(8192 * probe + 4096 + 512 * (probe % 2)), 8'(9 * probe + 5)};
    end
    for (int blade = 0; blade < 128; blade++) begin
      blade_angle[0][blade] = 16'(512 * blade + 108 + (blade * 37) % 41);
      blade_angle[1][blade] = 16'(512 * blade + 285 + (blade * 23) % 31);
    end
    for (int stage = 0; stage < 2; stage++) begin
      for (int blade = 0; blade < 128; blade++) begin
        host_access(1'b1, stage, blade, blade_angle[stage][blade], data);
      end
    end
    tables_loaded = 1;
  endtask

  // A core reset clears the indexer, the register block, the sample count and the store
  task automatic window_reset();
    @(negedge clk);
    rst_n = 1'b0;
    arr_valid = 1'b0;
    consumed = 0;
    skip_load = 1'b0;
    pulses.delete();
    taken.delete();
    corrections.delete();
    expected_sweeps.delete();
    window_writes.delete();
    truth_stamp.delete();
    for (int spool = 0; spool < 2; spool++) begin
      window_oprs[spool].delete();
      ref_seeded[spool] = 0;
      ref_locked[spool] = 0;
      ref_parity[spool] = 0;
      ref_prev_valid[spool] = 0;
      ref_error[spool] = 0;
      ref_gap[spool] = 0;
      for (int probe = 0; probe < 8; probe++) begin
        ref_carry_valid[spool][probe] = 0;
      end
      for (int parity = 0; parity < 2; parity++) begin
        for (int blade = 0; blade < 128; blade++) begin
          for (int probe = 0; probe < 8; probe++) begin
            ref_mem[spool][parity][blade][probe] = '0;
          end
        end
      end
    end
    foreach (store[sram, addr]) begin
      store[sram][addr] = '0;
    end
    angle_expect = '0;
    angle_req = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
  endtask

  task automatic window_begin(input string decisions_0, input string decisions_1);
    specified[0] = decisions_0;
    specified[1] = decisions_1;
    window_reset();
    failed_before = failed;
    window_sweeps = 0;
    truth_words = 0;
    for (int spool = 0; spool < 2; spool++) begin
      ref_decisions[spool] = "";
      dut_decisions[spool] = "";
      ref_rejects[spool] = 0;
      ref_revolutions[spool] = 0;
      ref_losses[spool] = 0;
      dut_rejects[spool] = 0;
      dut_revolutions[spool] = 0;
      dut_losses[spool] = 0;
    end
    ref_duplicates = 0;
    ref_unmatched = 0;
    dut_duplicates = 0;
    dut_unmatched = 0;
  endtask

  // A core reset within a test, marked in both decision strings
  task automatic restart_core();
    window_reset();
    for (int spool = 0; spool < 2; spool++) begin
      ref_decisions[spool] = {ref_decisions[spool], "|"};
      dut_decisions[spool] = {dut_decisions[spool], "|"};
    end
  endtask

  function automatic longint unsigned after_pulses(input longint unsigned extra);
    pulses.sort() with (item.key);
    return (pulses[$].stamp >> 8) + extra;
  endfunction

  // Plays the pulses and writes up to the last sample. With settle, it then waits until every arrival is placed
  // and every sweep taken.
  task automatic window_run(input longint unsigned last_sample, input bit settle);
    logic [31:0] data;
    pulses.sort() with (item.key);
    window_end = last_sample;
    window_active = 1;
    forever begin
      @(negedge clk);
      if ((window_writes.size() > 0) && (sample_count >= window_writes[0].sample)) begin
        register_access(1'b1, REG_LOCK_TOLERANCE, window_writes[0].value, data);
        void'(window_writes.pop_front());
      end
      if ((sample_count >= window_end) && (!settle || ((pulses.size() == 0) && !arr_valid && (taken.size() == 0)
                                                        && (dut.front_state == dut.F_IDLE) && !sweep_valid))) begin
        break;
      end
    end
    window_active = 0;
  endtask

  // Plays the pulses with one LOCK_TOLERANCE write, the given number of cycles after the sample count reaches the
  // trigger
  task automatic window_run_in_flight(input longint unsigned last_sample, input longint unsigned trigger,
                                      input int delay, input logic [31:0] value);
    logic [31:0] data;
    int          waited;
    bit          written;
    pulses.sort() with (item.key);
    window_end = last_sample;
    window_active = 1;
    waited = 0;
    written = 0;
    forever begin
      @(negedge clk);
      if (!written && (sample_count >= trigger)) begin
        if (waited == delay) begin
          register_access(1'b1, REG_LOCK_TOLERANCE, value, data);
          written = 1;
        end
        waited++;
      end
      if (written && (sample_count >= window_end) && (pulses.size() == 0) && !arr_valid && (taken.size() == 0)
          && (dut.front_state == dut.F_IDLE) && !sweep_valid) begin
        break;
      end
    end
    window_active = 0;
  endtask

  task automatic window_finish(input string name, input int sweeps, input int numbered);
    repeat (20) @(negedge clk);
    for (int spool = 0; spool < 2; spool++) begin
      check(ref_decisions[spool] == specified[spool], $sformatf("%s spool %0d: model decides %s, specified %s", name,
                                                                spool, ref_decisions[spool], specified[spool]));
      check(dut_decisions[spool] == ref_decisions[spool], $sformatf("%s spool %0d: indexer decides %s, model %s",
                                                                    name, spool, dut_decisions[spool],
                                                                    ref_decisions[spool]));
      check(dut_rejects[spool] == ref_rejects[spool], $sformatf("%s spool %0d: OPR_REJECT %0d, model %0d", name, spool,
                                                                dut_rejects[spool], ref_rejects[spool]));
      check(dut_revolutions[spool] == ref_revolutions[spool], $sformatf("%s spool %0d: %0d revolutions, model %0d",
                                                                        name, spool, dut_revolutions[spool],
                                                                        ref_revolutions[spool]));
      check(dut_losses[spool] == 0, $sformatf("%s spool %0d: LOCK_LOSS %0d", name, spool, dut_losses[spool]));
      check(locked[spool] == ref_locked[spool], $sformatf("%s spool %0d: lock %0b at the end, model %0b", name, spool,
                                                          locked[spool], ref_locked[spool]));
    end
    check(expected_sweeps.size() == 0, $sformatf("%s: %0d sweeps never requested", name, expected_sweeps.size()));
    check(window_sweeps == sweeps, $sformatf("%s: %0d sweeps, %0d expected", name, window_sweeps, sweeps));
    check(truth_words == numbered, $sformatf("%s: %0d passings numbered, %0d expected", name, truth_words, numbered));
    check((dut_duplicates == ref_duplicates) && (dut_unmatched == ref_unmatched),
          $sformatf("%s: %0d duplicate and %0d unmatched, model %0d and %0d", name, dut_duplicates, dut_unmatched,
                    ref_duplicates, ref_unmatched));
    for (int stage = 0; stage < 2; stage++) begin
      for (int parity = 0; parity < 2; parity++) begin
        for (int blade = 0; blade < 128; blade++) begin
          for (int probe = 0; probe < 8; probe++) begin
            check((probe[0] ? store[4 * stage + probe / 2][{parity[0], blade[6:0]}][63:32]
                            : store[4 * stage + probe / 2][{parity[0], blade[6:0]}][31:0])
                  == ref_mem[stage][parity][blade][probe], $sformatf("%s: store contents at the end", name));
          end
        end
      end
    end
    $display("%s: decisions %s and %s, %0d sweeps, %0d passings numbered, %0d duplicate, %0d unmatched: %s", name,
             dut_decisions[0], dut_decisions[1], window_sweeps, truth_words, dut_duplicates, dut_unmatched,
             (failed == failed_before) ? "passed" : $sformatf("%0d checks failed", failed - failed_before));
  endtask

  // WRITE IN FLIGHT
  // Spool 0 locks at P = 77,500 while LOCK_TOLERANCE holds 0x020100 (W = 860) or 0x050800 (W = 3,558), and the
  // other value is written as the indexer takes the next OPR. That OPR comes 3,590, 3,558, 892 or 860 samples
  // early, one trial each, so the four decisions show the window that it was judged with. A mix of the two
  // values' bits has RELATIVE 0 to 7 and ABSOLUTE 0, 256, 2,048 or 2,304, and none but the two values puts
  // W = 302 * RELATIVE + ABSOLUTE within 32 samples above 860 or 3,558, so the four trials tell them apart from
  // every mix.
  localparam int IN_FLIGHT_EARLY [4] = '{3590, 3558, 892, 860};

  // The write starts 0 to 23 cycles after the sample count passes the OPR, from before the indexer takes it until
  // after its window is formed, in both directions. The OPR must be judged with the value in the register as it
  // is taken, so the written value up to some delay and the held one from the next delay on.
  task automatic window_write_in_flight();
    logic [31:0] data;
    logic [23:0] held;
    logic [23:0] wanted;
    logic [23:0] judged;
    logic [23:0] first_judged;
    int          index;
    int          sweeps;
    byte         letter;
    int          taken_up_to [2];
    bit          ordered [2];
    window_begin("", "");
    sweeps = 0;
    for (int direction = 0; direction < 2; direction++) begin
      held = direction ? 24'h05_0800 : 24'h02_0100;
      wanted = direction ? 24'h02_0100 : 24'h05_0800;
      taken_up_to[direction] = -1;
      ordered[direction] = 1;
      for (int delay = 0; delay < 24; delay++) begin
        for (int trial = 0; trial < 4; trial++) begin
          if ((direction > 0) || (delay > 0) || (trial > 0)) begin
            restart_core();
            specified[0] = {specified[0], "|"};
            specified[1] = {specified[1], "|"};
          end
          specified[0] = {specified[0], "SA?"};
          index = specified[0].len() - 1;
          register_access(1'b1, REG_LOCK_TOLERANCE, {8'd0, held}, data);
          add_oprs(0, 2000, '{77_500, 77_500 - IN_FLIGHT_EARLY[trial]});
          window_run_in_flight(after_pulses(1000), 2000 + 77_500 + 77_500 - IN_FLIGHT_EARLY[trial] + 4, delay,
                               {8'd0, wanted});
          judged = tolerance_taken[0];
          case (judged)
            24'h05_0800: letter = (IN_FLIGHT_EARLY[trial] <= 3558) ? "A" : "G";
            24'h02_0100: letter = (IN_FLIGHT_EARLY[trial] <= 860) ? "A" : "G";
            default: letter = "?";
          endcase
          specified[0][index] = letter;
          sweeps += (letter == "A");
          if (trial == 0) begin
            first_judged = judged;
          end
          check(((judged == held) || (judged == wanted)) && (judged == first_judged),
                $sformatf("window_write_in_flight: delay %0d, OPR %0d samples early judged with %h, the first with %h",
                          delay, IN_FLIGHT_EARLY[trial], judged, first_judged));
        end
        if (first_judged == wanted) begin
          ordered[direction] &= (taken_up_to[direction] == delay - 1);
          taken_up_to[direction] = delay;
        end
      end
      check(ordered[direction] && (taken_up_to[direction] >= 0) && (taken_up_to[direction] < 23),
            $sformatf("window_write_in_flight: %h to %h taken by the OPR up to delay %0d, in order %0b", held,
                      wanted, taken_up_to[direction], ordered[direction]));
      $display("window_write_in_flight: %h to %h is taken by the OPR up to delay %0d", held, wanted,
               taken_up_to[direction]);
    end
    window_finish("window_write_in_flight", sweeps, 0);
  endtask

  // +window=NAME runs one test
  string window_only = "";

  function automatic bit window_selected(input string name);
    return (window_only == "") || (window_only == name);
  endfunction

  // An OPR 1,000 samples early at 60,000 rpm lies outside the reset window of 906 samples
  task automatic window_glitch_60k();
    window_begin("SAAGAA", "SAAAA");
    add_turns(0, 2000.0, '{77_500.0, 77_500.0, 77_500.0, 77_500.0}, 1);
    add_pulse(8, window_oprs[0][3] - 1000 * 256);
    add_turns(1, 30_000.0, '{77_500.0, 77_500.0, 77_500.0, 77_500.0}, 1);
    window_run(after_pulses(2000), 1);
    window_finish("window_glitch_60k", 6, 6 * 1024);
  endtask

  // P / 256 a turn at 581 rpm, speeding up and slowing down
  task automatic window_ramp_581();
    window_begin("SAAAAAA", "SAAAAAA");
    add_ramp(0, 2000.0, 8_000_000.0, -31_250.0, 6, 1);
    add_ramp(1, 2_700_000.0, 8_000_000.0, 31_250.0, 6, 1);
    window_run(after_pulses(40_000), 1);
    window_finish("window_ramp_581", 10, 10 * 1024);
  endtask

  // Twice that, beyond the tracked acceleration and inside the window of 3P / 256
  task automatic window_ramp_581_double();
    window_begin("SAAAAAA", "SAAAAAA");
    add_ramp(0, 2000.0, 8_000_000.0, -62_500.0, 6, 1);
    add_ramp(1, 2_700_000.0, 7_800_000.0, 62_500.0, 6, 1);
    window_run(after_pulses(40_000), 1);
    window_finish("window_ramp_581_double", 10, 10 * 1024);
  endtask

  // P / 256 a turn at 60,000 rpm
  task automatic window_ramp_60k();
    window_begin("SAAAAAA", "SAAAAAA");
    add_ramp(0, 2000.0, 77_500.0, -302.0, 6, 1);
    add_ramp(1, 30_000.0, 77_500.0, 302.0, 6, 1);
    window_run(after_pulses(2000), 1);
    window_finish("window_ramp_60k", 10, 10 * 1024);
  endtask

  // 4P / 256 a turn. Speeding up, the next OPR is a glitch and the one after it too long, so the spool is
  // re-seeded there and locks again at the next. Slowing down, every OPR after a lock is too long.
  task automatic window_beyond();
    window_begin("SAGLAGLA", "SALALALA");
    add_ramp(0, 2000.0, 77_500.0, -1211.0, 7, 1);
    add_ramp(1, 30_000.0, 77_500.0, 1211.0, 7, 1);
    window_run(after_pulses(2000), 1);
    window_finish("window_beyond", 0, 0);
  endtask

  // A glitch inside the period limits, then the true OPR 800 samples late. On spool 1 a glitch 1,000 samples
  // early, then the true OPR 900 samples late, next to the window's edge of 906.
  task automatic window_after_glitch();
    window_begin("SAAGAA", "SAGAA");
    add_turns(0, 2000.0, '{77_500.0, 77_500.0, 78_300.0, 77_400.0}, 1);
    add_pulse(8, window_oprs[0][2] + 70_000 * 256);
    add_turns(1, 30_000.0, '{77_500.0, 78_400.0, 78_400.0}, 1);
    add_pulse(17, window_oprs[1][1] + 76_500 * 256);
    window_run(after_pulses(2000), 1);
    window_finish("window_after_glitch", 5, 5 * 1024);
  endtask

  // A core reset in mid-revolution, with ABSOLUTE 50 written before. Afterwards the register reads its reset
  // value again, both spools start from seeding, and a turn 600 samples longer is accepted.
  task automatic window_core_reset();
    logic [31:0] data;
    window_begin("SAA|SAAGAA", "SAA|SAAA");
    window_writes.push_back('{1000, 32'd50});
    add_turns(0, 2000.0, '{77_500.0, 77_500.0, 77_500.0}, 1);
    add_turns(1, 30_000.0, '{77_500.0, 77_500.0, 77_500.0}, 1);
    window_run(195_000, 0);
    register_access(1'b0, REG_LOCK_TOLERANCE, '0, data);
    check(data == 32'd50, $sformatf("window_core_reset: LOCK_TOLERANCE reads %0d before the reset", data));
    check(locked == 2'b11, "window_core_reset: spools locked before the reset");
    restart_core();
    check(lock_tolerance == 24'h03_0000, $sformatf("window_core_reset: LOCK_TOLERANCE %h after the reset",
                                                   lock_tolerance));
    register_access(1'b0, REG_LOCK_TOLERANCE, '0, data);
    check(data == 32'h0003_0000, $sformatf("window_core_reset: LOCK_TOLERANCE reads %h after the reset", data));
    check((locked == 2'b00) && (dut.seeded == 2'b00), "window_core_reset: spools unseeded after the reset");
    add_turns(0, 5000.0, '{77_500.0, 78_100.0, 78_100.0, 78_100.0}, 1);
    add_pulse(8, window_oprs[0][2] + 77_100 * 256);
    add_turns(1, 20_000.0, '{77_500.0, 77_500.0, 77_500.0}, 1);
    window_run(after_pulses(2000), 1);
    window_finish("window_core_reset", 7, 7 * 1024);
  endtask

  // The fields at their extremes, each from a core reset, OPRs alone
  task automatic window_fields();
    window_begin("SLAALAGA|SAALAAGA|SAAAGL|SAAAL|SAAL", "|||SAAA|");

    // RELATIVE 0, ABSOLUTE 0: only the last period itself. Before the lock, an OPR short of PERIOD_MIN re-seeds.
    window_writes.push_back('{500, 32'h0000_0000});
    add_oprs(0, 2000, '{30_000, 77_500, 77_500, 77_501, 77_501, 77_000, 501});
    window_run(after_pulses(1000), 1);

    // RELATIVE 0, ABSOLUTE 1,000: the absolute window of release 1.0, at both edges
    restart_core();
    window_writes.push_back('{500, 32'd1000});
    add_oprs(0, 2000, '{77_501, 78_501, 79_502, 78_000, 77_000, 75_999, 1101});
    window_run(after_pulses(1000), 1);

    // RELATIVE 255, ABSOLUTE 0, far past the host's limit of P / 2: the window is 255/256 of P, so PERIOD_MIN alone
    // rejects a glitch
    restart_core();
    window_writes.push_back('{500, 32'h00FF_0000});
    add_oprs(0, 2000, '{77_100, 64_000, 127_750, 63_999, 190_997});
    window_run(after_pulses(1000), 1);

    // RELATIVE 255, ABSOLUTE 65,535. P - W is negative, and on spool 1 W takes its largest value, 16,776,960, so
    // P + W needs 26 bits.
    restart_core();
    period_max = 24'hFF_FFFF;
    window_writes.push_back('{500, 32'h00FF_FFFF});
    add_oprs(0, 2000, '{80_000, 64_000, 193_285, 451_346});
    add_oprs(1, 3000, '{16_777_000, 16_777_000, 70_000});
    window_run(after_pulses(1000), 1);
    period_max = 24'd8_200_000;

    // A write between two OPRs applies from the next one
    restart_core();
    add_oprs(0, 2000, '{77_500, 78_400, 78_401});
    window_writes.push_back('{2000 + 77_500 + 78_400 + 1000, 32'h0000_0000});
    window_run(after_pulses(1000), 1);
    window_finish("window_fields", 12, 0);
  endtask

  // GUARD PHASE
  // The elapsed-time subtractor serves the spools on alternate cycles. As a guard closes, this notes the spool
  // that it served in the first cycle of the sample.
  int         first_served = 0;
  logic [1:0] closed_before = '0;
  bit [1:0]   guard_phases = '0;

  always @(negedge clk) begin
    if (rst_n) begin
      if (!adc_phase) begin
        first_served = dut.elapsed_spool;
      end
      if (|(dut.closed & ~closed_before)) begin
        guard_phases[first_served] = 1'b1;
      end
      closed_before = dut.closed;
    end
  end

  // Both spools turn alike, so both guards end in the same sample. The skips place the subtractor's turn so that
  // it serves spool 0 first in each sample in one trial and spool 1 first in the other. Stage 0 is swept first
  // in both.
  task automatic window_stage_order();
    window_begin("SAAA|SAAA", "SAAA|SAAA");
    for (int trial = 0; trial < 2; trial++) begin
      if (trial > 0) begin
        restart_core();
      end
      skip_first = trial;
      sweep_order = "";
      add_turns(0, 2000.0, '{77_500.0, 77_500.0, 77_500.0}, 1);
      add_turns(1, 2000.0, '{77_500.0, 77_500.0, 77_500.0}, 1);
      guard_phases = '0;
      window_run(after_pulses(2000), 1);
      check(guard_phases == 2'(1 << trial), $sformatf("window_stage_order: guards closed with spool phases %b, %b wanted",
                                                      guard_phases, 2'(1 << trial)));
      check(sweep_order == "0101", $sformatf("window_stage_order: spool %0d served first, stages swept in order %s",
                                             trial, sweep_order));
    end
    skip_first = -1;
    window_finish("window_stage_order", 8, 8 * 1024);
  endtask

  // Stage fields of 0 and of 129 to 255 number 128 blades
  task automatic window_blade_count();
    logic [1:0][7:0] fields [2] = '{{8'h81, 8'h00}, {8'hFF, 8'hD7}};
    window_begin("SAAA|SAAA", "SAAA|SAAA");
    foreach (fields[trial]) begin
      if (trial > 0) begin
        restart_core();
      end
      blade_count = fields[trial];
      add_turns(0, 2000.0, '{77_500.0, 77_500.0, 77_500.0}, 1);
      add_turns(1, 30_000.0, '{77_500.0, 77_500.0, 77_500.0}, 1);
      window_run(after_pulses(2000), 1);
    end
    blade_count = {8'd128, 8'd128};
    window_finish("window_blade_count", 8, 8 * 1024);
  endtask

  task automatic window_tests();
    period_min = 24'd64_000;
    period_max = 24'd8_200_000;
    guard_shift = 4'd8;
    window_tables();
    if (window_selected("window_glitch_60k")) begin
      window_glitch_60k();
    end
    if (window_selected("window_ramp_581")) begin
      window_ramp_581();
    end
    if (window_selected("window_ramp_581_double")) begin
      window_ramp_581_double();
    end
    if (window_selected("window_ramp_60k")) begin
      window_ramp_60k();
    end
    if (window_selected("window_beyond")) begin
      window_beyond();
    end
    if (window_selected("window_after_glitch")) begin
      window_after_glitch();
    end
    if (window_selected("window_core_reset")) begin
      window_core_reset();
    end
    if (window_selected("window_fields")) begin
      window_fields();
    end
    if (window_selected("window_write_in_flight")) begin
      window_write_in_flight();
    end
    if (window_selected("window_stage_order")) begin
      window_stage_order();
    end
    if (window_selected("window_blade_count")) begin
      window_blade_count();
    end
  endtask

  // SCENARIO
  logic [15:0] read_back;
  logic [31:0] register_data;
  int          idle_cycles;
  int          hold_checked;

  initial begin
    // +window runs the lock window tests alone
    if ($test$plusargs("window")) begin
      window = 1;
      void'($value$plusargs("window=%s", window_only));
      repeat (5) @(negedge clk);
      rst_n = 1'b1;
      window_tests();
      check(unknown_cycles == 0, $sformatf("control outputs unknown in %0d cycles", unknown_cycles));
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end

    fast = $test$plusargs("fast");
    base_period[0] = fast ? 3600 : 40000;
    base_period[1] = fast ? 2700 : 46913;
    speed_step = base_period[1] / 104;
    period_min = fast ? 24'd1500 : 24'd36000;
    period_max = fast ? 24'd6000 : 24'd60000;
    blade_count[0] = fast ? 8'd15 : 8'd128;
    blade_count[1] = fast ? 8'd13 : 8'd100;
    half_pitch[0] = 16'(65536 / blade_count[0] / 2);
    half_pitch[1] = 16'(65536 / blade_count[1] / 2 - 7);
    for (int probe = 0; probe < 8; probe++) begin
      probe_angle[probe] = {16'(512 + probe * 2300), 8'h80};
      probe_angle[8 + probe] = {16'(700 + probe * 3000), 8'(37 * probe + 5)};
    end
    probe_angle[8] = 24'h00_40FF;
    for (int blade = 0; blade < 128; blade++) begin
      blade_angle[0][blade] = (blade < blade_count[0]) ? 16'((blade * 65536) / blade_count[0] + ((blade * 37) % 41) - 20) : 16'd0;
      blade_angle[1][blade] = (blade < blade_count[1]) ? 16'((blade * 65536) / blade_count[1] + ((blade * 23) % 31) - 15) : 16'd0;
    end
    // The last stage 0 blade passes probe 0 at phase 65535, the end of the turn.
    blade_angle[0][blade_count[0] - 1] = 16'd65023;
    blade_angle[1][0] = 16'd0;
    blade_angle[0][TIE_BLADE] = 16'((TIE_BLADE * 65536) / blade_count[0]);
    blade_angle[0][TIE_BLADE + 1] = blade_angle[0][TIE_BLADE] + 2 * half_pitch[0];
    build_pulses();
    $display("%0d arrivals and OPRs, %0d passings next to an OPR", pulses.size(), near_opr_cases);

    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    // An absolute window of 1,000 or 300 samples (RELATIVE 0), as in release 1.0
    register_access(1'b1, REG_LOCK_TOLERANCE, fast ? 32'd300 : 32'd1000, register_data);

    // Table load: no OPR has been seen, so the unit clock stays off
    idle_cycles = 0;
    for (int stage = 0; stage < 2; stage++) begin
      for (int blade = 0; blade < 128; blade++) begin
        host_access(1'b1, stage, blade, blade_angle[stage][blade], read_back);
        idle_cycles += (dut.gate_enable == 1'b0);
      end
    end
    host_access(1'b0, 0, 77, 16'd0, read_back);
    check(read_back == blade_angle[0][77], "table read back");
    host_access(1'b0, 1, 3, 16'd0, read_back);
    check(read_back == blade_angle[1][3], "table read back");
    check(idle_cycles == 256, "clock gate off during table load");
    tables_loaded = 1;

    // Run until every pulse has gone in, with indexing off and then a
    // memory BIST hold for a while in the middle
    hold_checked = 0;
    for (int step = 0; pulses.size() > 0; step++) begin
      repeat (5000) @(negedge clk);

      // Host accesses wait while the hold is up
      if (!bist_hold) begin
        host_access(1'b0, $urandom % 2, $urandom % 100, 16'd0, read_back);
        check(read_back == blade_angle[tbl_addr[7]][tbl_addr[6:0]], "table read in traffic");
      end

      if ((step == 20) || (step == 24) || (step == 40) || (step == 44)) begin
        do begin
          @(negedge clk);
        end while ((taken.size() != 0) || (dut.front_state != 0) || arr_valid);
        if (step == 20) begin
          index_enable = 1'b0;
          ref_gap = '{1, 1};
        end else if (step == 24) begin
          index_enable = 1'b1;
        end else if (step == 40) begin
          bist_hold = 1'b1;
          ref_gap = '{1, 1};
          repeat (100) begin
            @(negedge clk);
            hold_checked += mem_idle;
          end
          check(hold_checked > 0, "mem_idle under hold in traffic");
        end else begin
          bist_hold = 1'b0;
        end
      end
    end

    // Both spools go silent and time out
    wait (locked == 2'b00);
    tables_loaded = 0;
    repeat (3000) @(negedge clk);
    check(dut.gate_enable == 1'b0, "clock gate off after both spools time out");

    // Hold for memory BIST with the unit stopped
    bist_hold = 1'b1;
    repeat (4) @(negedge clk);
    check(mem_idle, "mem_idle under hold");
    bist_hold = 1'b0;
    repeat (4) @(negedge clk);

    // Host accesses raised with the hold and a cycle before it
    for (int lead = 0; lead < 2; lead++) begin
      host_at_hold(1'b0, lead, 40 + lead, 16'd0, lead, read_back);
      check(read_back == blade_angle[lead][40 + lead], $sformatf("table read under the hold, %0d cycles ahead", lead));
      host_at_hold(1'b1, lead, 60 + lead, 16'hA5C3 ^ 16'(lead), lead, read_back);
      host_access(1'b0, lead, 60 + lead, 16'd0, read_back);
      check(read_back == (16'hA5C3 ^ 16'(lead)), $sformatf("table write under the hold, %0d cycles ahead", lead));
      host_access(1'b1, lead, 60 + lead, blade_angle[lead][60 + lead], read_back);
    end

    // Totals against the model
    check(unknown_cycles == 0, $sformatf("control outputs unknown in %0d cycles", unknown_cycles));
    check(expected_sweeps.size() == 0, $sformatf("%0d sweeps never requested", expected_sweeps.size()));
    check(dut_duplicates == ref_duplicates, $sformatf("duplicates %0d, model %0d", dut_duplicates, ref_duplicates));
    check(dut_unmatched == ref_unmatched, $sformatf("unmatched %0d, model %0d", dut_unmatched, ref_unmatched));
    for (int spool = 0; spool < 2; spool++) begin
      check(dut_rejects[spool] == ref_rejects[spool], $sformatf("spool %0d rejects %0d, model %0d", spool,
                                                                dut_rejects[spool], ref_rejects[spool]));
      // The missing OPR of spool 1 times out at the slow speed and comes too late at the fast one
      check(dut_losses[spool] == ((spool == 1) && !fast ? 2 : 1), $sformatf("spool %0d lock losses %0d", spool,
                                                                             dut_losses[spool]));
      check(dut_revolutions[spool] == ref_revolutions[spool], $sformatf("spool %0d revolutions %0d, model %0d",
                                                                         spool, dut_revolutions[spool], ref_revolutions[spool]));
    end
    for (int stage = 0; stage < 2; stage++) begin
      for (int parity = 0; parity < 2; parity++) begin
        for (int blade = 0; blade < 128; blade++) begin
          for (int probe = 0; probe < 8; probe++) begin
            check((probe[0] ? store[4 * stage + probe / 2][{parity[0], blade[6:0]}][63:32]
                            : store[4 * stage + probe / 2][{parity[0], blade[6:0]}][31:0])
                  == ref_mem[stage][parity][blade][probe], "store contents at the end");
          end
        end
      end
    end
    $display("%0d arrivals taken, %0d sweeps, %0d values near nominal, %0d angle reads", presented, sweeps_taken,
             physical_checks, angle_reads);
    $display("%0d carried to the next OPR, %0d written to the previous revolution, %0d duplicates, %0d unmatched",
             ref_carried, ref_previous, dut_duplicates, dut_unmatched);
    $display("%0d arrivals waited in the queue, %0.2f cycles apart on average, %0d at most", backlog_takes,
             real'(backlog_cycles) / backlog_takes, slowest_take);
    check(backlog_cycles <= 16 * backlog_takes, "one arrival per 16 cycles on average");
    $display("%0d phase corrections checked, %0d and %0d first guesses moved by c, %0d and %0d updates beyond half a pitch",
             corrections_checked, renumbered[0], renumbered[1], large_errors[0], large_errors[1]);
    $display("c cleared from non-zero: %0d and %0d at an OPR, %0d and %0d at a lock loss", cleared_at_opr[0],
             cleared_at_opr[1], cleared_at_loss[0], cleared_at_loss[1]);
    check(corrections.size() == 0, $sformatf("%0d model arrivals never reached the correction", corrections.size()));
    // At the fast speed the pitch is wide enough for numbering without c, and the missing OPR of spool 1
    // comes too late instead of timing out.
    if (!fast) begin
      check((renumbered[1] > 0) && (large_errors[1] > 0), "c needed on the accelerating spool");
      check(cleared_at_loss[1] > 0, "c cleared from non-zero at a lock loss");
    end
    // Spool 0 turns at a steady speed, so at the slow speed c can settle back to 0 before its OPR.
    check(((cleared_at_opr[0] > 0) || !fast) && (cleared_at_opr[1] > 0), "c cleared from non-zero at an OPR");
    $display("noise pulses: errors %0d and %0d, c moved by %0d and %0d; largest move %0d and %0d, %0d and %0d filtered",
             noise_error[0], noise_error[1], noise_move[0], noise_move[1], largest_move[0], largest_move[1], filtered[0],
             filtered[1]);
    for (int stage = 0; stage < 2; stage++) begin
      check(largest_move[stage] <= half_pitch[stage] / 16, $sformatf("stage %0d c moved by %0d at one arrival", stage,
                                                                      largest_move[stage]));
    end
    check(noise_written[0] && (noise_move[0] != 0) && (noise_move[0] >= -int'(half_pitch[0] / 16))
          && (noise_move[0] <= int'(half_pitch[0] / 16)), "noise close to a blade moves c by at most HALF_PITCH / 16");
    check(noise_written[1] && (noise_move[1] == 0), "noise far from a blade leaves c alone");
    $display("%0d values a pitch off after a gap in the arrivals", far_after_gap);
    check(ref_carried > 0, "carry entries used");
    check(ref_previous > 0, "previous revolution written");

    // Stage order and the BLADE_COUNT field, in the window tests' setting
    if (!fast) begin
      window = 1;
      period_min = 24'd64_000;
      period_max = 24'd8_200_000;
      guard_shift = 4'd8;
      window_tables();
      window_stage_order();
      window_blade_count();
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // WATCHDOG
  initial begin
    #40ms;
    if (window) begin
      #460ms;
    end
    $display("FAIL: watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
