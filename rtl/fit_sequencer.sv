// Sweep scheduling and deflection forming for the fit lanes.
module fit_sequencer #(
  parameter int LANES = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              fit_enable,
  input  logic              tables_valid,
  input  logic              sweep_valid,
  input  logic              sweep_stage,
  input  logic              sweep_parity,
  input  logic [31:0]       sweep_period,
  input  logic [31:0]       sweep_period_change,  // dP256, signed
  output logic              sweep_ready,
  input  logic [1:0][7:0]   blade_count,
  input  logic [15:0][23:0] probe_angle,
  output logic              defl_req,
  output logic              defl_clear,
  output logic              defl_stage,
  output logic [7:0]        defl_addr,
  input  logic              defl_grant,
  input  logic [3:0][63:0]  defl_rdata,
  input  logic              defl_rvalid,
  output logic              angle_req,
  output logic [7:0]        angle_addr,
  input  logic [15:0]       angle_data,
  input  logic              angle_valid,
  output logic              blade_start,
  output logic              blade_stage,
  output logic [6:0]        blade_index,
  output logic [7:0][15:0]  deflection,
  output logic [7:0]        deflection_valid,
  output logic              sweep_begin,
  output logic              sweep_begin_stage,
  output logic [31:0]       sweep_begin_period,
  output logic [7:0]        sweep_begin_blades,
  output logic [2:0]        sweep_begin_scale,  // k
  output logic              busy,
  input  logic              bist_hold,
  output logic              mem_idle,
  output logic              clock_active       // the gated clock runs in the next cycle
);

  localparam int BLADE_CYCLES = 256 / LANES;
  localparam int SPACING_W = $clog2(BLADE_CYCLES);

  typedef enum logic [2:0] {
    FETCH_IDLE,
    FETCH_READ,
    FETCH_CLEAR,
    FETCH_WAIT,
    FETCH_COMPUTE
  } fetch_state_t;

  // CLOCK GATE
  logic seq_clk;
  logic clock_enable;
  logic activity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clock_enable <= 1'b0;
    end else begin
      clock_enable <= activity;
    end
  end

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(seq_clk)
  );

  assign clock_active = clock_enable;

  // SWEEP QUEUE
  // Two entries, at most one waiting sweep per stage. sweep_ready carries the
  // gate enable because a sweep is only taken on an edge that reaches the queue.
  logic [1:0]       queue_valid;
  logic [1:0]       queue_stage;
  logic [1:0]       queue_parity;
  logic [1:0][31:0] queue_period;
  logic [1:0][31:0] queue_change;
  logic             queue_push;
  logic             queue_pop;
  logic             load_first;
  logic             load_second;

  assign sweep_ready = clock_enable && !queue_valid[1] && !(queue_valid[0] && (queue_stage[0] == sweep_stage));
  assign queue_push = sweep_valid && sweep_ready;
  assign load_first = queue_push && (queue_pop ? !queue_valid[1] : !queue_valid[0]);
  assign load_second = queue_push && !queue_pop && queue_valid[0];

  always_ff @(posedge seq_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else begin
      queue_valid[0] <= (queue_pop ? queue_valid[1] : queue_valid[0]) || load_first;
      queue_valid[1] <= (queue_valid[1] && !queue_pop) || load_second;
    end
  end

  always_ff @(posedge seq_clk) begin
    if (load_first) begin
      queue_stage[0] <= sweep_stage;
      queue_parity[0] <= sweep_parity;
      queue_period[0] <= sweep_period;
      queue_change[0] <= sweep_period_change;
    end else if (queue_pop) begin
      queue_stage[0] <= queue_stage[1];
      queue_parity[0] <= queue_parity[1];
      queue_period[0] <= queue_period[1];
      queue_change[0] <= queue_change[1];
    end
    if (load_second) begin
      queue_stage[1] <= sweep_stage;
      queue_parity[1] <= sweep_parity;
      queue_period[1] <= sweep_period;
      queue_change[1] <= sweep_period_change;
    end
  end

  // SWEEP START
  // A sweep taken while fitting is off, or with period 0, only clears its
  // words so that the next revolution of that parity starts from invalid
  // half words. No sweep starts in the cycle after the hold falls, which
  // leaves time for TABLES_VALID to drop after a BIST run.
  logic       run_active;
  logic       run_fit;
  logic       queue_fit;
  logic       run_parity;
  logic       hold_delay;
  logic [31:0] run_change;              // dP256 of the running sweep
  logic [7:0] queue_blades;
  logic [7:0] head_count;
  logic [2:0] queue_scale;

  assign head_count = blade_count[queue_stage[0]];
  assign queue_blades = (head_count == 8'd0 || head_count > 8'd128) ? 8'd128 : head_count;
  assign queue_pop = queue_valid[0] && !run_active && !bist_hold && !hold_delay;
  assign queue_fit = fit_enable && tables_valid && (queue_period[0] != '0);

  // k = max(0, n - 16) for the top set bit n of P, which is bit n + 8 of P256
  always_comb begin
    queue_scale = '0;
    for (int bit_index = 25; bit_index < 32; bit_index++) begin
      if (queue_period[0][bit_index]) begin
        queue_scale = 3'(bit_index - 24);
      end
    end
  end

  always_ff @(posedge seq_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_delay <= 1'b0;
    end else begin
      hold_delay <= bist_hold;
    end
  end

  always_ff @(posedge seq_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_fit <= 1'b0;
    end else if (queue_pop) begin
      run_fit <= queue_fit;
    end
  end

  always_ff @(posedge seq_clk) begin
    if (queue_pop) begin
      run_parity <= queue_parity[0];
      sweep_begin_stage <= queue_stage[0];
      sweep_begin_period <= queue_period[0];
      run_change <= queue_change[0];
      sweep_begin_blades <= queue_blades;
      sweep_begin_scale <= queue_scale;
    end
  end

  // FETCH
  // Blade b + 1 is read, cleared and formed while blade b is broadcast.
  // Forming takes 22 cycles, 15 steps and 7 stages, so blade b + 1 is ready
  // 23 cycles after blade b fires. A sweep's first blade starts forming 6
  // cycles after the previous sweep's last one fires (queue, read and angle
  // table) and is ready after 28, which leaves 4 cycles of the 32-cycle slot
  // at 8 lanes for store collisions beyond those the angle read hides.
  fetch_state_t fetch_state;
  logic [6:0]   fetch_blade;
  logic [3:0]   compute_step;             // two steps a probe
  logic [2:0]   compute_probe;
  logic         compute_last;
  logic         fetch_last;
  logic         angle_ready;
  logic         next_ready;
  logic         next_claimed;             // forming or formed, not yet broadcast
  logic         fire;
  logic         last_fire;
  logic         compute_start;
  logic         fetch_port;             // the fetch has the store port
  logic         rest_pending;           // words past the blade count still to clear
  logic [6:0]   rest_blade;
  logic         rest_issue;
  logic         rest_done;

  assign fetch_last = ({1'b0, fetch_blade} == sweep_begin_blades - 8'd1);
  assign compute_probe = compute_step[3:1];
  assign compute_last = (fetch_state == FETCH_COMPUTE) && (compute_step == 4'd15);

  // Forming does not wait for the half words. The store returns them three
  // cycles after the read's grant, which comes at least a cycle ahead of
  // compute_start, and they are first used five cycles after it. Starting in
  // the cycle that grants the clear saves a cycle on a sweep's first blade.
  assign compute_start = ((fetch_state == FETCH_WAIT) || (fetch_state == FETCH_CLEAR && defl_grant && run_fit))
                         && angle_ready && !next_claimed;

  always_ff @(posedge seq_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_state <= FETCH_IDLE;
      angle_req <= 1'b0;
      run_active <= 1'b0;
    end else begin
      angle_req <= 1'b0;
      case (fetch_state)
        FETCH_READ: begin
          if (defl_grant) begin
            fetch_state <= FETCH_CLEAR;
          end
        end
        FETCH_CLEAR: begin
          if (defl_grant) begin
            if (compute_start) begin
              fetch_state <= FETCH_COMPUTE;
            end else if (run_fit) begin
              fetch_state <= FETCH_WAIT;
            end else if (fetch_blade == 7'd127) begin
              fetch_state <= FETCH_IDLE;
              run_active <= 1'b0;
            end
          end
        end
        FETCH_WAIT: begin
          if (compute_start) begin
            fetch_state <= FETCH_COMPUTE;
          end
        end
        FETCH_COMPUTE: begin
          if (compute_last) begin
            if (fetch_last) begin
              fetch_state <= FETCH_IDLE;
            end else begin
              fetch_state <= FETCH_READ;
              angle_req <= 1'b1;
            end
          end
        end
        default: begin                 // FETCH_IDLE
          if (queue_pop) begin
            run_active <= 1'b1;
            if (queue_fit) begin
              fetch_state <= FETCH_READ;
              angle_req <= 1'b1;
            end else begin
              fetch_state <= FETCH_CLEAR;
            end
          end else if ((last_fire || !next_claimed) && (!rest_pending || rest_done)) begin
            run_active <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge seq_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_blade <= '0;
    end else if (queue_pop) begin
      fetch_blade <= '0;
    end else if (fetch_state == FETCH_CLEAR && defl_grant && !run_fit) begin
      fetch_blade <= fetch_blade + 7'd1;
    end else if (compute_last) begin
      fetch_blade <= fetch_blade + 7'd1;
    end
  end

  // The step wraps to 0 as the blade's forming ends, so that it reads 0 when
  // the next compute_start issues probe 0.
  always_ff @(posedge seq_clk or negedge rst_n) begin
    if (!rst_n) begin
      compute_step <= '0;
    end else if (compute_start || fetch_state == FETCH_COMPUTE) begin
      compute_step <= compute_step + 4'd1;
    end
  end

  // REMAINING WORDS
  // A fit sweep also clears the words of blades N_s to 127 of its parity,
  // in the cycles that the blade reads leave the store port free. Words
  // written under a larger BLADE_COUNT would otherwise outlive the sweeps.
  // This makes a sweep last at least 129 cycles, longer than before only
  // for a few blades.
  assign fetch_port = (fetch_state == FETCH_READ) || (fetch_state == FETCH_CLEAR);
  assign rest_issue = rest_pending && !fetch_port;
  assign rest_done = rest_issue && defl_grant && (rest_blade == 7'd127);

  always_ff @(posedge seq_clk or negedge rst_n) begin
    if (!rst_n) begin
      rest_pending <= 1'b0;
    end else if (queue_pop) begin
      rest_pending <= queue_fit && !queue_blades[7];
    end else if (rest_done) begin
      rest_pending <= 1'b0;
    end
  end

  always_ff @(posedge seq_clk) begin
    if (queue_pop) begin
      rest_blade <= queue_blades[6:0];
    end else if (rest_issue && defl_grant) begin
      rest_blade <= rest_blade + 7'd1;
    end
  end

  assign defl_req = fetch_port || rest_pending;
  assign defl_clear = (fetch_state == FETCH_CLEAR) || rest_issue;
  assign defl_stage = sweep_begin_stage;
  assign defl_addr = {run_parity, fetch_port ? fetch_blade : rest_blade};
  assign angle_addr = {sweep_begin_stage, fetch_blade};

  // READ CAPTURE
  logic [7:0][31:0] raw_word;          // {valid, time since OPR} per probe
  logic [15:0]      blade_angle;

  always_ff @(posedge seq_clk or negedge rst_n) begin
    if (!rst_n) begin
      angle_ready <= 1'b0;
    end else begin
      angle_ready <= (angle_ready || angle_valid) && !compute_start;
    end
  end

  always_ff @(posedge seq_clk) begin
    if (defl_rvalid) begin
      raw_word <= defl_rdata;
    end
    if (angle_valid) begin
      blade_angle <= angle_data;
    end
  end

  // DEFLECTION PIPELINE
  // A probe is issued every second step. The angle sum wraps at a turn, so
  // the passage phase matches the indexer's revolution choice. angle_sum is
  // loaded in both steps of a probe and holds theta for two cycles, which
  // lets the shared product bank take it in the second. theta * (2^24 - theta)
  // is formed as theta * ~theta + theta, which keeps the negation off the
  // multiplier's inputs.
  logic        probe_issue;
  logic        angle_sum_valid;
  logic [2:0]  angle_sum_probe;
  logic [23:0] angle_sum;                  // theta

  assign probe_issue = (compute_start || fetch_state == FETCH_COMPUTE) && !compute_step[0];

  always_ff @(posedge seq_clk or negedge rst_n) begin
    if (!rst_n) begin
      angle_sum_valid <= 1'b0;
    end else begin
      angle_sum_valid <= probe_issue;
    end
  end

  always_ff @(posedge seq_clk) begin
    angle_sum_probe <= compute_probe;
    angle_sum <= {blade_angle, 8'd0} + probe_angle[{sweep_begin_stage, compute_probe}];
  end

  // PARABOLA
  logic        partial_valid;
  logic [2:0]  partial_probe;
  logic [23:0] angle_complement;           // ~theta, 2^24 - 1 - theta
  logic [31:0] parabola_high;
  logic [31:0] parabola_mid;
  logic [32:0] parabola_low;

  assign angle_complement = ~angle_sum;

  always_ff @(posedge seq_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= angle_sum_valid;
    end
  end

  always_ff @(posedge seq_clk) begin
    partial_probe <= angle_sum_probe;
    parabola_high <= angle_sum * angle_complement[23:16];
    parabola_mid <= angle_sum * angle_complement[15:8];
    parabola_low <= angle_sum * angle_complement[7:0] + {9'd0, angle_sum};
  end

  logic        parabola_valid;
  logic [2:0]  parabola_probe;
  logic [22:0] parabola;                   // r = (theta * (2^24 - theta)) >> 24

  always_ff @(posedge seq_clk or negedge rst_n) begin
    if (!rst_n) begin
      parabola_valid <= 1'b0;
    end else begin
      parabola_valid <= partial_valid;
    end
  end

  always_ff @(posedge seq_clk) begin
    parabola_probe <= partial_probe;
    parabola <= 23'(({parabola_high, 16'd0} + {8'd0, parabola_mid, 8'd0} + {15'd0, parabola_low}) >> 24);
  end

  // PRODUCT BANK
  // One bank of three byte-wide partial products forms P256 * theta and, a
  // cycle later, dP256 * r of the same probe. Both operands are registered
  // so that no select sits ahead of the multiplier.
  logic signed [32:0] bank_factor;         // P256, or dP256 sign-extended
  logic        [23:0] bank_multiplier;     // theta, or r

  always_ff @(posedge seq_clk) begin
    if (partial_valid) begin
      bank_factor <= {1'b0, sweep_begin_period};
      bank_multiplier <= angle_sum;
    end else begin
      bank_factor <= {run_change[31], run_change};
      bank_multiplier <= {1'b0, parabola};
    end
  end

  logic               product_valid;
  logic [2:0]         product_probe;
  logic signed [40:0] product_high;
  logic signed [40:0] product_mid;
  logic signed [40:0] product_low;

  always_ff @(posedge seq_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= parabola_valid;
    end
  end

  always_ff @(posedge seq_clk) begin
    product_probe <= parabola_probe;
    product_high <= 41'(bank_factor * $signed({1'b0, bank_multiplier[23:16]}));
    product_mid <= 41'(bank_factor * $signed({1'b0, bank_multiplier[15:8]}));
    product_low <= 41'(bank_factor * $signed({1'b0, bank_multiplier[7:0]}));
  end

  // Bits 55:24 of the product, (P256 * theta) >> 24 in one cycle and
  // (dP256 * r) >>> 24 in the next
  logic signed [55:0] product_sum;
  logic        [31:0] product_top;

  assign product_sum = {product_high, 16'd0} + 56'($signed({product_mid, 8'd0})) + 56'(product_low);

  always_ff @(posedge seq_clk) begin
    product_top <= product_sum[55:24];
  end

  // DIFFERENCE
  // The stored half word is read here rather than carried along. The next
  // blade's read is granted after the last probe's second step, so its data
  // reaches raw_word a cycle after that probe is used here.
  logic [31:0] stored;
  logic        expected_valid;
  logic [2:0]  expected_probe;
  logic        difference_valid;
  logic [2:0]  difference_probe;
  logic        difference_stored;          // valid bit of the half word
  logic [30:0] difference;                 // v - ((P256 * theta) >> 24)

  assign stored = raw_word[expected_probe];

  always_ff @(posedge seq_clk or negedge rst_n) begin
    if (!rst_n) begin
      expected_valid <= 1'b0;
      difference_valid <= 1'b0;
    end else begin
      expected_valid <= product_valid;
      difference_valid <= expected_valid;
    end
  end

  always_ff @(posedge seq_clk) begin
    expected_probe <= product_probe;
    difference_probe <= expected_probe;
    difference_stored <= stored[31];
    difference <= stored[30:0] - product_top[30:0];
  end

  // CURVATURE
  // (dP256 * r) >>> 25 is added back to D, since it enters E with a minus
  // sign. It arrives in product_top together with the difference.
  logic        corrected_valid;
  logic [2:0]  corrected_probe;
  logic        corrected_stored;
  logic [30:0] corrected;                  // D, signed

  always_ff @(posedge seq_clk or negedge rst_n) begin
    if (!rst_n) begin
      corrected_valid <= 1'b0;
    end else begin
      corrected_valid <= difference_valid;
    end
  end

  always_ff @(posedge seq_clk) begin
    corrected_probe <= difference_probe;
    corrected_stored <= difference_stored;
    corrected <= difference + product_top[31:1];
  end

  // SCALE AND SATURATION
  logic [31:0] rounding;
  logic [31:0] biased;
  logic [31:0] scaled;                     // F, signed
  logic        too_high;
  logic        too_low;
  logic [15:0] saturated;

  assign rounding = (sweep_begin_scale == '0) ? '0 : (32'd1 << (sweep_begin_scale - 3'd1));
  assign biased = {corrected[30], corrected} + rounding;
  assign scaled = $signed(biased) >>> sweep_begin_scale;
  assign too_high = !scaled[31] && (scaled[30:15] != '0);
  assign too_low = scaled[31] && (scaled[30:15] != '1);
  assign saturated = too_high ? 16'h7FFF : (too_low ? 16'h8000 : scaled[15:0]);

  // NEXT BLADE
  // The next blade's read can return before the one in the pipeline has
  // reached the next blade register, so it waits for that blade's broadcast.
  logic [7:0][15:0] next_deflection;
  logic [7:0]       next_valid;
  logic [6:0]       next_index;
  logic             next_last;

  always_ff @(posedge seq_clk) begin
    if (corrected_valid) begin
      next_deflection[corrected_probe] <= saturated;
      next_valid[corrected_probe] <= corrected_stored && !too_high && !too_low;
    end
    if (compute_last) begin
      next_index <= fetch_blade;
      next_last <= fetch_last;
    end
  end

  // BROADCAST
  // Blades leave exactly BLADE_CYCLES apart. The spacing counter also runs
  // across sweeps, so a lane never sees two blades closer than that.
  // sweep_begin is sent once blade 0 is formed, at least a cycle ahead of
  // its blade_start, which keeps the sweep's first record early.
  logic [SPACING_W-1:0] spacing;
  logic                 broadcasting;

  assign fire = next_ready && (spacing == '0);
  assign last_fire = fire && next_last;

  always_ff @(posedge seq_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_ready <= 1'b0;
      next_claimed <= 1'b0;
      blade_start <= 1'b0;
      sweep_begin <= 1'b0;
      spacing <= '0;
      broadcasting <= 1'b0;
    end else begin
      blade_start <= fire;
      sweep_begin <= corrected_valid && (corrected_probe == 3'd7) && (next_index == '0);
      if (fire) begin
        next_ready <= 1'b0;
      end else if (corrected_valid && corrected_probe == 3'd7) begin
        next_ready <= 1'b1;
      end
      if (fire) begin
        next_claimed <= 1'b0;
      end else if (compute_start) begin
        next_claimed <= 1'b1;
      end
      if (fire) begin
        spacing <= SPACING_W'(BLADE_CYCLES - 1);
      end else if (spacing != '0) begin
        spacing <= spacing - 1'b1;
      end
      if (fire) begin
        broadcasting <= !next_last;
      end
    end
  end

  always_ff @(posedge seq_clk) begin
    if (fire) begin
      deflection <= next_deflection;
      deflection_valid <= next_valid;
      blade_index <= next_index;
      blade_stage <= sweep_begin_stage;
    end
  end

  // Within a sweep the next blade must be formed by the time its slot opens.
  always @(posedge seq_clk) begin
    if (rst_n && broadcasting && spacing == '0) begin
      assert (next_ready) else $error("blade_start not %0d cycles after the previous one", BLADE_CYCLES);
    end
  end

  // STATUS
  assign busy = run_active;
  assign mem_idle = !run_active;

  // GATE ENABLE
  assign activity = sweep_valid || queue_valid[0] || run_active || (spacing != '0);

endmodule
