`timescale 1ns / 1ps

module fit_lane_tb;

  parameter int LANES = 8;
  localparam int LANE_INDEX = LANES - 3;
  localparam int ORDERS_PER_LANE = 32 / LANES;
  localparam int ORDER_W = $clog2(ORDERS_PER_LANE);
  localparam int BLADE_CYCLES = 256 / LANES;
  localparam int WORDS = 2 * ORDERS_PER_LANE * 8;

  logic             clk = 1'b0;
  logic             rst_n = 1'b1;
  logic             blade_start = 1'b0;
  logic             blade_stage = 1'b0;
  logic [6:0]       blade_index = '0;
  logic [7:0][15:0] deflection = '0;
  logic [7:0]       deflection_valid = '0;
  logic             best_valid;
  logic [4:0]       best_order;
  logic [47:0]      best_energy;
  logic [19:0]      best_a;
  logic [19:0]      best_b;
  logic             best_stage;
  logic [6:0]       best_blade;
  logic             best_flagged;
  logic             tbl_req = 1'b0;
  logic             tbl_write = 1'b0;
  logic [7:0]       tbl_addr = '0;
  logic [63:0]      tbl_wdata = '0;
  logic             tbl_ack;
  logic [63:0]      tbl_rdata;
  logic             bist_hold = 1'b1;
  logic             bist_en = 1'b1;
  logic             mem_idle;
  logic             bist_done;
  logic             bist_fail;
  logic [15:0]      bist_signature;

  always #3.2258 clk = !clk;

  fit_lane #(
    .LANES(LANES),
    .LANE_INDEX(LANE_INDEX)
  ) dut (
    .clk(clk),
    .bist_clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .blade_start(blade_start),
    .blade_stage(blade_stage),
    .blade_index(blade_index),
    .deflection(deflection),
    .deflection_valid(deflection_valid),
    .best_valid(best_valid),
    .best_order(best_order),
    .best_energy(best_energy),
    .best_a(best_a),
    .best_b(best_b),
    .best_stage(best_stage),
    .best_blade(best_blade),
    .best_flagged(best_flagged),
    .tbl_req(tbl_req),
    .tbl_write(tbl_write),
    .tbl_addr(tbl_addr),
    .tbl_wdata(tbl_wdata),
    .tbl_ack(tbl_ack),
    .tbl_rdata(tbl_rdata),
    .bist_hold(bist_hold),
    .mem_idle(mem_idle),
    .bist_en(bist_en),
    .bist_start(1'b0),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_signature(bist_signature)
  );

  // REFERENCE MODEL
  logic [63:0] coef [WORDS];
  int          passed = 0;
  int          failed = 0;
  longint      cycle = 0;

  typedef struct {
    logic        stage;
    logic [6:0]  blade;
    logic        flagged;
    logic [4:0]  order;
    logic [47:0] energy;
    logic [19:0] a;
    logic [19:0] b;
  } expect_t;

  expect_t expected_queue[$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // X = (S + 2^(13-s)) >> (14-s), saturated to 20 bits
  function automatic longint round_sum(longint sum, int shift);
    longint rounded;
    rounded = (sum + (longint'(1) <<< (13 - shift))) >>> (14 - shift);
    if (rounded > 524287) begin
      rounded = 524287;
    end
    if (rounded < -524288) begin
      rounded = -524288;
    end
    return rounded;
  endfunction

  function automatic longint weight(logic [63:0] word, int field);
    return longint'($signed(word[16*field +: 16]));
  endfunction

  function automatic expect_t reference(logic stage, logic [6:0] blade, logic [7:0][15:0] values, logic [7:0] valid);
    expect_t result;
    longint  best;
    result.stage = stage;
    result.blade = blade;
    result.flagged = !(&valid);
    best = -1;
    for (int order = 0; order < ORDERS_PER_LANE; order++) begin
      longint sum [3];
      longint fit [3];
      longint gram [6];
      longint energy;
      int      shift;
      sum = '{0, 0, 0};
      shift = int'(coef[{stage, ORDER_W'(order), 3'd6}][49:48]);
      for (int probe = 0; probe < 8; probe++) begin
        logic [63:0] word;
        longint      value;
        word = coef[{stage, ORDER_W'(order), 3'(probe)}];
        value = valid[probe] ? longint'($signed(values[probe])) : 0;
        for (int field = 0; field < 3; field++) begin
          sum[field] += weight(word, field) * value;
        end
        if (probe < 6) begin
          gram[probe] = weight(word, 3);
        end
      end
      for (int field = 0; field < 3; field++) begin
        fit[field] = round_sum(sum[field], shift);
      end
      energy = gram[0] * fit[0] * fit[0] + gram[1] * fit[1] * fit[1] + gram[2] * fit[2] * fit[2]
             + 2 * gram[3] * fit[0] * fit[1] + 2 * gram[4] * fit[0] * fit[2] + 2 * gram[5] * fit[1] * fit[2];
      energy = energy >>> 11;
      if (energy < 0) begin
        energy = 0;
      end
      if (energy > 64'h0000_FFFF_FFFF_FFFF) begin
        energy = 64'h0000_FFFF_FFFF_FFFF;
      end
      if (energy > best) begin
        best = energy;
        result.order = 5'(LANE_INDEX * ORDERS_PER_LANE + order);
        result.energy = 48'(energy);
        result.a = 20'(fit[0]);
        result.b = 20'(fit[1]);
      end
    end
    return result;
  endfunction

  task automatic check(string what, logic ok);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at cycle %0d", what, cycle);
    end
  endtask

  // RESULT CHECK
  longint last_best_cycle = -1;
  int     back_to_back = 0;

  always @(posedge clk) begin
    if (rst_n && best_valid) begin
      expect_t want;
      if (expected_queue.size() == 0) begin
        check("best_valid with no blade outstanding", 1'b0);
      end else begin
        want = expected_queue.pop_front();
        check($sformatf("blade %0d stage %0d order (got %0d, want %0d)", want.blade, want.stage, best_order, want.order),
              best_order == want.order);
        check($sformatf("blade %0d energy (got %0d, want %0d)", want.blade, best_energy, want.energy),
              best_energy == want.energy);
        check($sformatf("blade %0d A B", want.blade), best_a == want.a && best_b == want.b);
        check($sformatf("blade %0d tag", want.blade),
              best_stage == want.stage && best_blade == want.blade && best_flagged == want.flagged);
      end
      if (back_to_back > 0 && last_best_cycle >= 0) begin
        check("best_valid spacing in a run of blades", cycle - last_best_cycle == BLADE_CYCLES);
      end
      last_best_cycle = cycle;
    end
  end

  // STIMULUS
  task automatic table_access(logic write, logic [7:0] addr, logic [63:0] data, output logic [63:0] read_data);
    @(negedge clk);
    tbl_req = 1'b1;
    tbl_write = write;
    tbl_addr = addr;
    tbl_wdata = data;
    do begin
      @(posedge clk);
    end while (!tbl_ack);
    read_data = tbl_rdata;
    @(negedge clk);
    tbl_req = 1'b0;
  endtask

  task automatic send_blade(logic stage, logic [6:0] blade, logic [7:0][15:0] values, logic [7:0] valid);
    @(negedge clk);
    blade_start = 1'b1;
    blade_stage = stage;
    blade_index = blade;
    deflection = values;
    deflection_valid = valid;
    expected_queue.push_back(reference(stage, blade, values, valid));
    @(negedge clk);
    blade_start = 1'b0;
  endtask

  // The BIST controller clears its enable and hold with the core reset, which
  // is asserted between edges and released after one, as the synchronizer does.
  task automatic core_reset(int cycles);
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    bist_en = 1'b0;
    bist_hold = 1'b0;
    repeat (cycles) @(posedge clk);
    #0.5;
    rst_n = 1'b1;
  endtask

  function automatic logic [7:0][15:0] random_values();
    logic [7:0][15:0] values;
    for (int probe = 0; probe < 8; probe++) begin
      values[probe] = 16'($urandom);
    end
    return values;
  endfunction

  initial begin
    logic [63:0] data;
    logic [7:0][15:0] values;
    longint request_cycle;

    // Coefficients: random on stage 0, so some energies clamp at 0, and with
    // positive diagonal Gram terms on stage 1, where orders 0 and 1 tie. Word 6
    // of each order gives a random weight shift, and the unused bits of words
    // 6 and 7 are random too.
    for (int word = 0; word < WORDS; word++) begin
      coef[word] = {$urandom, $urandom};
      if (word >= WORDS / 2) begin
        coef[word][63:48] = (word % 8 < 3) ? 16'($urandom_range(32767, 0)) : 16'($signed(12'($urandom)));
      end
    end
    for (int probe = 0; probe < 8; probe++) begin
      coef[{1'b1, ORDER_W'(1), 3'(probe)}] = coef[{1'b1, ORDER_W'(0), 3'(probe)}];
      coef[{1'b1, ORDER_W'(3), 3'(probe)}] = {16'd0, 48'd0};
    end

    // Power-up with the BIST enable high and the macro clock running before the first reset
    repeat (4) @(posedge clk);
    core_reset(5);
    repeat (3) @(posedge clk);
    check("idle after reset", mem_idle && !best_valid && !tbl_ack);

    // Table writes and read-back
    for (int word = 0; word < WORDS; word++) begin
      table_access(1'b1, 8'(word), coef[word], data);
    end
    for (int word = 0; word < WORDS; word += 5) begin
      table_access(1'b0, 8'(word), 64'd0, data);
      check($sformatf("table read-back of word %0d", word), data == coef[word]);
    end

    // Under the BIST hold a pending read is still answered, but not while the BIST port is enabled
    bist_hold = 1'b1;
    table_access(1'b0, 8'd9, 64'd0, data);
    check("host read answered under the hold", data == coef[9]);
    @(negedge clk);
    check("idle under the hold after the read", mem_idle);
    bist_en = 1'b1;
    fork
      table_access(1'b0, 8'd10, 64'd0, data);
    join_none
    repeat (20) @(posedge clk);
    check("no table access while the BIST port is enabled", tbl_req && !tbl_ack);
    @(negedge clk);
    bist_en = 1'b0;
    wait (!tbl_req);
    check("host read answered after the BIST run", data == coef[10]);
    @(negedge clk);
    bist_hold = 1'b0;

    // Core reset in a BIST run, then a table write a few hundred cycles later
    table_access(1'b0, 8'd11, 64'd0, data);
    bist_hold = 1'b1;
    repeat (3) @(posedge clk);
    bist_en = 1'b1;
    repeat (150) @(posedge clk);
    core_reset(8);
    repeat (300) @(posedge clk);
    table_access(1'b1, 8'd11, coef[11], data);
    table_access(1'b0, 8'd11, 64'd0, data);
    check("table word after a reset in a BIST run", data == coef[11]);

    // A reset pulse between two edges in a BIST run, with a table read waiting
    bist_hold = 1'b1;
    repeat (3) @(posedge clk);
    bist_en = 1'b1;
    fork
      table_access(1'b0, 8'd12, 64'd0, data);
    join_none
    repeat (50) @(posedge clk);
    #1;
    rst_n = 1'b0;
    bist_en = 1'b0;
    bist_hold = 1'b0;
    #2;
    rst_n = 1'b1;
    wait (!tbl_req);
    check("table read after a short reset", data == coef[12]);

    // Random blades back to back, with a host read waiting for the run to end
    back_to_back = 1;
    for (int blade = 0; blade < 12; blade++) begin
      values = random_values();
      send_blade(1'(blade % 2), 7'(blade), values, (blade == 4) ? 8'hEF : 8'hFF);
      if (blade == 3) begin
        fork
          begin
            request_cycle = cycle;
            table_access(1'b0, 8'd17, 64'd0, data);
            check("host read waits for the run", cycle - request_cycle > 8 * BLADE_CYCLES);
            check("host read data after the run", data == coef[17]);
          end
        join_none
      end
      repeat (BLADE_CYCLES - 1) @(posedge clk);
    end
    repeat (80) @(posedge clk);
    back_to_back = 0;

    // Extremes: full-scale deflections against full-scale weights saturate the rounding
    for (int probe = 0; probe < 8; probe++) begin
      coef[{1'b0, ORDER_W'(2), 3'(probe)}] = {16'h7FFF, 16'h8000, 16'h8000, 16'h8000};
      table_access(1'b1, 8'({1'b0, ORDER_W'(2), 3'(probe)}), coef[{1'b0, ORDER_W'(2), 3'(probe)}], data);
    end
    for (int probe = 0; probe < 8; probe++) begin
      values[probe] = 16'h8000;
    end
    send_blade(1'b0, 7'd100, values, 8'hFF);
    repeat (BLADE_CYCLES + 40) @(posedge clk);
    for (int probe = 0; probe < 8; probe++) begin
      values[probe] = 16'h7FFF;
    end
    send_blade(1'b0, 7'd101, values, 8'hFF);
    repeat (BLADE_CYCLES + 40) @(posedge clk);

    // Isolated blades, so the lane clock stops between them
    for (int blade = 0; blade < 6; blade++) begin
      values = random_values();
      send_blade(1'(blade % 2), 7'(120 + blade), values, 8'hFF);
      repeat (BLADE_CYCLES + 30 + 7 * blade) @(posedge clk);
      check("lane idle between blades", mem_idle);
    end

    // Weight shift: rounding ties and saturation at s = 0 to 3. Only local
    // order 0 of stage 0 has weights, so it is the best order and its A and
    // B are the lane's, and C enters E through Goo.
    check("bench rounding at s = 0", round_sum(8191, 0) == 0 && round_sum(8192, 0) == 1
                                     && round_sum(-8192, 0) == 0 && round_sum(-8193, 0) == -1);
    check("bench rounding at s = 3", round_sum(1023, 3) == 0 && round_sum(1024, 3) == 1
                                     && round_sum(-1024, 3) == 0 && round_sum(-1025, 3) == -1);
    check("bench saturation", round_sum(64'sd1 <<< 33, 0) == 524287 && round_sum(-(64'sd1 <<< 33), 1) == -524288);
    for (int order = 1; order < ORDERS_PER_LANE; order++) begin
      for (int probe = 0; probe < 8; probe++) begin
        coef[{1'b0, ORDER_W'(order), 3'(probe)}] = '0;
        table_access(1'b1, 8'({1'b0, ORDER_W'(order), 3'(probe)}), '0, data);
      end
    end
    for (int shift = 0; shift < 4; shift++) begin
      int half;
      int ties [10];
      half = 1 << (13 - shift);
      ties = '{half - 1, half, -half, -half - 1, 3 * half - 1, 3 * half, -3 * half, -3 * half - 1,
               32767, -32768};

      // Unit weights on probe 0: A = round(d0), B = round(-d0), C = round(d0)
      for (int probe = 0; probe < 8; probe++) begin
        coef[{1'b0, ORDER_W'(0), 3'(probe)}] = '0;
      end
      coef[{1'b0, ORDER_W'(0), 3'd0}] = {16'd2048, 16'd1, 16'hFFFF, 16'd1};
      coef[{1'b0, ORDER_W'(0), 3'd1}] = {16'd2048, 48'd0};
      coef[{1'b0, ORDER_W'(0), 3'd2}] = {16'd2048, 48'd0};
      coef[{1'b0, ORDER_W'(0), 3'd6}] = {14'd0, 2'(shift), 48'd0};
      for (int probe = 0; probe < 8; probe++) begin
        table_access(1'b1, 8'({1'b0, ORDER_W'(0), 3'(probe)}), coef[{1'b0, ORDER_W'(0), 3'(probe)}], data);
      end
      foreach (ties[index]) begin
        values = random_values();
        values[0] = 16'(ties[index]);
        send_blade(1'b0, 7'(index), values, 8'hFF);
        repeat (BLADE_CYCLES + 30) @(posedge clk);
      end

      // Full-scale weights on every probe, which saturate above s = 0
      for (int probe = 0; probe < 8; probe++) begin
        coef[{1'b0, ORDER_W'(0), 3'(probe)}][47:0] = {16'h8000, 16'h7FFF, 16'h8000};
        table_access(1'b1, 8'({1'b0, ORDER_W'(0), 3'(probe)}), coef[{1'b0, ORDER_W'(0), 3'(probe)}], data);
      end
      for (int probe = 0; probe < 8; probe++) begin
        values[probe] = 16'h8000;
      end
      send_blade(1'b0, 7'd20, values, 8'hFF);
      repeat (BLADE_CYCLES + 30) @(posedge clk);
      for (int probe = 0; probe < 8; probe++) begin
        values[probe] = 16'h7FFF;
      end
      send_blade(1'b0, 7'd21, values, 8'hFF);
      repeat (BLADE_CYCLES + 30) @(posedge clk);
    end

    repeat (20) @(posedge clk);
    check("every blade answered", expected_queue.size() == 0);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2_000_000;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
