// Best-order selection, amplitude, phase and frequency, result table and stream.
module result_unit #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   bist_clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [LANES-1:0]       lane_valid,
  input  logic [LANES-1:0][4:0]  lane_order,
  input  logic [LANES-1:0][47:0] lane_energy,
  input  logic [LANES-1:0][19:0] lane_a,
  input  logic [LANES-1:0][19:0] lane_b,
  input  logic                   lane_stage,
  input  logic [6:0]             lane_blade,
  input  logic                   lane_flagged,
  input  logic                   sweep_begin,
  input  logic                   sweep_begin_stage,
  input  logic [31:0]            sweep_begin_period,
  input  logic [7:0]             sweep_begin_blades,
  input  logic [2:0]             sweep_begin_scale,
  output logic [63:0]            res_data,
  output logic                   res_valid,
  input  logic                   res_ready,
  input  logic                   tbl_req,
  input  logic [7:0]             tbl_addr,
  output logic                   tbl_ack,
  output logic [63:0]            tbl_rdata,
  output logic                   overrun,
  input  logic                   bist_hold,
  output logic                   mem_idle,
  input  logic                   bist_en,
  input  logic                   bist_start,
  output logic                   bist_done,
  output logic                   bist_fail,
  output logic [15:0]            bist_signature
);

  localparam int LEVELS = $clog2(LANES);
  localparam int ITERATIONS = 14;
  localparam int GUARD = 2;                                     // fraction bits below the normalized input
  localparam int XY_W = 25;
  localparam logic [15:0] CORDIC_GAIN = 16'd39797;              // 2^16 / 1.64676 for 14 iterations
  localparam logic [36:0] FREQUENCY_DIVIDEND = 37'd79360000000; // 310e6 x 256, 1/4 Hz x 1/256 sample
  localparam logic [16:0] FREQUENCY_MAX = 17'h1FFFF;
  localparam int FIRST_RECORD_LIMIT = 2 * (256 / LANES) + 64;    // cycles from sweep_begin
  localparam logic [31:0] DIVIDEND_HIGH = 32'(FREQUENCY_DIVIDEND >> 17);
  localparam logic [16:0] DIVIDEND_LOW = FREQUENCY_DIVIDEND[16:0];

  // CLOCK GATE
  // The gate opens one cycle after a sweep start or a host request. The host
  // request is held, and the sweep start is caught on the free clock below.
  //
  // A reset clears A_BIST_EN, and the macro must see the new level on an idle
  // edge of its own clock, then one more idle edge, before its first access.
  // The gates are therefore open in reset and for two cycles after it, in
  // which no access starts.
  logic       unit_clk;
  logic       gate_enable;
  logic       unit_busy;
  logic [1:0] awake;                                            // ones shift in after reset

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= 1'b1;
      awake <= '0;
    end else begin
      gate_enable <= sweep_begin | tbl_req | bist_hold | unit_busy | ~awake[1];
      awake <= {awake[0], 1'b1};
    end
  end

  clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(unit_clk)
  );

  // SWEEP START
  logic        begin_pulse;
  logic        begin_stage;
  logic [31:0] begin_period;
  logic [7:0]  begin_blades;
  logic [2:0]  begin_scale;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      begin_pulse <= 1'b0;
    end else begin
      begin_pulse <= sweep_begin;
    end
  end

  // The start's fields have a gate of their own, opened by the start itself.
  logic begin_clk;

  clock_gate u_begin_gate (
    .clk(clk),
    .enable(sweep_begin),
    .test_enable(scan_en),
    .gated_clk(begin_clk)
  );

  always_ff @(posedge begin_clk) begin
    begin_stage <= sweep_begin_stage;
    begin_period <= sweep_begin_period;
    begin_blades <= sweep_begin_blades;
    begin_scale <= sweep_begin_scale;
  end

  // SPOOL FREQUENCY DIVIDER
  // Long division over the low 17 dividend bits. A period of 605,468 or less
  // gives a spool frequency beyond the field, which is only flagged.
  logic             divide_busy;
  logic             divide_stage;
  logic             divide_overflow;
  logic [4:0]       divide_count;
  logic [31:0]      divide_partial;
  logic [15:0]      divide_quotient;
  logic [32:0]      divide_shifted;
  logic [31:0]      divide_difference;
  logic             divide_fits;
  logic [1:0][17:0] spool_next;                                 // {overflow, quotient}
  logic [1:0][17:0] spool_frequency;

  assign divide_shifted = {divide_partial, DIVIDEND_LOW[divide_count]};
  assign divide_fits = divide_shifted >= {1'b0, begin_period};
  assign divide_difference = 32'(divide_shifted - {1'b0, begin_period});

  // division control
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_busy <= 1'b0;
      divide_count <= '0;
    end else if (begin_pulse) begin
      divide_busy <= 1'b1;
      divide_count <= 5'd16;
    end else if (divide_busy) begin
      divide_count <= divide_count - 5'd1;
      if (divide_count == '0) begin
        divide_busy <= 1'b0;
      end
    end
  end

  // partial remainder and quotient
  always_ff @(posedge unit_clk) begin
    if (begin_pulse) begin
      divide_stage <= begin_stage;
      divide_overflow <= begin_period <= DIVIDEND_HIGH;
      divide_partial <= DIVIDEND_HIGH;
    end else if (divide_busy) begin
      divide_quotient <= {divide_quotient[14:0], divide_fits};
      divide_partial <= divide_fits ? divide_difference : divide_shifted[31:0];
    end
  end

  always_ff @(posedge unit_clk) begin
    if (divide_busy && divide_count == '0) begin
      spool_next[divide_stage] <= {divide_overflow, divide_quotient, divide_fits};
    end
  end

  // LANE CAPTURE
  logic [LANES-1:0][47:0] capture_energy;
  logic [LANES-1:0][4:0]  capture_order;
  logic [LANES-1:0][19:0] capture_a;
  logic [LANES-1:0][19:0] capture_b;
  logic                   capture_stage;
  logic [6:0]             capture_blade;
  logic                   capture_flagged;
  logic [LEVELS:0]        tree_valid;                           // set while level l holds a blade

  // Lane energies
  always_ff @(posedge unit_clk) begin
    capture_energy <= lane_energy;
  end

  always_ff @(posedge unit_clk) begin
    if (lane_valid[0]) begin
      capture_order <= lane_order;
      capture_a <= lane_a;
      capture_b <= lane_b;
      capture_stage <= lane_stage;
      capture_blade <= lane_blade;
      capture_flagged <= lane_flagged;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      tree_valid <= '0;
    end else begin
      tree_valid <= {tree_valid[LEVELS-1:0], lane_valid[0]};
    end
  end

  // COMPARISON TREE
  // Heap numbering: lane k is leaf LANES + k, node n has children 2n and
  // 2n + 1, and node 1 is the final comparison. The left child holds the
  // lower lanes, so it keeps a tie and the lower order wins. A node stores
  // only the lane bits that vary below it.
  wire [2*LANES-1:2][47:0]       heap_energy;
  wire [2*LANES-1:2][LEVELS-1:0] heap_index;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_leaf
    assign heap_energy[LANES+lane] = capture_energy[lane];
    assign heap_index[LANES+lane] = LEVELS'(lane);
  end

  for (genvar node = 2; node < LANES; node++) begin : g_node
    localparam int HEIGHT = LEVELS + 1 - $clog2(node + 1);
    localparam int FIRST_LANE = (node << HEIGHT) - LANES;

    logic [47:0]       energy;
    logic [HEIGHT-1:0] lane_offset;

    always_ff @(posedge unit_clk) begin
      if (heap_energy[2*node+1] > heap_energy[2*node]) begin
        energy <= heap_energy[2*node+1];
        lane_offset <= HEIGHT'(heap_index[2*node+1]);
      end else begin
        energy <= heap_energy[2*node];
        lane_offset <= HEIGHT'(heap_index[2*node]);
      end
    end

    assign heap_energy[node] = energy;
    assign heap_index[node] = LEVELS'(FIRST_LANE) | LEVELS'(lane_offset);
  end

  // FINAL CHOICE AND MAGNITUDES
  // The winner is held for the whole blade, because the tree below follows
  // the lane outputs in every cycle.
  logic        right_wins;
  logic [19:0] left_a;
  logic [19:0] left_b;
  logic [19:0] right_a;
  logic [19:0] right_b;
  logic [19:0] left_magnitude_a;
  logic [19:0] left_magnitude_b;
  logic [19:0] right_magnitude_a;
  logic [19:0] right_magnitude_b;
  logic [19:0] pick_magnitude_a;
  logic [19:0] pick_magnitude_b;
  logic        pick_negative_a;
  logic        pick_negative_b;
  logic [4:0]  pick_order;
  logic        pick_valid;

  assign right_wins = heap_energy[3] > heap_energy[2];
  assign left_a = capture_a[heap_index[2]];
  assign left_b = capture_b[heap_index[2]];
  assign right_a = capture_a[heap_index[3]];
  assign right_b = capture_b[heap_index[3]];
  assign left_magnitude_a = left_a[19] ? -left_a : left_a;
  assign left_magnitude_b = left_b[19] ? -left_b : left_b;
  assign right_magnitude_a = right_a[19] ? -right_a : right_a;
  assign right_magnitude_b = right_b[19] ? -right_b : right_b;
  assign pick_valid = tree_valid[LEVELS];

  always_ff @(posedge unit_clk) begin
    if (tree_valid[LEVELS-1]) begin
      if (right_wins) begin
        pick_magnitude_a <= right_magnitude_a;
        pick_magnitude_b <= right_magnitude_b;
        pick_negative_a <= right_a[19];
        pick_negative_b <= right_b[19];
        pick_order <= capture_order[heap_index[3]];
      end else begin
        pick_magnitude_a <= left_magnitude_a;
        pick_magnitude_b <= left_magnitude_b;
        pick_negative_a <= left_a[19];
        pick_negative_b <= left_b[19];
        pick_order <= capture_order[heap_index[2]];
      end
    end
  end

  // NORMALIZATION
  // Small inputs are shifted up to bit 19 to keep the phase accurate.
  logic [19:0] magnitude_or;
  logic [4:0]  leading_zeros;
  logic [4:0]  norm_shift;
  logic        norm_zero;

  assign magnitude_or = pick_magnitude_a | pick_magnitude_b;

  always_comb begin
    leading_zeros = 5'd20;
    for (int bit_index = 0; bit_index < 20; bit_index++) begin
      if (magnitude_or[bit_index]) begin
        leading_zeros = 5'(19 - bit_index);
      end
    end
  end

  // CORDIC
  // Vectoring on the first-quadrant vector (|A|, |B|). The angle is kept in
  // 2^20 per turn and mapped back to the quadrant of (A, B) afterwards.
  logic signed [XY_W-1:0] cordic_x;
  logic signed [XY_W-1:0] cordic_y;
  logic [19:0]            cordic_z;
  logic [3:0]             cordic_step;
  logic                   cordic_busy;
  logic                   cordic_done;
  logic signed [XY_W-1:0] shifted_x;
  logic signed [XY_W-1:0] shifted_y;
  logic [19:0]            arctangent;

  assign shifted_x = cordic_x >>> cordic_step;
  assign shifted_y = cordic_y >>> cordic_step;

  // arctangent table, 2^20 per turn
  always_comb begin
    case (cordic_step)
      4'd0:    arctangent = 20'd131072;
      4'd1:    arctangent = 20'd77376;
      4'd2:    arctangent = 20'd40884;
      4'd3:    arctangent = 20'd20753;
      4'd4:    arctangent = 20'd10417;
      4'd5:    arctangent = 20'd5213;
      4'd6:    arctangent = 20'd2607;
      4'd7:    arctangent = 20'd1304;
      4'd8:    arctangent = 20'd652;
      4'd9:    arctangent = 20'd326;
      4'd10:   arctangent = 20'd163;
      4'd11:   arctangent = 20'd81;
      4'd12:   arctangent = 20'd41;
      default: arctangent = 20'd20;
    endcase
  end

  // iteration control
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      cordic_busy <= 1'b0;
      cordic_done <= 1'b0;
      cordic_step <= '0;
    end else begin
      cordic_done <= cordic_busy && cordic_step == 4'(ITERATIONS - 1);
      if (pick_valid) begin
        cordic_busy <= 1'b1;
        cordic_step <= '0;
      end else if (cordic_busy) begin
        cordic_step <= cordic_step + 4'd1;
        if (cordic_step == 4'(ITERATIONS - 1)) begin
          cordic_busy <= 1'b0;
        end
      end
    end
  end

  // load and iterate
  always_ff @(posedge unit_clk) begin
    if (pick_valid) begin
      cordic_x <= XY_W'({pick_magnitude_a << leading_zeros, GUARD'(0)});
      cordic_y <= XY_W'({pick_magnitude_b << leading_zeros, GUARD'(0)});
      cordic_z <= '0;
      norm_shift <= leading_zeros;
      norm_zero <= magnitude_or == '0;
    end else if (cordic_busy) begin
      if (!cordic_y[XY_W-1]) begin
        cordic_x <= cordic_x + shifted_y;
        cordic_y <= cordic_y - shifted_x;
        cordic_z <= cordic_z + arctangent;
      end else begin
        cordic_x <= cordic_x - shifted_y;
        cordic_y <= cordic_y + shifted_x;
        cordic_z <= cordic_z - arctangent;
      end
    end
  end

  // FREQUENCY PRODUCT
  // Shift and add over the first six CORDIC cycles, order bit 5 first.
  logic [17:0] stage_frequency;
  logic [5:0]  order_number;
  logic [22:0] frequency_product;

  assign stage_frequency = spool_frequency[capture_stage];
  assign order_number = 6'(pick_order) + 6'd1;

  always_ff @(posedge unit_clk) begin
    if (pick_valid) begin
      frequency_product <= '0;
    end else if (cordic_busy && cordic_step < 4'd6) begin
      frequency_product <= {frequency_product[21:0], 1'b0}
                         + (order_number[3'd5 - cordic_step[2:0]] ? 23'(stage_frequency[16:0]) : 23'd0);
    end
  end

  // GAIN AND QUADRANT
  // The product keeps bits 38:21 only, because a shift below 4 saturates the
  // amplitude and every other shift drops at least 21 bits.
  logic [17:0] scaled_x;
  logic        quadrant_subtract;
  logic [15:0] result_phase;
  logic        product_valid;

  assign quadrant_subtract = pick_negative_a ^ pick_negative_b;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= cordic_done;
    end
  end

  always_ff @(posedge unit_clk) begin
    scaled_x <= 18'((39'(unsigned'(cordic_x)) * 39'(CORDIC_GAIN)) >> 21);
    result_phase <= norm_zero ? 16'd0
                  : 16'(((cordic_z ^ {20{quadrant_subtract}}) + {pick_negative_a, 19'd0} + 20'd8
                         + 20'(quadrant_subtract)) >> 4);
  end

  // ROUNDING
  logic [17:0] rounded_x;
  logic [18:0] amplitude_sum;
  logic [15:0] magnitude;                                       // M
  logic        magnitude_valid;

  assign rounded_x = scaled_x >> (norm_shift - 5'd4);
  assign amplitude_sum = (19'(rounded_x) + 19'd1) >> 1;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
    end else begin
      magnitude_valid <= product_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (norm_shift < 5'd4 || amplitude_sum > 19'd65535) begin
      magnitude <= 16'hFFFF;
    end else begin
      magnitude <= amplitude_sum[15:0];
    end
  end

  // SCALE AND RECORD
  logic [1:0][2:0] amplitude_scale;
  logic [22:0]     amplitude_wide;
  logic [15:0]     amplitude;
  logic [16:0]     frequency;
  logic [63:0]     record;
  logic            record_valid;
  logic            record_stage;
  logic [6:0]      record_blade;
  logic [1:0]      overrun_flag;

  assign amplitude_wide = {7'd0, magnitude} << amplitude_scale[capture_stage];

  always_comb begin
    if (amplitude_wide[22:16] != '0) begin
      amplitude = 16'hFFFF;
    end else begin
      amplitude = amplitude_wide[15:0];
    end
    if (stage_frequency[17] || frequency_product > 23'(FREQUENCY_MAX)) begin
      frequency = FREQUENCY_MAX;
    end else begin
      frequency = frequency_product[16:0];
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= magnitude_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    record <= {capture_flagged, overrun_flag[capture_stage], capture_stage, capture_blade, pick_order,
               amplitude, result_phase, frequency};
  end

  assign record_stage = record[61];
  assign record_blade = record[60:54];

  // SWEEP QUEUE
  // One queued sweep per stage is enough, because a new sweep of a stage that
  // still has unsent records replaces the old one as an overrun. older_stage
  // keeps the start order when both stages are queued.
  //
  // A new sweep of a stage is applied only once the previous sweep of that
  // stage has completed its last record, because those records are still in
  // the lanes when the sequencer starts the next sweep. Its frequency, scale,
  // flag and stream position then never mix with the old sweep's.
  logic [1:0]      pending;
  logic [1:0][7:0] pending_blades;
  logic [1:0][2:0] pending_scale;
  logic [1:0]      apply;
  logic            apply_go;
  logic            apply_stage;
  logic [1:0]      live;
  logic [1:0][7:0] blades;
  logic [1:0][7:0] next_blade;
  logic [1:0][7:0] done_count;
  logic [1:0]      open;
  logic            older_stage;
  logic            hold_seen;
  logic            hold_fall;
  logic            stream_hold;
  logic            head_live;
  logic            head_stage;
  logic [7:0]      head_next;
  logic            head_last;
  logic [1:0]      overrun_now;
  logic [1:0]      backlog;
  logic            write_go;
  logic            bypass;
  logic            stream_go;
  logic            host_go;
  logic            commit;
  logic [2:0]      stream_inflight;
  logic [1:0]      host_inflight;
  logic            host_busy;

  // stream head
  assign hold_fall = hold_seen & ~bist_hold;
  assign stream_hold = bist_hold | hold_seen;
  assign head_live = |live;
  assign head_stage = (live[0] & live[1]) ? older_stage : live[1];
  assign head_next = next_blade[head_stage];
  assign head_last = head_next + 8'd1 == blades[head_stage];

  for (genvar stage = 0; stage < 2; stage++) begin : g_apply
    assign open[stage] = done_count[stage] < blades[stage];
    assign backlog[stage] = live[stage] & next_blade[stage] < done_count[stage];
    assign apply[stage] = pending[stage] & ~open[stage] & ~(divide_busy & divide_stage == 1'(stage));
    assign overrun_now[stage] = live[stage] & ~(commit & head_stage == 1'(stage) & head_last);
  end

  assign apply_go = |apply;
  assign apply_stage = apply[1];

  // Records complete under the hold are dropped and never count as done.
  // The stream also stays stopped in the cycle after the hold, in which the
  // queue is emptied, because its head still points into the table that
  // BIST has cleared.
  assign write_go = record_valid & ~stream_hold;
  assign bypass = write_go & head_live & ~res_valid & ~|stream_inflight
                & record_stage == head_stage & {1'b0, record_blade} == head_next;
  assign stream_go = ~write_go & ~stream_hold & head_live & ~res_valid & ~|stream_inflight
                   & head_next < done_count[head_stage];
  assign host_go = ~write_go & ~stream_go & tbl_req & ~host_busy & ~mem_idle & awake[1];
  assign commit = bypass | stream_go;

  // hold edge and overrun count
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_seen <= 1'b0;
      overrun <= 1'b0;
    end else begin
      hold_seen <= bist_hold;
      overrun <= |(apply & overrun_now) & ~hold_fall;
    end
  end

  // per-stage state
  for (genvar stage = 0; stage < 2; stage++) begin : g_stage
    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        pending[stage] <= 1'b0;
        live[stage] <= 1'b0;
        blades[stage] <= '0;
        next_blade[stage] <= '0;
        done_count[stage] <= '0;
        overrun_flag[stage] <= 1'b0;
      end else if (hold_fall) begin
        pending[stage] <= 1'b0;
        live[stage] <= 1'b0;
        blades[stage] <= '0;
        next_blade[stage] <= '0;
        done_count[stage] <= '0;
        overrun_flag[stage] <= 1'b0;
      end else begin
        if (begin_pulse && begin_stage == 1'(stage)) begin
          pending[stage] <= 1'b1;
        end else if (apply[stage]) begin
          pending[stage] <= 1'b0;
        end
        if (apply[stage]) begin
          live[stage] <= pending_blades[stage] != '0;
          blades[stage] <= pending_blades[stage];
          next_blade[stage] <= '0;
          done_count[stage] <= '0;
          overrun_flag[stage] <= overrun_now[stage];
        end else begin
          if (commit && head_stage == 1'(stage)) begin
            next_blade[stage] <= head_next + 8'd1;
            if (head_last) begin
              live[stage] <= 1'b0;
            end
          end
          if (write_go && record_stage == 1'(stage)) begin
            done_count[stage] <= {1'b0, record_blade} + 8'd1;
          end
        end
      end
    end

    always_ff @(posedge unit_clk) begin
      if (begin_pulse && begin_stage == 1'(stage)) begin
        pending_blades[stage] <= begin_blades;
        pending_scale[stage] <= begin_scale;
      end
      if (apply[stage]) begin
        spool_frequency[stage] <= spool_next[stage];
        amplitude_scale[stage] <= pending_scale[stage];
      end
    end
  end

  // start order
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      older_stage <= 1'b0;
    end else if (apply_go) begin
      older_stage <= live[~apply_stage] ? ~apply_stage : apply_stage;
    end
  end

  // RESULT SRAM PORT
  logic        sram_men;
  logic        sram_wen;
  logic        sram_ren;
  logic [7:0]  sram_addr;
  logic [63:0] sram_din;
  logic [63:0] sram_dout;

  // pin registers and read tags
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_men <= 1'b0;
      sram_wen <= 1'b0;
      sram_ren <= 1'b0;
      stream_inflight <= '0;
      host_inflight <= '0;
      tbl_ack <= 1'b0;
      host_busy <= 1'b0;
      mem_idle <= 1'b0;
    end else begin
      sram_men <= write_go | stream_go | host_go;
      sram_wen <= write_go;
      sram_ren <= stream_go | host_go;
      stream_inflight <= {stream_inflight[1:0], stream_go};
      host_inflight <= {host_inflight[0], host_go};
      tbl_ack <= host_inflight[1];
      if (host_go) begin
        host_busy <= 1'b1;
      end else if (tbl_ack) begin
        host_busy <= 1'b0;
      end
      mem_idle <= bist_hold & (mem_idle | ~host_go);
    end
  end

  // address and write data
  always_ff @(posedge unit_clk) begin
    if (write_go) begin
      sram_addr <= {record_stage, record_blade};
      sram_din <= record;
    end else if (stream_go) begin
      sram_addr <= {head_stage, head_next[6:0]};
    end else if (host_go) begin
      sram_addr <= tbl_addr;
    end
  end

  // The macro has a gate of its own with the unit's enable, so the clock tree
  // can feed it from the early branch ahead of the unit's gate.
  logic macro_clk;

  clock_gate u_macro_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(macro_clk)
  );

  sram_256x64 u_sram (
    .clk(unit_clk),
    .macro_clk(macro_clk),
    .bist_clk(bist_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .men(sram_men),
    .wen(sram_wen),
    .ren(sram_ren),
    .addr(sram_addr),
    .din(sram_din),
    .bm({64{1'b1}}),
    .dout(sram_dout),
    .bist_en(bist_en),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_signature(bist_signature)
  );

  assign tbl_rdata = sram_dout;

  // STREAM OUTPUT
  // res_ready drives res_valid alone, to keep the input path to one gate.
  // The control sees the output free one cycle after a transfer.
  //
  // The port registers are on the free clock to match the clock arrival of
  // the other port registers. Every load comes from the gated logic and
  // res_valid holds the gate open, so they change only in cycles in which
  // the gate is open.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= bypass | stream_inflight[2] | (res_valid & ~res_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (bypass) begin
      res_data <= record;
    end else if (stream_inflight[2]) begin
      res_data <= sram_dout;
    end
  end

  // ACTIVITY
  assign unit_busy = begin_pulse | divide_busy | (|tree_valid) | cordic_busy | cordic_done | product_valid
                   | magnitude_valid | record_valid | head_live | (|open) | (|pending)
                   | sram_men | (|stream_inflight) | (|host_inflight) | tbl_ack | host_busy | res_valid
                   | overrun;

  // ASSERTIONS
  // The first-record bound is checked while res_ready stays high and only for
  // a sweep that starts with no written record waiting in the stream. Blade 0
  // may wait up to one blade slot for the previous sweep's last blade, so the
  // bound is two slots and 64 cycles of lane and result pipeline.
  logic [8:0] first_record_wait;
  logic       first_record_pending;
  logic       first_record_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_record_pending <= 1'b0;
      first_record_wait <= '0;
      first_record_stage <= 1'b0;
    end else if (sweep_begin) begin
      first_record_pending <= sweep_begin_blades != '0 && backlog == '0;
      first_record_wait <= 9'd1;
      first_record_stage <= sweep_begin_stage;
    end else if (first_record_pending) begin
      if (!res_ready || bist_hold
          || (res_valid && res_data[61] == first_record_stage && res_data[60:54] == '0)) begin
        first_record_pending <= 1'b0;
      end
      first_record_wait <= first_record_wait + 9'd1;
    end
  end

  // checks
  // Skipped in reset, where a four-state simulation still sees unknown
  // lane outputs at the first edges.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(first_record_pending && first_record_wait > 9'(FIRST_RECORD_LIMIT)))
        else $error("first record of a sweep later than %0d cycles after its start", FIRST_RECORD_LIMIT);
      assert (lane_valid == '0 || lane_valid == '1)
        else $error("lane results do not coincide");
      assert (!(lane_valid[0] && (tree_valid != '0 || cordic_busy || cordic_done || product_valid || magnitude_valid)))
        else $error("lane result while the previous blade is in the pipeline");
      assert (!(cordic_done && pending[capture_stage] && !open[capture_stage]))
        else $error("record of a sweep that is not yet applied");
      assert (!(begin_pulse && (divide_busy || pending != '0)))
        else $error("sweep start while an earlier start is still pending");
    end
  end

endmodule
