// One fit lane: least-squares sums and the best engine order for each blade.
module fit_lane #(
  parameter int LANES = 8,
  parameter int LANE_INDEX = 0
) (
  input  logic             clk,
  input  logic             bist_clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             blade_start,
  input  logic             blade_stage,
  input  logic [6:0]       blade_index,
  input  logic [7:0][15:0] deflection,
  input  logic [7:0]       deflection_valid,
  output logic             best_valid,
  output logic [4:0]       best_order,
  output logic [47:0]      best_energy,
  output logic [19:0]      best_a,
  output logic [19:0]      best_b,
  output logic             best_stage,
  output logic [6:0]       best_blade,
  output logic             best_flagged,
  input  logic             tbl_req,
  input  logic             tbl_write,
  input  logic [7:0]       tbl_addr,
  input  logic [63:0]      tbl_wdata,
  output logic             tbl_ack,
  output logic [63:0]      tbl_rdata,
  input  logic             bist_hold,
  output logic             mem_idle,
  input  logic             bist_en,
  input  logic             bist_start,
  output logic             bist_done,
  output logic             bist_fail,
  output logic [15:0]      bist_signature
);

  localparam int ORDERS_PER_LANE = 32 / LANES;
  localparam int ORDER_W = $clog2(ORDERS_PER_LANE);
  localparam int ITEM_W = ORDER_W + 3;           // {local order, probe}
  localparam int ADDR_W = (LANES == 8) ? 6 : 8;
  localparam logic [ITEM_W-1:0] ITEM_LAST = '1;
  localparam logic [4:0] ORDER_BASE = 5'(LANE_INDEX * ORDERS_PER_LANE);

  // CLOCK GATE
  // blade_pending runs on the free clock and marks the cycle after
  // blade_start. The word is copied then, on the first edge that the
  // registered gate enable lets through.
  //
  // A reset clears A_BIST_EN, and the macro must see the new level on an idle
  // edge of its own clock, then one more idle edge, before its first access.
  // The gates are therefore open in reset and for two cycles after it, in
  // which no access starts.
  logic       lane_clk;
  logic       clock_enable;
  logic       blade_pending;
  logic       bist_en_delayed;
  logic [1:0] awake;                   // ones shift in after reset
  logic       activity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clock_enable <= 1'b1;
      blade_pending <= 1'b0;
      bist_en_delayed <= 1'b0;
      awake <= '0;
    end else begin
      clock_enable <= activity;
      blade_pending <= blade_start;
      bist_en_delayed <= bist_en;
      awake <= {awake[0], 1'b1};
    end
  end

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(lane_clk)
  );

  // BLADE COPY
  logic [7:0][15:0] copy_deflection;   // invalid deflections enter the fit as 0
  logic             copy_stage;
  logic [6:0]       copy_blade;
  logic             copy_flagged;

  always_ff @(posedge lane_clk) begin
    if (blade_pending) begin
      for (int probe = 0; probe < 8; probe++) begin
        copy_deflection[probe] <= deflection_valid[probe] ? deflection[probe] : 16'd0;
      end
      copy_stage <= blade_stage;
      copy_blade <= blade_index;
      copy_flagged <= !(&deflection_valid);
    end
  end

  // READ ISSUE
  logic              issue_active;
  logic [ITEM_W-1:0] issue_item;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      issue_item <= '0;
    end else if (blade_pending) begin
      issue_active <= 1'b1;
      issue_item <= '0;
    end else if (issue_active) begin
      issue_item <= issue_item + 1'b1;
      if (issue_item == ITEM_LAST) begin
        issue_active <= 1'b0;
      end
    end
  end

  // TABLE ACCESS
  // Served only between blades. A request pending under the BIST hold is
  // still served, but never while the BIST port owns the macro. It also
  // waits out the cycle in which bist_en falls, because the macro takes no
  // access in the cycle after an A_BIST_EN change. A read returns through
  // the coefficient register, three cycles after the access reaches the pins.
  logic       table_start;
  logic [2:0] table_step;

  assign table_start = tbl_req && awake[1] && !(|table_step) && !tbl_ack && !bist_en && !bist_en_delayed
                       && !blade_start && !blade_pending && !issue_active;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_step <= '0;
      tbl_ack <= 1'b0;
    end else begin
      table_step <= {table_step[1:0], table_start};
      tbl_ack <= table_step[2];
    end
  end

  // SRAM PIN REGISTERS
  logic              ram_men;
  logic              ram_wen;
  logic              ram_ren;
  logic [ADDR_W-1:0] ram_addr;
  logic [63:0]       ram_dout;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_men <= 1'b0;
      ram_wen <= 1'b0;
      ram_ren <= 1'b0;
    end else begin
      ram_men <= issue_active || table_start;
      ram_wen <= table_start && tbl_write;
      ram_ren <= issue_active || (table_start && !tbl_write);
    end
  end

  always_ff @(posedge lane_clk) begin
    if (issue_active) begin
      ram_addr <= ADDR_W'({copy_stage, issue_item});
    end else if (table_start) begin
      ram_addr <= tbl_addr[ADDR_W-1:0];
    end
  end

  // Host write data is held stable by the requester from tbl_req to tbl_ack,
  // so it goes to the pins straight from the configuration register.
  // The macro has a gate of its own with the lane's enable, so the clock tree
  // can feed it from the early branch ahead of the lane's gate.
  logic macro_clk;

  clock_gate u_macro_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(macro_clk)
  );

  if (LANES == 8) begin : g_sram_64
    sram_64x64 u_sram (
      .clk(lane_clk),
      .macro_clk(macro_clk),
      .bist_clk(bist_clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .men(ram_men),
      .wen(ram_wen),
      .ren(ram_ren),
      .addr(ram_addr),
      .din(tbl_wdata),
      .bm({64{1'b1}}),
      .dout(ram_dout),
      .bist_en(bist_en),
      .bist_start(bist_start),
      .bist_done(bist_done),
      .bist_fail(bist_fail),
      .bist_signature(bist_signature)
    );
  end else begin : g_sram_256
    sram_256x64 u_sram (
      .clk(lane_clk),
      .macro_clk(macro_clk),
      .bist_clk(bist_clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .men(ram_men),
      .wen(ram_wen),
      .ren(ram_ren),
      .addr(ram_addr),
      .din(tbl_wdata),
      .bm({64{1'b1}}),
      .dout(ram_dout),
      .bist_en(bist_en),
      .bist_start(bist_start),
      .bist_done(bist_done),
      .bist_fail(bist_fail),
      .bist_signature(bist_signature)
    );
  end

  // READ PIPELINE
  // Stage 0 is the pin register, stage 2 the wrapper's read register and
  // stage 3 the coefficient register that feeds the multipliers.
  logic [3:0]                    item_valid;
  logic [3:0][ITEM_W-1:0]        item_index;
  logic [3:0][15:0]              item_deflection;
  logic [63:0]                   coef_word;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      item_valid <= '0;
    end else begin
      item_valid <= {item_valid[2:0], issue_active};
    end
  end

  always_ff @(posedge lane_clk) begin
    item_index[0] <= issue_item;
    item_deflection[0] <= copy_deflection[issue_item[2:0]];
    for (int stage = 1; stage < 4; stage++) begin
      item_index[stage] <= item_index[stage-1];
      item_deflection[stage] <= item_deflection[stage-1];
    end
    coef_word <= ram_dout;
  end

  assign tbl_rdata = coef_word;

  logic [2:0]        coef_probe;
  logic [ORDER_W-1:0] coef_order;

  assign coef_probe = item_index[3][2:0];
  assign coef_order = item_index[3][ITEM_W-1:3];

  // MULTIPLY
  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic               product_first_order;
  logic               product_last_order;
  logic signed [31:0] product_sine;
  logic signed [31:0] product_cosine;
  logic signed [31:0] product_offset;
  logic signed [15:0] multiplicand;

  assign multiplicand = item_deflection[3];

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= item_valid[3];
    end
  end

  always_ff @(posedge lane_clk) begin
    product_first <= (coef_probe == 3'd0);
    product_last <= (coef_probe == 3'd7);
    product_first_order <= (coef_order == '0);
    product_last_order <= (coef_order == '1);
    product_sine <= $signed(coef_word[15:0]) * multiplicand;
    product_cosine <= $signed(coef_word[31:16]) * multiplicand;
    product_offset <= $signed(coef_word[47:32]) * multiplicand;
  end

  // GRAM TERMS
  // The Gram field is written three cycles after the coefficient register.
  // Term k then holds from four cycles before to three cycles after the
  // order's rounding register is loaded, which covers its bracket step.
  // Word 6 carries the order's weight shift in place of a Gram term, and it
  // holds until the next order's word 6, past the order's shift stage.
  logic [2:0]       gram_delay_valid;
  logic [2:0][2:0]  gram_delay_probe;
  logic [2:0][15:0] gram_delay_value;
  logic [5:0][15:0] gram;
  logic [1:0]       weight_shift;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      gram_delay_valid <= '0;
    end else begin
      gram_delay_valid <= {gram_delay_valid[1:0], item_valid[3]};
    end
  end

  always_ff @(posedge lane_clk) begin
    gram_delay_probe <= {gram_delay_probe[1:0], coef_probe};
    gram_delay_value <= {gram_delay_value[1:0], coef_word[63:48]};
    if (gram_delay_valid[2] && gram_delay_probe[2] < 3'd6) begin
      gram[gram_delay_probe[2]] <= gram_delay_value[2];
    end
    if (item_valid[3] && coef_probe == 3'd6) begin
      weight_shift <= coef_word[49:48];
    end
  end

  // ACCUMULATE
  logic signed [34:0] sum_sine;
  logic signed [34:0] sum_cosine;
  logic signed [34:0] sum_offset;
  logic               sum_done;
  logic               sum_first_order;
  logic               sum_last_order;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_done <= 1'b0;
    end else begin
      sum_done <= product_valid && product_last;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (product_valid) begin
      sum_sine <= (product_first ? 35'sd0 : sum_sine) + 35'(product_sine);
      sum_cosine <= (product_first ? 35'sd0 : sum_cosine) + 35'(product_cosine);
      sum_offset <= (product_first ? 35'sd0 : sum_offset) + 35'(product_offset);
    end
    sum_first_order <= product_first_order;
    sum_last_order <= product_last_order;
  end

  // WEIGHT SHIFT
  // Rounding S << s at bit 14 gives exactly (S + 2^(13-s)) >> (14-s). The
  // shift has a stage of its own to keep it off the rounding, which is the
  // lane's longest path. A shifted sum beyond 35 bits saturates in the
  // rounding anyway, so it is clamped here and the rounding keeps its width.
  function automatic logic signed [34:0] shift_sum(input logic signed [34:0] sum, input logic [1:0] shift);
    logic signed [37:0] shifted;
    shifted = 38'(sum) <<< shift;
    if (shifted > 38'sd17179869183) begin
      return 35'sd17179869183;
    end
    if (shifted < -38'sd17179869184) begin
      return -35'sd17179869184;
    end
    return shifted[34:0];
  endfunction

  logic               shift_valid;
  logic               shift_first_order;
  logic               shift_last_order;
  logic signed [34:0] shift_sine;
  logic signed [34:0] shift_cosine;
  logic signed [34:0] shift_offset;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= sum_done;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (sum_done) begin
      shift_sine <= shift_sum(sum_sine, weight_shift);
      shift_cosine <= shift_sum(sum_cosine, weight_shift);
      shift_offset <= shift_sum(sum_offset, weight_shift);
      shift_first_order <= sum_first_order;
      shift_last_order <= sum_last_order;
    end
  end

  // ROUND
  function automatic logic signed [19:0] round_sum(input logic signed [34:0] sum);
    logic signed [35:0] biased;
    logic signed [21:0] shifted;
    biased = 36'(sum) + 36'sd8192;
    shifted = 22'(biased >>> 14);
    if (shifted > 22'sd524287) begin
      return 20'sd524287;
    end
    if (shifted < -22'sd524288) begin
      return -20'sd524288;
    end
    return shifted[19:0];
  endfunction

  logic               round_valid;
  logic               round_first_order;
  logic               round_last_order;
  logic signed [19:0] fit_a;
  logic signed [19:0] fit_b;
  logic signed [19:0] fit_c;
  logic               tag_stage;
  logic [6:0]         tag_blade;
  logic               tag_flagged;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= shift_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (shift_valid) begin
      fit_a <= round_sum(shift_sine);
      fit_b <= round_sum(shift_cosine);
      fit_c <= round_sum(shift_offset);
      round_first_order <= shift_first_order;
      round_last_order <= shift_last_order;
    end
    // The copy may already hold the next blade when this order is compared.
    if (sum_done && sum_first_order) begin
      tag_stage <= copy_stage;
      tag_blade <= copy_blade;
      tag_flagged <= copy_flagged;
    end
  end

  // ENERGY
  // E = A (Gss A + 2 Gsc B + 2 Gso C) + B (Gcc B + 2 Gco C) + C (Goo C).
  // Six Gram products build the brackets L1, L2 and L3, then six products of
  // A, B or C with one half of a bracket build the sum. Every step runs at a
  // fixed offset from the rounding of its order, and orders are at least
  // eight cycles apart. The holding times of the Gram terms, the brackets
  // and order_a, order_b below are cut to exactly that schedule.
  logic       bracket_busy;
  logic [2:0] bracket_index;
  logic [2:0] bracket_step;

  assign bracket_step = round_valid ? 3'd0 : bracket_index;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      bracket_busy <= 1'b0;
      bracket_index <= '0;
    end else if (round_valid) begin
      bracket_busy <= 1'b1;
      bracket_index <= 3'd1;
    end else if (bracket_busy) begin
      bracket_index <= bracket_index + 3'd1;
      if (bracket_index == 3'd5) begin
        bracket_busy <= 1'b0;
      end
    end
  end

  // Bracket steps: Gss A, Gcc B, Goo C, then 2 Gsc B, 2 Gso C, 2 Gco C
  logic signed [19:0] bracket_x;
  logic [15:0]        bracket_gram;
  logic [1:0]         bracket_target;

  always_comb begin
    case (bracket_step)
      3'd0: begin
        bracket_x = fit_a;
        bracket_gram = gram[0];
        bracket_target = 2'd0;
      end
      3'd1: begin
        bracket_x = fit_b;
        bracket_gram = gram[1];
        bracket_target = 2'd1;
      end
      3'd3: begin
        bracket_x = fit_b;
        bracket_gram = gram[3];
        bracket_target = 2'd0;
      end
      3'd4: begin
        bracket_x = fit_c;
        bracket_gram = gram[4];
        bracket_target = 2'd0;
      end
      3'd5: begin
        bracket_x = fit_c;
        bracket_gram = gram[5];
        bracket_target = 2'd1;
      end
      default: begin
        bracket_x = fit_c;
        bracket_gram = gram[2];
        bracket_target = 2'd2;
      end
    endcase
  end

  logic               gram_step_valid;
  logic               gram_step_first;
  logic               gram_step_double;
  logic [1:0]         gram_step_target;
  logic signed [15:0] gram_step_value;
  logic signed [19:0] gram_step_x;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      gram_step_valid <= 1'b0;
    end else begin
      gram_step_valid <= round_valid || bracket_busy;
    end
  end

  always_ff @(posedge lane_clk) begin
    gram_step_first <= (bracket_step < 3'd3);
    gram_step_double <= (bracket_step >= 3'd3);
    gram_step_target <= bracket_target;
    gram_step_value <= bracket_gram;
    gram_step_x <= bracket_x;
  end

  logic               gram_product_valid;
  logic               gram_product_first;
  logic               gram_product_double;
  logic [1:0]         gram_product_target;
  logic signed [35:0] gram_product;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      gram_product_valid <= 1'b0;
    end else begin
      gram_product_valid <= gram_step_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    gram_product_first <= gram_step_first;
    gram_product_double <= gram_step_double;
    gram_product_target <= gram_step_target;
    gram_product <= gram_step_value * gram_step_x;
  end

  logic signed [37:0] bracket_1;
  logic signed [37:0] bracket_2;
  logic signed [37:0] bracket_3;
  logic signed [37:0] bracket_old;
  logic signed [37:0] bracket_new;
  logic signed [37:0] bracket_addend;

  always_comb begin
    case (gram_product_target)
      2'd0: bracket_old = bracket_1;
      2'd1: bracket_old = bracket_2;
      default: bracket_old = bracket_3;
    endcase
  end

  assign bracket_addend = gram_product_double ? (38'(gram_product) <<< 1) : 38'(gram_product);
  assign bracket_new = (gram_product_first ? 38'sd0 : bracket_old) + bracket_addend;

  always_ff @(posedge lane_clk) begin
    if (gram_product_valid && gram_product_target == 2'd0) begin
      bracket_1 <= bracket_new;
    end
    if (gram_product_valid && gram_product_target == 2'd1) begin
      bracket_2 <= bracket_new;
    end
    if (gram_product_valid && gram_product_target == 2'd2) begin
      bracket_3 <= bracket_new;
    end
  end

  // Sum steps: C with L3, A with L1, B with L2, high half first
  logic       sum_start;
  logic       sum_busy;
  logic [2:0] sum_index;
  logic [2:0] sum_step;

  assign sum_step = sum_start ? 3'd0 : sum_index;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_start <= 1'b0;
      sum_busy <= 1'b0;
      sum_index <= '0;
    end else begin
      sum_start <= bracket_busy && (bracket_index == 3'd5);
      if (sum_start) begin
        sum_busy <= 1'b1;
        sum_index <= 3'd1;
      end else if (sum_busy) begin
        sum_index <= sum_index + 3'd1;
        if (sum_index == 3'd5) begin
          sum_busy <= 1'b0;
        end
      end
    end
  end

  // Order result for the compare
  logic signed [19:0] order_a;
  logic signed [19:0] order_b;
  logic               order_first;
  logic               order_last;

  always_ff @(posedge lane_clk) begin
    if (sum_busy && sum_index == 3'd1) begin
      order_a <= fit_a;
      order_b <= fit_b;
      order_first <= round_first_order;
      order_last <= round_last_order;
    end
  end

  logic signed [19:0] sum_x;
  logic signed [37:0] sum_bracket;
  logic signed [19:0] sum_half;

  assign sum_x = (sum_step < 3'd2) ? fit_c : ((sum_step < 3'd4) ? order_a : order_b);
  assign sum_bracket = (sum_step < 3'd2) ? bracket_3 : ((sum_step < 3'd4) ? bracket_1 : bracket_2);
  assign sum_half = sum_step[0] ? $signed({1'b0, sum_bracket[18:0]}) : 20'($signed(sum_bracket[37:19]));

  logic               part_valid;
  logic               part_first;
  logic               part_last;
  logic               part_high;
  logic signed [19:0] part_x;
  logic signed [19:0] part_bracket;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= sum_start || sum_busy;
    end
  end

  always_ff @(posedge lane_clk) begin
    part_first <= (sum_step < 3'd2);
    part_last <= (sum_step == 3'd5);
    part_high <= !sum_step[0];
    part_x <= sum_x;
    part_bracket <= sum_half;
  end

  logic               part_product_valid;
  logic               part_product_first;
  logic               part_product_last;
  logic               part_product_high;
  logic signed [39:0] part_product;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      part_product_valid <= 1'b0;
    end else begin
      part_product_valid <= part_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    part_product_first <= part_first;
    part_product_last <= part_last;
    part_product_high <= part_high;
    part_product <= part_x * part_bracket;
  end

  logic signed [40:0] energy_high;
  logic signed [41:0] energy_low;
  logic               energy_done;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_done <= 1'b0;
    end else begin
      energy_done <= part_product_valid && part_product_last;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (part_product_valid && part_product_high) begin
      energy_high <= (part_product_first ? 41'sd0 : energy_high) + 41'(part_product);
    end
    if (part_product_valid && !part_product_high) begin
      energy_low <= (part_product_first ? 42'sd0 : energy_low) + 42'(part_product);
    end
  end

  // (2^19 high + low) >> 11
  logic               total_valid;
  logic signed [48:0] total;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= energy_done;
    end
  end

  always_ff @(posedge lane_clk) begin
    total <= {41'(energy_high + (energy_low >>> 19)), energy_low[18:11]};
  end

  // BEST ORDER
  // E stays below 2^46 for 20-bit sums and 16-bit Gram terms, so only the
  // clamp of a negative result is needed. A strict compare keeps the lower
  // order on a tie.
  logic [47:0]        energy;
  logic               better;
  logic [ORDER_W-1:0] compare_order;

  assign energy = total[48] ? 48'd0 : total[47:0];
  assign better = order_first || (energy > best_energy);

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
      compare_order <= '0;
    end else begin
      best_valid <= total_valid && order_last;
      if (total_valid) begin
        compare_order <= order_first ? ORDER_W'(1) : compare_order + 1'b1;
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    if (total_valid) begin
      if (better) begin
        best_energy <= energy;
        best_order <= ORDER_BASE + 5'(order_first ? '0 : compare_order);
        best_a <= order_a;
        best_b <= order_b;
      end
      if (order_first) begin
        best_stage <= tag_stage;
        best_blade <= tag_blade;
        best_flagged <= tag_flagged;
      end
    end
  end

  // BIST QUIESCE
  assign mem_idle = !ram_men && !blade_start && !blade_pending && !issue_active && !tbl_req;

  // GATE ENABLE
  assign activity = blade_start || blade_pending || issue_active || (|item_valid) || product_valid
                 || (|gram_delay_valid) || sum_done || shift_valid || round_valid || bracket_busy || gram_step_valid
                 || gram_product_valid || sum_start || sum_busy || part_valid || part_product_valid
                 || energy_done || total_valid || best_valid
                 || tbl_req || (|table_step) || tbl_ack || bist_hold || bist_en || !awake[1];

endmodule
