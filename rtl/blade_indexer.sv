// Revolution tracking and blade numbering by phase for both spools.
module blade_indexer (
  input  logic              clk,
  input  logic              bist_clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              arr_valid,
  input  logic [4:0]        arr_channel,
  input  logic [47:0]       arr_time,
  output logic              arr_ready,
  input  logic [39:0]       sample_count,
  input  logic              index_enable,
  input  logic              tables_valid,
  input  logic [23:0]       period_min,
  input  logic [23:0]       period_max,
  input  logic [23:0]       lock_tolerance,
  input  logic [3:0]        guard_shift,
  input  logic [1:0][7:0]   blade_count,
  input  logic [1:0][15:0]  half_pitch,
  input  logic [15:0][23:0] probe_angle,
  output logic              defl_req,
  output logic              defl_write,
  output logic [2:0]        defl_sram,
  output logic              defl_half,
  output logic [7:0]        defl_addr,
  output logic [31:0]       defl_wdata,
  input  logic [31:0]       defl_rdata,
  input  logic              defl_rvalid,
  input  logic              store_busy,
  output logic              sweep_valid,
  output logic              sweep_stage,
  output logic              sweep_parity,
  output logic [31:0]       sweep_period,
  output logic [31:0]       sweep_period_change,  // dP256, signed
  input  logic              sweep_ready,
  input  logic              angle_req,
  input  logic [7:0]        angle_addr,
  output logic [15:0]       angle_data,
  output logic              angle_valid,
  input  logic              tbl_req,
  input  logic              tbl_write,
  input  logic [7:0]        tbl_addr,
  input  logic [15:0]       tbl_wdata,
  output logic              tbl_ack,
  output logic [15:0]       tbl_rdata,
  output logic [1:0]        opr_reject,
  output logic [1:0]        lock_loss,
  output logic [1:0]        revolution_done,
  output logic [1:0]        locked,
  output logic              duplicate,
  output logic              unmatched,
  input  logic              bist_hold,
  output logic              mem_idle,
  output logic              clock_active,       // the gated clock runs in the next cycle
  input  logic              bist_en,
  input  logic              bist_start,
  output logic              bist_done,
  output logic              bist_fail,
  output logic [15:0]       bist_signature
);

  localparam logic [1:0] DECIDE_SEED = 2'd0;
  localparam logic [1:0] DECIDE_ACCEPT = 2'd1;
  localparam logic [1:0] DECIDE_GLITCH = 2'd2;
  localparam logic [1:0] DECIDE_LONG = 2'd3;

  localparam logic [1:0] TAG_NONE = 2'd0;
  localparam logic [1:0] TAG_SEQUENCER = 2'd1;
  localparam logic [1:0] TAG_LOOKUP = 2'd2;
  localparam logic [1:0] TAG_HOST = 2'd3;

  typedef enum logic [3:0] {
    F_IDLE,
    F_OPR_SUB,
    F_OPR_CMP,
    F_OPR_APPLY,
    F_FLUSH,
    F_SUB,
    F_SUB_PREV,
    F_MUL_LOW,
    F_MUL_MID,
    F_MUL_HIGH,
    F_CORRECT,
    F_PHASE,
    F_GUESS,
    F_LOOK,
    F_PICK,
    F_PLACE
  } front_state_t;

  typedef enum logic [1:0] {
    W_IDLE,
    W_READ,
    W_WAIT
  } write_state_t;

  // CLOCK GATE
  logic gate_enable;
  logic gate_enable_next;
  logic gclk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= 1'b0;
    end else begin
      gate_enable <= gate_enable_next;
    end
  end

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(gclk)
  );

  assign clock_active = gate_enable;

  // SPOOL STATE
  logic [1:0]        seeded;
  logic [1:0]        parity;
  logic [1:0]        prev_valid;          // previous revolution is written and swept
  logic [1:0]        pending;             // sweep of the previous revolution not yet taken
  logic [1:0]        closed;              // guard time of the previous revolution has passed
  logic [1:0][47:0]  opr_last;
  logic [1:0][31:0]  period256;           // P in 1/256 sample
  logic [1:0][31:0]  period256_prev;      // period of the revolution before
  logic [1:0][31:0]  period_change;       // dP256, signed
  logic [1:0][29:0]  rate;
  logic [1:0][15:0]  phase_error;         // c, signed

  // FRONT STATE AND ARRIVAL
  front_state_t      front_state;
  front_state_t      front_next;
  write_state_t      write_state;
  logic              write_idle;
  logic [47:0]       arrival_time;
  logic              arrival_spool;
  logic [3:0]        arrival_probe;
  logic              arrival_take;
  logic              channel_opr;
  logic              channel_probe;
  logic              div_busy;
  logic [1:0]        timed_out;
  logic [1:0]        guard_done;
  logic              timeout_pending;
  logic              timeout_spool;

  // ARRIVAL QUEUE
  // A short queue drains the merge's snapshot banks during a burst, while
  // the front takes about 16 cycles for each probe arrival.
  localparam int QUEUE_DEPTH = 2;

  logic [QUEUE_DEPTH-1:0][52:0] queue_entry;    // {channel, time}
  logic [$clog2(QUEUE_DEPTH+1)-1:0] queue_count;
  logic              queue_push;
  logic              queue_head;
  logic [4:0]        head_channel;
  logic [47:0]       head_time;
  logic              head_spool;
  logic              head_waits;
  logic              div_spool;

  assign queue_head = (queue_count != '0);
  assign head_channel = queue_entry[0][52:48];
  assign head_time = queue_entry[0][47:0];
  assign arr_ready = gate_enable && (int'(queue_count) != QUEUE_DEPTH);
  assign queue_push = arr_valid && arr_ready;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + queue_push - arrival_take;
    end
  end

  always_ff @(posedge gclk) begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      if (queue_push && (slot == int'(queue_count) - int'(arrival_take))) begin
        queue_entry[slot] <= {arr_channel, arr_time};
      end else if (arrival_take && (slot < QUEUE_DEPTH - 1)) begin
        queue_entry[slot] <= queue_entry[slot + 1];
      end
    end
  end

  assign channel_opr = (head_channel == 5'd8) || (head_channel == 5'd17);
  assign channel_probe = (head_channel < 5'd8) || ((head_channel > 5'd8) && (head_channel < 5'd17));
  assign timeout_pending = |(timed_out & locked);
  assign timeout_spool = !(timed_out[0] && locked[0]);

  // The next arrival is taken as the current one is placed. While R of a
  // spool is being divided, its arrivals and every OPR wait.
  assign head_spool = (head_channel > 5'd8);
  assign head_waits = div_busy && (channel_opr || (head_spool == div_spool));
  assign arrival_take = queue_head && !timeout_pending && !head_waits
                        && ((front_state == F_IDLE) || ((front_state == F_PLACE) && write_idle));

  // SPOOL EVENTS
  logic [1:0]  decision;
  logic        event_spool;
  logic        event_seed;
  logic        event_accept;
  logic        event_glitch;
  logic        event_long;
  logic        event_timeout;
  logic        event_any;
  logic [31:0] opr_distance;
  logic [47:0] diff;

  assign opr_distance = (|diff[47:32]) ? 32'hFFFF_FFFF : diff[31:0];
  assign event_timeout = (front_state == F_IDLE) && timeout_pending;
  assign event_spool = event_timeout ? timeout_spool : arrival_spool;
  assign event_seed = (front_state == F_OPR_APPLY) && (decision == DECIDE_SEED);
  assign event_accept = (front_state == F_OPR_APPLY) && (decision == DECIDE_ACCEPT);
  // An OPR below PERIOD_MIN re-seeds a spool that is not locked, as a long one does, so that a spool turning
  // faster than PERIOD_MIN never locks onto every second OPR.
  assign event_glitch = (front_state == F_OPR_APPLY) && (decision == DECIDE_GLITCH) && locked[arrival_spool];
  assign event_long = (front_state == F_OPR_APPLY)
                      && ((decision == DECIDE_LONG) || ((decision == DECIDE_GLITCH) && !locked[arrival_spool]));
  assign event_any = event_seed || event_accept || event_long || event_timeout;

  // WRITE PATH HANDSHAKE
  logic        job_load;
  logic [3:0]  clear_request;             // {stage, parity}
  logic        raise_sweep;
  logic        raise_stage;
  logic [1:0]  sweep_due;

  assign write_idle = (write_state == W_IDLE);

  for (genvar s = 0; s < 2; s++) begin : g_due
    assign sweep_due[s] = pending[s] && closed[s] && write_idle && !(event_accept && (event_spool == s));
  end

  assign raise_sweep = !sweep_valid && (|sweep_due);
  assign raise_stage = !sweep_due[0];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      seeded <= '0;
      locked <= '0;
      parity <= '0;
      prev_valid <= '0;
      pending <= '0;
      closed <= '0;
      sweep_valid <= 1'b0;
      sweep_stage <= 1'b0;
      sweep_parity <= 1'b0;
      sweep_period <= '0;
      sweep_period_change <= '0;
      opr_reject <= '0;
      lock_loss <= '0;
      revolution_done <= '0;
    end else begin
      opr_reject <= '0;
      lock_loss <= '0;
      revolution_done <= '0;

      // Sweep request handshake
      if (sweep_valid && sweep_ready) begin
        sweep_valid <= 1'b0;
        pending[sweep_stage] <= 1'b0;
      end else if (raise_sweep) begin
        sweep_valid <= 1'b1;
        sweep_stage <= raise_stage;
        sweep_parity <= !parity[raise_stage];
        sweep_period <= period256[raise_stage];
        sweep_period_change <= period_change[raise_stage];
      end

      // Guard time
      for (int s = 0; s < 2; s++) begin
        if (pending[s] && !closed[s] && guard_done[s]) begin
          closed[s] <= 1'b1;
        end
      end

      // OPR decisions and timeout
      if (event_seed) begin
        seeded[event_spool] <= 1'b1;
      end

      // An untaken request of this spool names the parity that is written
      // next, so it is withdrawn rather than offered stale.
      if (event_accept) begin
        locked[event_spool] <= 1'b1;
        parity[event_spool] <= !parity[event_spool];
        prev_valid[event_spool] <= locked[event_spool];
        pending[event_spool] <= locked[event_spool];
        closed[event_spool] <= 1'b0;
        revolution_done[event_spool] <= 1'b1;
        if (sweep_valid && !sweep_ready && (sweep_stage == event_spool)) begin
          sweep_valid <= 1'b0;
        end
      end

      if (event_glitch) begin
        opr_reject[event_spool] <= 1'b1;
      end

      if (event_long) begin
        opr_reject[event_spool] <= 1'b1;
        locked[event_spool] <= 1'b0;
        closed[event_spool] <= 1'b1;
      end

      if (event_timeout) begin
        lock_loss[event_spool] <= 1'b1;
        seeded[event_spool] <= 1'b0;
        locked[event_spool] <= 1'b0;
        closed[event_spool] <= 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (event_seed || event_accept || event_long) begin
      opr_last[event_spool] <= arrival_time;
    end
    if (event_accept) begin
      period256[event_spool] <= opr_distance;
      period256_prev[event_spool] <= period256[event_spool];
    end
  end

  // PERIOD CHANGE
  // Formed a cycle after the accept from the two stored periods. The sweep
  // is raised after the guard time at the earliest, so it never sees the
  // figure in flight.
  logic [1:0][32:0] period_difference;

  for (genvar s = 0; s < 2; s++) begin : g_change
    assign period_difference[s] = {1'b0, period256[s]} - {1'b0, period256_prev[s]};

    always_ff @(posedge gclk) begin
      if (period_difference[s][32] && !period_difference[s][31]) begin
        period_change[s] <= 32'h8000_0000;
      end else if (!period_difference[s][32] && period_difference[s][31]) begin
        period_change[s] <= 32'h7FFF_FFFF;
      end else begin
        period_change[s] <= period_difference[s][31:0];
      end
    end
  end

  // ELAPSED TIME
  // One subtractor serves both spools on alternate cycles, in two steps. A
  // spool event discards the figure in flight, which was taken from the old OPR.
  // Spool 1 judges its guard one sample back when the count has just moved, so
  // it sees the sample that spool 0 saw a cycle earlier and, when both guards
  // end in one sample, spool 0 closes first.
  logic              elapsed_spool;
  logic              elapsed_owner;
  logic              elapsed_live;
  logic [39:0]       since_opr;
  logic [24:0]       elapsed;
  logic [23:0]       guard_limit;
  logic              elapsed_stale;
  logic              sample_bit;          // sample_count[0] a cycle earlier
  logic              elapsed_back;        // guard judged one sample back
  logic              guard_reached;

  assign since_opr = sample_count - opr_last[elapsed_spool][47:8];
  assign elapsed_stale = event_any && (event_spool == elapsed_owner);
  assign guard_reached = {elapsed, !elapsed_back} >= {1'b0, guard_limit, 1'b1};

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      elapsed_spool <= 1'b0;
      elapsed_owner <= 1'b0;
      elapsed_live <= 1'b0;
      timed_out <= '0;
      guard_done <= '0;
    end else begin
      elapsed_spool <= !elapsed_spool;
      elapsed_owner <= elapsed_spool;
      elapsed_live <= !(event_any && (event_spool == elapsed_spool));
      if (elapsed_live && !elapsed_stale) begin
        timed_out[elapsed_owner] <= elapsed > {1'b0, period_max};
        guard_done[elapsed_owner] <= guard_reached;
      end
      if (event_any) begin
        timed_out[event_spool] <= 1'b0;
        guard_done[event_spool] <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    elapsed <= (|since_opr[39:24]) ? '1 : {1'b0, since_opr[23:0]};
    elapsed_back <= elapsed_spool && (sample_count[0] != sample_bit);
    sample_bit <= sample_count[0];
    guard_limit <= period256[elapsed_spool][31:8] >> guard_shift;
  end

  // PHASE RATE DIVIDER
  // R = floor(2^48 / P256), saturated to 30 bits. With P256 above 2^18 the
  // first 19 quotient bits are zero and the partial remainder is 2^18.
  logic [4:0]        div_count;
  logic [31:0]       div_divisor;
  logic [31:0]       div_remainder;
  logic [28:0]       div_quotient;
  logic [32:0]       div_shifted;
  logic [33:0]       div_trial;
  logic              div_fits;
  logic              div_saturate;

  assign div_shifted = {div_remainder, 1'b0};
  assign div_trial = {1'b0, div_shifted} - {2'b00, div_divisor};
  assign div_fits = !div_trial[33];
  assign div_saturate = (opr_distance[31:19] == 13'd0) && (!opr_distance[18] || (opr_distance[17:0] == 18'd0));

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      div_busy <= 1'b0;
    end else if (event_accept) begin
      div_busy <= !div_saturate;
    end else if (div_busy && (div_count == 5'd0)) begin
      div_busy <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (event_accept) begin
      div_spool <= event_spool;
      div_count <= 5'd29;
      div_divisor <= opr_distance;
      div_remainder <= 32'h0004_0000;
      div_quotient <= '0;
      if (div_saturate) begin
        rate[event_spool] <= '1;
      end
    end else if (div_busy) begin
      div_count <= div_count - 5'd1;
      div_remainder <= div_fits ? div_trial[31:0] : div_shifted[31:0];
      div_quotient <= {div_quotient[27:0], div_fits};
      if (div_count == 5'd0) begin
        rate[div_spool] <= {div_quotient, div_fits};
      end
    end
  end

  // ARRIVAL DATAPATH
  logic [24:0]       limit_high;          // W while it is summed, then P + W
  logic [25:0]       limit_low;           // P while W is summed, then P - W, signed
  logic [7:0]        window_bits;         // RELATIVE bits still to add
  logic [2:0]        window_index;        // weight of window_bits[0]
  logic [23:0]       window_part;
  logic [23:0]       opr_samples;
  logic              below_min;
  logic              above_max;
  logic              below_tolerance;
  logic              above_tolerance;
  logic [47:0]       diff_prev;
  logic [47:0]       diff_select;
  logic              from_prev;           // O_k is O_prev
  logic [30:0]       delta;
  logic [30:0]       value_prev;
  logic [9:0]        rate_part;           // R[9:0], R[19:10], R[29:20] in turn
  logic [15:0]       probe_offset;        // q = p >> 8
  logic [41:0]       product_low;
  logic [31:0]       product_addend;
  logic [41:0]       product;
  logic [29:0]       phase_raw;
  logic [17:0]       phase_limited;       // phi
  logic [19:0]       phase_correction;    // c, or 0 for an arrival timed from O_prev
  logic [19:0]       phase_corrected;     // psi, signed
  logic [19:0]       probe_phase;         // u, signed
  logic [15:0]       wrapped;             // w
  logic [3:0]        phase_turns;         // whole turns of u + 2^15, signed
  logic [23:0]       guess_scaled;
  logic [7:0]        guess_raw;
  logic [7:0]        guess;
  logic [7:0]        count_field;
  logic [7:0]        count;               // N_s, with 0 and above 128 taken as 128
  logic [2:0][7:0]   candidate;
  logic [1:0]        issued;
  logic [2:0]        received;
  logic [2:0]        received_next;
  logic [2:0][15:0]  candidate_distance;
  logic [2:0][1:0]   candidate_offset;    // revolution of e = psi - x, signed
  logic [2:0][15:0]  candidate_error;     // e mod 2^16
  logic [2:0]        beats;               // 1 over 0, 2 over 0, 2 over 1
  logic [1:0]        winner;
  logic [6:0]        chosen_blade;
  logic [1:0]        chosen_offset;
  logic [15:0]       chosen_distance;
  logic [15:0]       chosen_error;
  logic [2:0]        flush_index;

  assign count_field = blade_count[arrival_spool];
  assign opr_samples = opr_distance[31:8];
  assign below_min = opr_samples < period_min;
  assign above_max = opr_samples > period_max;
  // W = RELATIVE * floor(P / 256) + ABSOLUTE is summed one RELATIVE bit a cycle from registers alone, up to
  // RELATIVE's highest set bit, so the OPR path keeps no multiplier and no spool select before its adders.
  assign window_part = {8'd0, limit_low[23:8]} << window_index;
  assign below_tolerance = locked[arrival_spool] && ($signed({2'b00, opr_samples}) < $signed(limit_low));
  assign above_tolerance = locked[arrival_spool] && ({1'b0, opr_samples} > limit_high);

  assign diff_prev = diff + {16'd0, period256[arrival_spool]};
  assign diff_select = diff[47] ? diff_prev : diff;
  // One 31x10 multiplier takes R in three slices. Each step adds the previous
  // partial product shifted down, which keeps (Delta * R) >> 32 exact.
  assign product_addend = (front_state == F_MUL_LOW) ? '0 : product_low[41:10];
  assign product = delta * rate_part + {10'd0, product_addend};
  assign phase_limited = (|phase_raw[29:18]) ? '1 : phase_raw[17:0];
  assign phase_correction = from_prev ? '0 : {{4{phase_error[arrival_spool][15]}}, phase_error[arrival_spool]};
  assign wrapped = probe_phase[15:0];
  assign guess_scaled = wrapped * count + 24'h00_8000;

  assign guess = (guess_raw == count) ? 8'd0 : guess_raw;
  assign candidate[0] = (guess == 8'd0) ? (count - 8'd1) : (guess - 8'd1);
  assign candidate[1] = guess;
  assign candidate[2] = ((guess + 8'd1) == count) ? 8'd0 : (guess + 8'd1);

  function automatic logic [15:0] circle_distance(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] gap;
    gap = a - b;
    return gap[15] ? (16'd0 - gap) : gap;
  endfunction

  // The revolution of e = psi - x, with x = (a + q) mod 2^16, is
  // floor((e + 2^15) / 2^16): the whole turns of u + 2^15, plus one where
  // a + q wraps, less one where the low half of u + 2^15 is below a. Two
  // compares and a 4-bit sum keep a wide adder off the path from the angle SRAM.
  function automatic logic [1:0] revolution_offset(input logic [3:0] turns, input logic [15:0] phase,
                                                   input logic [15:0] angle, input logic [15:0] probe);
    logic       wraps;
    logic       borrow;
    logic [3:0] revolution;
    wraps = angle > ~probe;
    borrow = {~phase[15], phase[14:0]} < angle;
    revolution = turns + {3'd0, wraps} - {3'd0, borrow};
    if (revolution[3]) begin
      return 2'b11;
    end else if (revolution != 4'd0) begin
      return 2'b01;
    end
    return 2'b00;
  endfunction

  function automatic logic closer(input logic [15:0] distance_a, input logic [7:0] blade_a,
                                  input logic [15:0] distance_b, input logic [7:0] blade_b);
    return (distance_a < distance_b) || ((distance_a == distance_b) && (blade_a < blade_b));
  endfunction

  assign beats[0] = closer(candidate_distance[1], candidate[1], candidate_distance[0], candidate[0]);
  assign beats[1] = closer(candidate_distance[2], candidate[2], candidate_distance[0], candidate[0]);
  assign beats[2] = closer(candidate_distance[2], candidate[2], candidate_distance[1], candidate[1]);
  assign winner = (!beats[0] && !beats[1]) ? 2'd0 : (!beats[2] ? 2'd1 : 2'd2);

  // BLADE-ANGLE LOOKUPS
  logic              lookup_req;
  logic              lookup_grant;
  logic [6:0]        lookup_blade;
  logic [7:0]        lookup_addr;
  logic [1:0]        tag_out;
  logic [1:0]        index_out;
  logic [15:0]       angle_dout;
  logic              lookup_return;

  assign lookup_req = (front_state == F_LOOK) && (issued != 2'd3);
  assign lookup_blade = (issued == 2'd0) ? candidate[0][6:0] : ((issued == 2'd1) ? candidate[1][6:0] : candidate[2][6:0]);
  assign lookup_addr = {arrival_spool, lookup_blade};
  assign lookup_grant = lookup_req && !angle_req;
  assign lookup_return = (tag_out == TAG_LOOKUP);
  assign received_next = received | (lookup_return ? (3'b001 << index_out) : 3'b000);

  // PLACEMENT
  logic [1:0]        revolution_rel;      // target revolution relative to O_last, signed
  logic              matched;
  logic              target_prev;
  logic              target_parity;
  logic              place_write;
  logic              place_carry;
  logic              place_unmatched;
  logic              place_done;
  logic [3:0]        carry_entry;
  logic [15:0]       carry_valid;
  logic [15:0][6:0]  carry_blade;
  logic [15:0][30:0] carry_time;
  logic              carry_busy;
  logic              carry_same;
  logic [3:0]        flush_entry;
  logic              flush_live;
  logic              flush_write;

  assign matched = chosen_distance <= half_pitch[arrival_spool];
  assign revolution_rel = chosen_offset - {1'b0, from_prev};

  // A relative revolution of -2 lies before O_prev and is dropped.
  assign target_prev = (revolution_rel == 2'b11);
  assign target_parity = target_prev ? !parity[arrival_spool] : parity[arrival_spool];
  assign carry_entry = {arrival_spool, arrival_probe[2:0]};
  assign carry_busy = carry_valid[carry_entry];
  assign carry_same = (carry_blade[carry_entry] == chosen_blade);

  always_comb begin
    place_write = 1'b0;
    place_carry = 1'b0;
    place_unmatched = 1'b0;
    if (!matched || (revolution_rel == 2'b10)) begin
      place_unmatched = 1'b1;
    end else if (revolution_rel == 2'b01) begin
      place_carry = !carry_busy;
      place_unmatched = carry_busy && !carry_same;
    end else if (target_prev) begin
      place_unmatched = prev_valid[arrival_spool] && closed[arrival_spool];
      place_write = prev_valid[arrival_spool] && !closed[arrival_spool] && !clear_request[{arrival_spool, target_parity}];
    end else begin
      place_write = !clear_request[{arrival_spool, target_parity}];
    end
  end

  assign place_done = !place_write || write_idle;
  assign flush_entry = {arrival_spool, flush_index};
  assign flush_live = carry_valid[flush_entry] && !bist_hold && !clear_request[{arrival_spool, parity[arrival_spool]}];
  assign flush_write = (front_state == F_FLUSH) && flush_live;
  assign job_load = write_idle && (((front_state == F_PLACE) && place_write) || flush_write);

  // FRONT SEQUENCE
  always_comb begin
    front_next = front_state;
    case (front_state)
      F_IDLE: begin
        if (arrival_take && channel_opr) begin
          front_next = F_OPR_SUB;
        end else if (arrival_take && channel_probe) begin
          front_next = F_SUB;
        end
      end
      F_OPR_SUB: front_next = (window_bits == 8'd0) ? F_OPR_CMP : F_OPR_SUB;
      F_OPR_CMP: front_next = F_OPR_APPLY;
      F_OPR_APPLY: front_next = (decision == DECIDE_ACCEPT) ? F_FLUSH : F_IDLE;
      F_FLUSH: begin
        if ((flush_index == 3'd7) && (!flush_live || write_idle)) begin
          front_next = F_IDLE;
        end
      end
      F_SUB: begin
        if (!locked[arrival_spool] || !index_enable || !tables_valid || store_busy || bist_hold) begin
          front_next = F_IDLE;
        end else begin
          front_next = F_SUB_PREV;
        end
      end
      F_SUB_PREV: front_next = F_MUL_LOW;
      F_MUL_LOW: front_next = F_MUL_MID;
      F_MUL_MID: front_next = F_MUL_HIGH;
      F_MUL_HIGH: front_next = F_CORRECT;
      F_CORRECT: front_next = F_PHASE;
      F_PHASE: front_next = F_GUESS;
      F_GUESS: front_next = F_LOOK;
      F_LOOK: front_next = (&received_next) ? F_PICK : F_LOOK;
      F_PICK: front_next = F_PLACE;
      F_PLACE: begin
        if (arrival_take && channel_opr) begin
          front_next = F_OPR_SUB;
        end else if (arrival_take && channel_probe) begin
          front_next = F_SUB;
        end else if (place_done) begin
          front_next = F_IDLE;
        end
      end
      default: front_next = F_IDLE;
    endcase
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      front_state <= F_IDLE;
      flush_index <= '0;
      issued <= '0;
      received <= '0;
      carry_valid <= '0;
      duplicate <= 1'b0;
      unmatched <= 1'b0;
    end else begin
      front_state <= front_next;
      duplicate <= 1'b0;
      unmatched <= 1'b0;

      if (front_state == F_OPR_APPLY) begin
        flush_index <= '0;
      end else if ((front_state == F_FLUSH) && (!flush_live || write_idle)) begin
        flush_index <= flush_index + 3'd1;
      end

      if (front_state == F_GUESS) begin
        issued <= '0;
        received <= '0;
      end else if (front_state == F_LOOK) begin
        received <= received_next;
        if (lookup_grant) begin
          issued <= issued + 2'd1;
        end
      end

      // Carry entries
      if ((front_state == F_FLUSH) && (!flush_live || write_idle)) begin
        carry_valid[flush_entry] <= 1'b0;
      end
      if ((front_state == F_PLACE) && place_carry) begin
        carry_valid[carry_entry] <= 1'b1;
      end
      if (event_long || event_timeout) begin
        carry_valid[{event_spool, 3'd0} +: 8] <= '0;
      end

      if (front_state == F_PLACE) begin
        unmatched <= place_unmatched;
        duplicate <= (revolution_rel == 2'b01) && carry_busy && carry_same && matched;
      end
      if ((write_state == W_WAIT) && defl_rvalid && defl_rdata[31]) begin
        duplicate <= 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (arrival_take) begin
      arrival_time <= head_time;
      arrival_spool <= head_spool;
      arrival_probe <= (head_channel > 5'd8) ? (head_channel[3:0] - 4'd1) : head_channel[3:0];
    end
    if (arrival_take && channel_opr) begin
      limit_high <= {9'd0, lock_tolerance[15:0]};
      limit_low <= {2'b00, period256[head_spool][31:8]};
      window_bits <= lock_tolerance[23:16];
      window_index <= '0;
    end

    case (front_state)
      F_OPR_SUB: begin
        diff <= arrival_time - opr_last[arrival_spool];
        if (window_bits != 8'd0) begin
          if (window_bits[0]) begin
            limit_high <= limit_high + {1'b0, window_part};
          end
          window_bits <= window_bits >> 1;
          window_index <= window_index + 3'd1;
        end else begin
          limit_high <= limit_low[24:0] + limit_high;
          limit_low <= limit_low - {1'b0, limit_high};
        end
      end
      F_OPR_CMP: begin
        if (!seeded[arrival_spool]) begin
          decision <= DECIDE_SEED;
        end else if (!below_min && !above_max && !below_tolerance && !above_tolerance) begin
          decision <= DECIDE_ACCEPT;
        end else if (below_min || below_tolerance) begin
          decision <= DECIDE_GLITCH;
        end else begin
          decision <= DECIDE_LONG;
        end
      end
      F_SUB: begin
        diff <= arrival_time - opr_last[arrival_spool];
        count <= ((count_field == 8'd0) || (count_field > 8'd128)) ? 8'd128 : count_field;
      end
      F_SUB_PREV: begin
        from_prev <= diff[47];
        delta <= (|diff_select[47:31]) ? '1 : diff_select[30:0];
        value_prev <= diff_prev[30:0];
        rate_part <= rate[arrival_spool][9:0];
        probe_offset <= probe_angle[arrival_probe][23:8];
      end
      F_MUL_LOW: begin
        product_low <= product;
        rate_part <= rate[arrival_spool][19:10];
      end
      F_MUL_MID: begin
        product_low <= product;
        rate_part <= rate[arrival_spool][29:20];
      end
      F_MUL_HIGH: begin
        phase_raw <= product[41:12];
      end
      F_CORRECT: begin
        phase_corrected <= {2'b00, phase_limited} - phase_correction;
      end
      F_PHASE: begin
        probe_phase <= phase_corrected - {4'd0, probe_offset};
      end
      F_GUESS: begin
        guess_raw <= guess_scaled[23:16];
        phase_turns <= probe_phase[19:16] + {3'd0, probe_phase[15]};
      end
      F_LOOK: begin
        if (lookup_return) begin
          candidate_distance[index_out] <= circle_distance(wrapped, angle_dout);
          candidate_offset[index_out] <= revolution_offset(phase_turns, wrapped, angle_dout, probe_offset);
          candidate_error[index_out] <= wrapped - angle_dout;
        end
      end
      F_PICK: begin
        case (winner)
          2'd0: begin
            chosen_blade <= candidate[0][6:0];
            chosen_offset <= candidate_offset[0];
            chosen_distance <= candidate_distance[0];
            chosen_error <= candidate_error[0];
          end
          2'd1: begin
            chosen_blade <= candidate[1][6:0];
            chosen_offset <= candidate_offset[1];
            chosen_distance <= candidate_distance[1];
            chosen_error <= candidate_error[1];
          end
          default: begin
            chosen_blade <= candidate[2][6:0];
            chosen_offset <= candidate_offset[2];
            chosen_distance <= candidate_distance[2];
            chosen_error <= candidate_error[2];
          end
        endcase
      end
      default: begin
      end
    endcase

    if ((front_state == F_PLACE) && place_carry) begin
      carry_blade[carry_entry] <= chosen_blade;
      carry_time[carry_entry] <= arrival_time[30:0];
    end
  end

  // STORE WRITE PATH
  // Each job reads the half word first and writes {1, value} only if it is
  // still invalid. The first arrival of a slot is kept.
  logic [2:0]        job_sram;
  logic              job_half;
  logic [7:0]        job_addr;
  logic [30:0]       job_value;
  logic              job_rebase;          // carried time, still to be taken from its OPR
  logic              job_correct;         // sets c of its spool when written
  logic [15:0]       job_phase_error;     // c + (e >>> 2)
  logic [15:0]       error_size;          // |e|
  logic              error_close;         // |e| within a quarter of HALF_PITCH
  logic              write_read;
  logic              write_commit;
  logic              clear_active;
  logic [1:0]        clear_target;
  logic [9:0]        clear_count;
  logic              clear_go;

  assign error_size = chosen_error[15] ? (16'd0 - chosen_error) : chosen_error;
  assign error_close = error_size <= (half_pitch[arrival_spool] >> 2);
  assign write_read = (write_state == W_READ);
  assign write_commit = (write_state == W_WAIT) && defl_rvalid && !defl_rdata[31];
  assign clear_go = clear_active && !bist_hold && !store_busy && !write_read && !write_commit;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      write_state <= W_IDLE;
    end else begin
      case (write_state)
        W_IDLE: write_state <= job_load ? W_READ : W_IDLE;
        W_READ: write_state <= W_WAIT;
        W_WAIT: write_state <= defl_rvalid ? W_IDLE : W_WAIT;
        default: write_state <= W_IDLE;
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    if (job_load && (front_state == F_FLUSH)) begin
      job_sram <= {arrival_spool, flush_index[2:1]};
      job_half <= flush_index[0];
      job_addr <= {parity[arrival_spool], carry_blade[flush_entry]};
      job_value <= carry_time[flush_entry];
      job_rebase <= 1'b1;
    end else if (job_load) begin
      job_sram <= {arrival_spool, arrival_probe[2:1]};
      job_half <= arrival_probe[0];
      job_addr <= {target_parity, chosen_blade};
      job_value <= target_prev ? value_prev : diff[30:0];
      job_rebase <= 1'b0;
      job_phase_error <= phase_error[arrival_spool] + {{2{chosen_error[15]}}, chosen_error[15:2]};
    end else if (write_read && job_rebase) begin
      job_value <= job_value - opr_last[job_sram[2]][30:0];
    end
  end

  // RUNNING PHASE ERROR
  // Only an arrival of the revolution of O_last, timed from O_last and close
  // to its blade, moves c, by a quarter of its error. A spool event clears c,
  // and also cancels the update of a job still in flight, because in arrival
  // order that job came first.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      job_correct <= 1'b0;
      phase_error <= '0;
    end else begin
      if (job_load) begin
        job_correct <= (front_state == F_PLACE) && !from_prev && (chosen_offset == 2'b00) && error_close;
      end else if (event_any && (event_spool == job_sram[2])) begin
        job_correct <= 1'b0;
      end
      for (int s = 0; s < 2; s++) begin
        if (event_any && (event_spool == 1'(s))) begin
          phase_error[s] <= '0;
        end else if (write_commit && job_correct && (job_sram[2] == 1'(s))) begin
          phase_error[s] <= job_phase_error;
        end
      end
    end
  end

  // The correction stage comes at the earliest six cycles after the previous
  // arrival was placed, one cycle after its write has returned from the
  // store. A store read slower than three cycles would need a stall here.
  always @(posedge gclk) begin
    if (rst_n && (front_state == F_CORRECT)) begin
      assert (!(job_correct && !write_idle)) else $error("phase correction read before the previous write");
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      defl_req <= 1'b0;
      defl_write <= 1'b0;
    end else begin
      defl_req <= write_read || write_commit || clear_go;
      defl_write <= write_commit || clear_go;
    end
  end

  always_ff @(posedge gclk) begin
    if (write_read || write_commit) begin
      defl_sram <= job_sram;
      defl_half <= job_half;
      defl_addr <= job_addr;
      defl_wdata <= {1'b1, job_value};
    end else if (clear_go) begin
      defl_sram <= {clear_target[1], clear_count[9:8]};
      defl_half <= clear_count[7];
      defl_addr <= {clear_target[0], clear_count[6:0]};
      defl_wdata <= '0;
    end
  end

  // DISCARDED REVOLUTION CLEAR
  // A clear starts only with the write path empty. No job of the discarded
  // revolution can then land behind it.
  logic [3:0] clear_discard;
  logic [3:0] clear_done;

  assign clear_discard = (event_timeout || (event_long && locked[event_spool]))
                         ? (4'b0001 << {event_spool, parity[event_spool]}) : 4'b0000;
  assign clear_done = (clear_go && (&clear_count)) ? (4'b0001 << clear_target) : 4'b0000;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      clear_request <= '0;
      clear_active <= 1'b0;
      clear_target <= '0;
      clear_count <= '0;
    end else begin
      clear_request <= (clear_request & ~clear_done) | clear_discard;
      if (!clear_active && (|clear_request) && write_idle) begin
        clear_active <= 1'b1;
        clear_count <= '0;
        if (clear_request[0]) begin
          clear_target <= 2'd0;
        end else if (clear_request[1]) begin
          clear_target <= 2'd1;
        end else if (clear_request[2]) begin
          clear_target <= 2'd2;
        end else begin
          clear_target <= 2'd3;
        end
      end else if (clear_go) begin
        clear_count <= clear_count + 10'd1;
        if (&clear_count) begin
          clear_active <= 1'b0;
        end
      end
    end
  end

  // BLADE-ANGLE SRAM PORT
  // The pins, tags and host handshake run on the ungated clock, because a
  // sequencer request may come while the rest of the unit is stopped.
  logic              sram_men;
  logic              sram_wen;
  logic              sram_ren;
  logic [7:0]        sram_addr;
  logic [15:0]       sram_din;
  logic [1:0]        tag_pin;
  logic [1:0]        tag_mid;
  logic [1:0]        index_pin;
  logic [1:0]        index_mid;
  logic              host_busy;
  logic              host_go;

  // A host request raised before the hold is still served under it, because
  // the run waits for its acknowledge.
  assign host_go = tbl_req && !host_busy && !angle_req && !lookup_req;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_men <= 1'b0;
      sram_wen <= 1'b0;
      sram_ren <= 1'b0;
      tag_pin <= TAG_NONE;
      tag_mid <= TAG_NONE;
      tag_out <= TAG_NONE;
      host_busy <= 1'b0;
    end else begin
      sram_men <= angle_req || lookup_req || host_go;
      sram_wen <= host_go && tbl_write;
      sram_ren <= angle_req || lookup_req || (host_go && !tbl_write);
      if (angle_req) begin
        tag_pin <= TAG_SEQUENCER;
      end else if (lookup_req) begin
        tag_pin <= TAG_LOOKUP;
      end else if (host_go) begin
        tag_pin <= TAG_HOST;
      end else begin
        tag_pin <= TAG_NONE;
      end
      tag_mid <= tag_pin;
      tag_out <= tag_mid;
      if (host_go) begin
        host_busy <= 1'b1;
      end else if (tag_out == TAG_HOST) begin
        host_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (angle_req) begin
      sram_addr <= angle_addr;
    end else if (lookup_req) begin
      sram_addr <= lookup_addr;
    end else begin
      sram_addr <= tbl_addr;
    end
    sram_din <= tbl_wdata;
    index_pin <= issued;
    index_mid <= index_pin;
    index_out <= index_mid;
  end

  sram_256x16 u_angles (
    .clk(clk),
    .macro_clk(clk),
    .bist_clk(bist_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .men(sram_men),
    .wen(sram_wen),
    .ren(sram_ren),
    .addr(sram_addr),
    .din(sram_din),
    .bm(16'hFFFF),
    .dout(angle_dout),
    .bist_en(bist_en),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_signature(bist_signature)
  );

  assign angle_data = angle_dout;
  assign angle_valid = (tag_out == TAG_SEQUENCER);
  assign tbl_rdata = angle_dout;
  assign tbl_ack = (tag_out == TAG_HOST);

  // IDLE AND GATE ENABLE
  logic front_access;
  logic quiet;

  assign front_access = (front_state != F_IDLE) && (front_state != F_SUB) && (front_state != F_OPR_SUB)
                        && (front_state != F_OPR_CMP) && (front_state != F_OPR_APPLY) && (front_state != F_FLUSH);
  assign mem_idle = bist_hold && !front_access && write_idle && !defl_req && !sram_men && !tbl_req && !host_busy;

  // The enable is registered, and the gated registers see their first edge
  // two cycles after a request. Every input that starts work is held until
  // it is taken, and the gate stays open until all work has settled.
  assign quiet = !(|seeded) && !queue_head && (front_state == F_IDLE) && write_idle && !clear_active
                 && !(|clear_request) && !div_busy && !(|pending) && !sweep_valid && !defl_req && !duplicate
                 && !unmatched && !(|opr_reject) && !(|lock_loss) && !(|revolution_done);
  assign gate_enable_next = !quiet || arr_valid;

endmodule
