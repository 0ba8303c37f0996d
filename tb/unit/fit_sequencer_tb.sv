`timescale 1ns / 1ps

module fit_sequencer_tb;

  parameter int LANES = 8;
  localparam int BLADE_CYCLES = 256 / LANES;
  localparam int SCALE_BLADES = 5 * 20 + 4 * 13;    // blades of the scale sweeps

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.2258 clk = !clk;

  // INDEXER SIDE
  // idx_active leads every request by one cycle, as the indexer's clock enable does.
  logic              idx_active = 1'b0;
  logic              idx_req = 1'b0;
  logic              idx_write = 1'b0;
  logic [2:0]        idx_sram = '0;
  logic              idx_half = 1'b0;
  logic [7:0]        idx_addr = '0;
  logic [31:0]       idx_wdata = '0;
  logic [31:0]       idx_rdata;
  logic              idx_rvalid;
  logic              init_busy;

  // SEQUENCER
  logic              fit_enable = 1'b1;
  logic              tables_valid = 1'b1;
  logic              sweep_valid = 1'b0;
  logic              sweep_stage = 1'b0;
  logic              sweep_parity = 1'b0;
  logic [31:0]       sweep_period = '0;
  logic [31:0]       sweep_period_change = '0;
  logic              sweep_ready;
  logic [1:0][7:0]   blade_count;
  logic [15:0][23:0] probe_angle;
  logic              defl_req;
  logic              defl_clear;
  logic              defl_stage;
  logic [7:0]        defl_addr;
  logic              defl_grant;
  logic [3:0][63:0]  defl_rdata;
  logic              defl_rvalid;
  logic              angle_req;
  logic [7:0]        angle_addr;
  logic [15:0]       angle_data;
  logic              angle_valid;
  logic              blade_start;
  logic              blade_stage;
  logic [6:0]        blade_index;
  logic [7:0][15:0]  deflection;
  logic [7:0]        deflection_valid;
  logic              sweep_begin;
  logic              sweep_begin_stage;
  logic [31:0]       sweep_begin_period;
  logic [7:0]        sweep_begin_blades;
  logic [2:0]        sweep_begin_scale;
  logic              busy;
  logic              bist_hold = 1'b0;
  logic              seq_idle;
  logic              seq_active;
  logic              store_idle;
  logic [7:0]        bist_done;
  logic [7:0]        bist_fail;
  logic [7:0][15:0]  bist_signature;

  deflection_store u_store (
    .clk(clk),
    .bist_clk(1'b0),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .idx_active(idx_active),
    .idx_req(idx_req),
    .idx_write(idx_write),
    .idx_sram(idx_sram),
    .idx_half(idx_half),
    .idx_addr(idx_addr),
    .idx_wdata(idx_wdata),
    .idx_rdata(idx_rdata),
    .idx_rvalid(idx_rvalid),
    .seq_active(seq_active),
    .seq_req(defl_req),
    .seq_clear(defl_clear),
    .seq_stage(defl_stage),
    .seq_addr(defl_addr),
    .seq_grant(defl_grant),
    .seq_rdata(defl_rdata),
    .seq_rvalid(defl_rvalid),
    .init_busy(init_busy),
    .bist_hold(bist_hold),
    .mem_idle(store_idle),
    .bist_en(1'b0),
    .bist_start(1'b0),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_signature(bist_signature)
  );

  fit_sequencer #(
    .LANES(LANES)
  ) u_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .fit_enable(fit_enable),
    .tables_valid(tables_valid),
    .sweep_valid(sweep_valid),
    .sweep_stage(sweep_stage),
    .sweep_parity(sweep_parity),
    .sweep_period(sweep_period),
    .sweep_period_change(sweep_period_change),
    .sweep_ready(sweep_ready),
    .blade_count(blade_count),
    .probe_angle(probe_angle),
    .defl_req(defl_req),
    .defl_clear(defl_clear),
    .defl_stage(defl_stage),
    .defl_addr(defl_addr),
    .defl_grant(defl_grant),
    .defl_rdata(defl_rdata),
    .defl_rvalid(defl_rvalid),
    .angle_req(angle_req),
    .angle_addr(angle_addr),
    .angle_data(angle_data),
    .angle_valid(angle_valid),
    .blade_start(blade_start),
    .blade_stage(blade_stage),
    .blade_index(blade_index),
    .deflection(deflection),
    .deflection_valid(deflection_valid),
    .sweep_begin(sweep_begin),
    .sweep_begin_stage(sweep_begin_stage),
    .sweep_begin_period(sweep_begin_period),
    .sweep_begin_blades(sweep_begin_blades),
    .sweep_begin_scale(sweep_begin_scale),
    .busy(busy),
    .bist_hold(bist_hold),
    .mem_idle(seq_idle),
    .clock_active(seq_active)
  );

  // BOOKKEEPING
  int     passed = 0;
  int     failed = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(string what, logic ok);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at cycle %0d", what, cycle);
    end
  endtask

  // BLADE ANGLE TABLE
  // Answers exactly three cycles after each request.
  logic [15:0] angle_table [256];
  logic [2:0]  angle_pipe_valid = '0;
  logic [7:0]  angle_pipe_addr [3];

  always @(posedge clk) begin
    angle_pipe_valid <= {angle_pipe_valid[1:0], angle_req};
    angle_pipe_addr[0] <= angle_addr;
    angle_pipe_addr[1] <= angle_pipe_addr[0];
    angle_pipe_addr[2] <= angle_pipe_addr[1];
  end

  assign angle_valid = angle_pipe_valid[2];
  assign angle_data = angle_table[angle_pipe_addr[2]];

  // STORE SHADOW
  // Tracks what the eight SRAMs must hold, from indexer writes and
  // sequencer clears seen at the ports.
  logic [63:0] shadow [8][256];
  int          clears = 0;
  int          collisions = 0;

  always @(posedge clk) begin
    if (rst_n && !init_busy) begin
      if (idx_req && idx_write) begin
        shadow[idx_sram][idx_addr][32*idx_half +: 32] <= idx_wdata;
      end
      if (defl_req && defl_grant && defl_clear) begin
        for (int i = 0; i < 4; i++) begin
          shadow[4*defl_stage + i][defl_addr] <= '0;
        end
        clears++;
      end
      if (defl_req && !defl_grant) begin
        collisions++;
        check("sequencer held off only by an indexer access to its stage", idx_req && idx_sram[2] == defl_stage);
      end
    end
  end

  // Indexer reads come back three cycles later
  logic [2:0]  idx_pipe_valid = '0;
  logic [31:0] idx_pipe_want [3];

  always @(posedge clk) begin
    idx_pipe_valid <= {idx_pipe_valid[1:0], idx_req && !idx_write && !init_busy};
    idx_pipe_want[0] <= shadow[idx_sram][idx_addr][32*idx_half +: 32];
    idx_pipe_want[1] <= idx_pipe_want[0];
    idx_pipe_want[2] <= idx_pipe_want[1];
    if (rst_n) begin
      check("idx_rvalid three cycles after a read", idx_rvalid == idx_pipe_valid[2]);
      if (idx_pipe_valid[2]) begin
        check($sformatf("indexer read data (got %h, want %h)", idx_rdata, idx_pipe_want[2]), idx_rdata == idx_pipe_want[2]);
      end
    end
  end

  // DEFLECTION REFERENCE
  // The passage phase wraps at a turn. The curvature term is floored, as the
  // arithmetic shift of the signed product is. The scale comes from the top
  // set bit of the period in whole samples.
  function automatic longint passage_time(logic [31:0] period, logic [31:0] change, logic [23:0] passage);
    longint parabola;
    parabola = (longint'(passage) * ((64'sd1 <<< 24) - longint'(passage))) >>> 24;
    return ((longint'(period) * longint'(passage)) >>> 24) - ((longint'($signed(change)) * parabola) >>> 25);
  endfunction

  function automatic longint expected_time(logic [31:0] period, logic [31:0] change, logic stage, logic [6:0] blade, int probe);
    logic [23:0] passage;
    passage = {angle_table[{stage, blade}], 8'd0} + probe_angle[8*stage + probe];
    return passage_time(period, change, passage);
  endfunction

  function automatic int scale_of(logic [31:0] period);
    logic [23:0] samples;
    int          top;
    samples = period[31:8];
    top = -1;
    for (int b = 0; b < 24; b++) begin
      if (samples[b]) begin
        top = b;
      end
    end
    return (top > 16) ? top - 16 : 0;
  endfunction

  typedef struct {
    logic             stage;
    logic [6:0]       blade;
    logic [7:0][15:0] value;
    logic [7:0]       valid;
  } blade_t;

  blade_t expected_blades[$];
  int     saturated = 0;
  int     invalid = 0;
  int     sweeps_at [8] = '{default: 0};
  int     high_at [8] = '{default: 0};
  int     low_at [8] = '{default: 0};
  int     edge_at [8] = '{default: 0};
  int     ties_at [8] = '{default: 0};

  task automatic expect_sweep(logic stage, logic parity, logic [31:0] period, logic [31:0] change = '0);
    int scale;
    scale = scale_of(period);
    sweeps_at[scale]++;
    for (int blade = 0; blade < blade_count[stage]; blade++) begin
      blade_t entry;
      entry.stage = stage;
      entry.blade = 7'(blade);
      for (int probe = 0; probe < 8; probe++) begin
        logic [31:0] half;
        longint      difference;
        longint      scaled;
        half = shadow[4*stage + probe/2][{parity, 7'(blade)}][32*(probe%2) +: 32];
        difference = (longint'(half[30:0]) - expected_time(period, change, stage, 7'(blade), probe)) & 64'h7FFF_FFFF;
        if (difference >= 64'h4000_0000) begin
          difference -= 64'h8000_0000;
        end
        scaled = (scale == 0) ? difference : ((difference + (64'sd1 <<< (scale - 1))) >>> scale);
        if (scaled > 32767) begin
          entry.value[probe] = 16'h7FFF;
          entry.valid[probe] = 1'b0;
          saturated++;
          high_at[scale] += half[31];
        end else if (scaled < -32768) begin
          entry.value[probe] = 16'h8000;
          entry.valid[probe] = 1'b0;
          saturated++;
          low_at[scale] += half[31];
        end else begin
          entry.value[probe] = 16'(scaled);
          entry.valid[probe] = half[31];
          if (half[31] && (scaled == 32767 || scaled == -32768)) begin
            edge_at[scale]++;
          end
          if (half[31] && scale > 0 && ((difference & ((64'sd1 <<< scale) - 1)) == (64'sd1 <<< (scale - 1)))) begin
            ties_at[scale]++;
          end
        end
        if (!half[31]) begin
          invalid++;
        end
      end
      expected_blades.push_back(entry);
    end
  endtask

  // BROADCAST CHECK
  longint last_start = -1;
  logic   first_of_sweep = 1'b0;
  int     blades_seen = 0;
  longint first_start = -1;
  int     begins_seen = 0;

  logic [43:0] begins [$];

  always @(posedge clk) begin
    if (rst_n && sweep_begin) begin
      begins_seen++;
      begins.push_back({sweep_begin_stage, sweep_begin_period, sweep_begin_blades, sweep_begin_scale});
      first_of_sweep <= 1'b1;
    end
    if (rst_n && blade_start) begin
      blade_t want;
      blades_seen++;
      if (first_start < 0) begin
        first_start = cycle;
      end
      if (last_start >= 0) begin
        if (first_of_sweep) begin
          check("blades of consecutive sweeps at least one slot apart", cycle - last_start >= BLADE_CYCLES);
        end else begin
          check($sformatf("blade_start spacing (%0d)", cycle - last_start), cycle - last_start == BLADE_CYCLES);
        end
      end
      check("sweep_begin ahead of blade 0", (blade_index == '0) == first_of_sweep);
      first_of_sweep <= 1'b0;
      last_start = cycle;
      if (expected_blades.size() == 0) begin
        check("blade_start with no blade expected", 1'b0);
      end else begin
        want = expected_blades.pop_front();
        check("blade stage and index", blade_stage == want.stage && blade_index == want.blade);
        for (int probe = 0; probe < 8; probe++) begin
          check($sformatf("blade %0d probe %0d deflection (got %h/%b, want %h/%b)", want.blade, probe,
                          deflection[probe], deflection_valid[probe], want.value[probe], want.valid[probe]),
                deflection[probe] == want.value[probe] && deflection_valid[probe] == want.valid[probe]);
        end
      end
    end
  end

  // Blades past a lowered count, broadcast with a valid deflection
  logic stale_watch = 1'b0;
  int   stale_blades = 0;

  always @(posedge clk) begin
    if (rst_n && stale_watch && blade_start && blade_index >= 7'd4 && deflection_valid != '0) begin
      stale_blades++;
    end
  end

  // STIMULUS
  logic        traffic = 1'b0;
  logic [1:0]  busy_parity;            // parity being swept, per stage

  task automatic write_half(logic [2:0] sram, logic half, logic [7:0] addr, logic [31:0] data);
    @(negedge clk);
    idx_active = 1'b1;
    @(negedge clk);
    idx_active = 1'b0;
    idx_req = 1'b1;
    idx_write = 1'b1;
    idx_sram = sram;
    idx_half = half;
    idx_addr = addr;
    idx_wdata = data;
    @(negedge clk);
    idx_req = 1'b0;
  endtask

  task automatic read_half(logic [2:0] sram, logic half, logic [7:0] addr);
    @(negedge clk);
    idx_active = 1'b1;
    @(negedge clk);
    idx_active = 1'b0;
    idx_req = 1'b1;
    idx_write = 1'b0;
    idx_sram = sram;
    idx_half = half;
    idx_addr = addr;
    @(negedge clk);
    idx_req = 1'b0;
  endtask

  // Arrivals for one revolution. Most lie within the deflection range at the
  // sweep's scale, some are missing, far off, at a rounding tie or on either
  // side of the saturation limits. The kinds take turns, so every revolution
  // has each of them.
  int fills = 0;

  task automatic fill_revolution(logic stage, logic parity, logic [31:0] period, logic [31:0] change = '0);
    int scale;
    scale = scale_of(period);
    fills++;
    for (int blade = 0; blade < blade_count[stage]; blade++) begin
      for (int probe = 0; probe < 8; probe++) begin
        longint step;
        longint half_step;
        longint offset;
        longint value;
        step = 64'sd1 <<< scale;
        half_step = step >>> 1;
        case ((8 * blade + probe + 5 * fills) % 16)
          0: continue;
          1: offset = 32767 * step + half_step - ((scale == 0) ? 0 : 1);
          2: offset = 32767 * step + half_step + ((scale == 0) ? 1 : 0);
          3: offset = -32768 * step - half_step;
          4: offset = -32768 * step - half_step - 1;
          5: offset = (longint'($urandom_range(2000, 0)) - 1000) * step + half_step;
          6: offset = (longint'($urandom_range(2000, 0)) - 1000) * step + half_step - 1;
          7: offset = (longint'($urandom_range(160000, 0)) - 80000) * step;
          default: offset = (longint'($urandom_range(40000, 0)) - 20000) * step + longint'($urandom_range(255, 0)) % step;
        endcase
        value = (expected_time(period, change, stage, 7'(blade), probe) + offset) & 64'h7FFF_FFFF;
        write_half(3'(4*stage + probe/2), 1'(probe % 2), {parity, 7'(blade)}, {1'b1, 31'(value)});
      end
    end
  endtask

  // One sweep alone, from filling its revolution until its last blade is out
  task automatic single_sweep(logic stage, logic parity, logic [31:0] period, logic [31:0] change = '0);
    fill_revolution(stage, parity, period, change);
    expect_sweep(stage, parity, period, change);
    queue_sweep(stage, parity, period, change);
    while (expected_blades.size() != 0) begin
      @(posedge clk);
    end
    while (busy) begin
      @(posedge clk);
    end
    check($sformatf("sweep_begin_scale %0d for P256 %0d", sweep_begin_scale, period),
          sweep_begin_scale == 3'(scale_of(period)));
    check("swept words cleared", swept_words_clear(stage, parity));
  endtask

  task automatic queue_sweep(logic stage, logic parity, logic [31:0] period, logic [31:0] change = '0);
    @(negedge clk);
    sweep_valid = 1'b1;
    sweep_stage = stage;
    sweep_parity = parity;
    sweep_period = period;
    sweep_period_change = change;
    do begin
      @(posedge clk);
    end while (!sweep_ready);
    @(negedge clk);
    sweep_valid = 1'b0;
  endtask

  // Background indexer traffic on the parity that is not being swept, in
  // bursts of back-to-back requests. Each request is drawn a cycle ahead, so
  // that idx_active can announce it.
  logic traffic_next = 1'b0;

  initial begin
    forever begin
      @(negedge clk);
      if (traffic) begin
        if (traffic_next) begin
          logic [2:0] sram;
          sram = 3'($urandom);
          idx_req = 1'b1;
          idx_write = $urandom_range(1, 0) == 1;
          idx_sram = sram;
          idx_half = 1'($urandom);
          idx_addr = {!busy_parity[sram[2]], 7'($urandom_range(127, 0))};
          idx_wdata = $urandom;
        end else begin
          idx_req = 1'b0;
        end
        traffic_next = $urandom_range(99, 0) < 60;
        idx_active = traffic_next;
      end else if (traffic_next) begin
        traffic_next = 1'b0;
        idx_active = 1'b0;
      end
    end
  end

  // STORE CLOCK
  // The store must stop its clock between accesses, and never run it without a reason.
  longint store_clocked = 0;

  always @(posedge clk) begin
    if (rst_n && u_store.clock_enable) begin
      store_clocked++;
    end
  end

  // Every word of the parity, whatever the blade count
  function automatic logic swept_words_clear(logic stage, logic parity);
    for (int blade = 0; blade < 128; blade++) begin
      for (int i = 0; i < 4; i++) begin
        if (shadow[4*stage + i][{parity, 7'(blade)}] != '0) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  initial begin
    logic [31:0] period_0;
    logic [31:0] period_1;
    logic [31:0] change_0;
    logic [31:0] change_1;
    longint      start;

    blade_count[0] = 8'd20;
    blade_count[1] = 8'd13;
    for (int g = 0; g < 16; g++) begin
      probe_angle[g] = 24'($urandom);
    end
    // Angles off the 16-bit steps, one of them wrapping with any blade angle
    probe_angle[2] = 24'hFF_FFFF;
    probe_angle[5] = 24'h00_0080;
    probe_angle[11] = 24'h40_00C3;
    for (int i = 0; i < 256; i++) begin
      angle_table[i] = 16'($urandom);
    end
    for (int sram = 0; sram < 8; sram++) begin
      for (int addr = 0; addr < 256; addr++) begin
        shadow[sram][addr] = '0;
      end
    end
    period_0 = 32'd155_000 * 256 + 32'd77;
    period_1 = 32'hFFFF_FF00;
    change_0 = 32'd155_000;                  // P / 256 a revolution
    change_1 = -32'sd3_000_000;
    busy_parity = 2'b01;

    // Reset and the clear of every word
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    start = cycle;
    while (init_busy) begin
      @(posedge clk);
    end
    check($sformatf("store clear takes 256 cycles (%0d)", cycle - start), cycle - start >= 256 && cycle - start <= 258);
    for (int sram = 0; sram < 8; sram++) begin
      read_half(3'(sram), 1'(sram % 2), 8'(37 * sram));
    end

    // Two revolutions, swept back to back under indexer traffic
    fill_revolution(1'b0, 1'b1, period_0, change_0);
    fill_revolution(1'b1, 1'b0, period_1, change_1);
    repeat (4) @(posedge clk);
    traffic = 1'b1;
    expect_sweep(1'b0, 1'b1, period_0, change_0);
    expect_sweep(1'b1, 1'b0, period_1, change_1);
    queue_sweep(1'b0, 1'b1, period_0, change_0);
    queue_sweep(1'b1, 1'b0, period_1, change_1);
    repeat (20) @(negedge clk);
    check("busy during a sweep", busy && !seq_idle);
    while (expected_blades.size() != 0) begin
      @(posedge clk);
    end
    while (busy) begin
      @(posedge clk);
    end
    traffic = 1'b0;
    @(negedge clk);
    idx_req = 1'b0;
    repeat (10) @(posedge clk);
    check("two sweeps begun", begins_seen == 2);
    check("sweep_begin fields", begins[0] == {1'b0, period_0, 8'd20, 3'd1} && begins[1] == {1'b1, period_1, 8'd13, 3'd7});
    check("every blade broadcast", blades_seen == 33);
    check($sformatf("two sweeps back to back (%0d cycles)", last_start - first_start), last_start - first_start == 32 * BLADE_CYCLES);
    check("swept words cleared", swept_words_clear(1'b0, 1'b1) && swept_words_clear(1'b1, 1'b0));
    check($sformatf("clears issued (%0d)", clears), clears == 2 * 128);
    check("some saturated and some invalid deflections", saturated > 0 && invalid > 0);
    check("indexer collisions seen", collisions > 0);
    for (int blade = 0; blade < 13; blade += 4) begin
      read_half(3'(4 + blade % 4), 1'(blade % 2), {1'b0, 7'(blade)});
    end
    repeat (4) @(negedge clk);
    check("sequencer and store idle", seq_idle && store_idle);
    // The sequencer clock runs until the last blade's slot has closed
    while (cycle < last_start + BLADE_CYCLES) begin
      @(negedge clk);
    end
    repeat (6) @(negedge clk);
    check("store and sequencer clocks stopped", !u_store.clock_enable && !seq_active);
    start = store_clocked;
    repeat (50) @(negedge clk);
    check($sformatf("store clock runs %0d cycles without a request", store_clocked - start), store_clocked == start);

    // Every scale, with the period crossing 2^17 samples between two sweeps
    single_sweep(1'b0, 1'b0, 32'd77_500 * 256 + 32'd131);
    single_sweep(1'b1, 1'b1, 32'h01FF_FFFF);
    single_sweep(1'b0, 1'b1, 32'h0200_0000);
    single_sweep(1'b1, 1'b0, 32'd300_000 * 256 + 32'd17);
    single_sweep(1'b0, 1'b0, 32'd600_000 * 256 + 32'd255);
    single_sweep(1'b1, 1'b1, 32'd1_200_000 * 256);
    single_sweep(1'b0, 1'b1, 32'd2_500_000 * 256 + 32'd90);
    single_sweep(1'b1, 1'b0, 32'd8_000_000 * 256);
    single_sweep(1'b0, 1'b0, 32'd16_000_000 * 256 + 32'd201);
    for (int scale = 0; scale < 8; scale++) begin
      check($sformatf("scale %0d: %0d sweeps, %0d over, %0d under, %0d at the limits, %0d ties", scale, sweeps_at[scale],
                      high_at[scale], low_at[scale], edge_at[scale], ties_at[scale]),
            sweeps_at[scale] > 0 && high_at[scale] > 0 && low_at[scale] > 0 && edge_at[scale] > 0
            && (scale == 0 || ties_at[scale] > 0));
    end
    check("scales 0 and 1 on both sides of 2^17 samples", begins[3][2:0] == 3'd0 && begins[4][2:0] == 3'd1);

    // Fitting off: the revolution is only cleared
    fill_revolution(1'b0, 1'b0, period_0);
    fit_enable = 1'b0;
    queue_sweep(1'b0, 1'b0, period_0);
    repeat (60) @(posedge clk);
    check("no broadcast with fitting off", blades_seen == 33 + SCALE_BLADES && begins_seen == 11);
    while (busy) begin
      @(posedge clk);
    end
    check($sformatf("clear pass with fitting off (%0d clears)", clears), swept_words_clear(1'b0, 1'b0) && clears == 12 * 128);
    fit_enable = 1'b1;

    // Period 0 asks for a clear pass as well
    fill_revolution(1'b1, 1'b1, period_1);
    queue_sweep(1'b1, 1'b1, 32'd0);
    repeat (40) @(posedge clk);
    while (busy) begin
      @(posedge clk);
    end
    check("clear pass for period 0", swept_words_clear(1'b1, 1'b1) && blades_seen == 33 + SCALE_BLADES);

    // BIST hold: the running sweep completes, the queued one waits
    busy_parity = 2'b10;
    fill_revolution(1'b0, 1'b0, period_0);
    fill_revolution(1'b1, 1'b1, period_1);
    traffic = 1'b1;
    expect_sweep(1'b0, 1'b0, period_0);
    queue_sweep(1'b0, 1'b0, period_0);
    queue_sweep(1'b1, 1'b1, period_1);
    repeat (100) @(posedge clk);
    @(negedge clk);
    bist_hold = 1'b1;
    check("not idle while a sweep runs under hold", !seq_idle);
    while (!seq_idle) begin
      @(negedge clk);
    end
    @(negedge clk);
    check("held sweep completed", expected_blades.size() == 0 && blades_seen == 53 + SCALE_BLADES);
    repeat (200) @(posedge clk);
    check("no new sweep under hold", seq_idle && !busy && blades_seen == 53 + SCALE_BLADES);
    traffic = 1'b0;
    @(negedge clk);
    idx_req = 1'b0;
    expect_sweep(1'b1, 1'b1, period_1);
    @(negedge clk);
    bist_hold = 1'b0;
    while (expected_blades.size() != 0) begin
      @(posedge clk);
    end
    while (busy) begin
      @(posedge clk);
    end
    check("queued sweep runs after the hold", blades_seen == 66 + SCALE_BLADES && swept_words_clear(1'b1, 1'b1));

    // Curvature term at passages near 0, 1/2 and 1 turn
    check("curvature reference at 1/2 turn", passage_time(period_0, change_0, 24'h80_0000) == (period_0 >> 1) - (change_0 >> 3));
    check("curvature reference at 1/2 turn, slowing", passage_time(period_0, change_1, 24'h80_0000)
                                                       == longint'(period_0 >> 1) - (longint'($signed(change_1)) >>> 3));
    check("no curvature at 0 and 1 turn", passage_time(period_0, 32'h7FFF_FFFF, 24'h00_0000) == 0
          && passage_time(period_0, 32'h8000_0000, 24'hFF_FFFF) == (longint'(period_0) * 24'hFF_FFFF) >> 24);
    check("curvature floored", passage_time(period_0, 32'hFFFF_FFFF, 24'h00_0100) == ((longint'(period_0) * 256) >> 24) + 1);
    probe_angle[0] = 24'h00_0000;
    probe_angle[1] = 24'h00_0001;
    probe_angle[2] = 24'h00_00FF;
    probe_angle[3] = 24'h7F_FF80;
    probe_angle[4] = 24'h80_0000;
    probe_angle[5] = 24'h80_00FF;
    probe_angle[6] = 24'hFF_FF00;
    probe_angle[7] = 24'hFF_FFFF;
    angle_table[0] = 16'h0000;
    angle_table[1] = 16'h8000;
    angle_table[2] = 16'hFFFF;
    angle_table[3] = 16'h7FFF;
    angle_table[4] = 16'h4000;
    single_sweep(1'b0, 1'b1, period_0, change_0);
    single_sweep(1'b0, 1'b0, period_0, change_1);
    single_sweep(1'b0, 1'b1, 32'd77_500 * 256, 32'd77_500);
    single_sweep(1'b0, 1'b0, 32'd77_500 * 256, -32'sd77_500);
    single_sweep(1'b0, 1'b1, 32'd8_000_000 * 256, 32'h7FFF_FFFF);
    single_sweep(1'b0, 1'b0, 32'd8_000_000 * 256, 32'h8000_0000);
    check("curvature sweeps broadcast", blades_seen == 66 + SCALE_BLADES + 6 * 20);

    // BLADE_COUNT lowered during a revolution and raised again later. The
    // raised sweep finds no arrival for blades 4 to 19, which must read as
    // invalid rather than as the words written before the lowering.
    fill_revolution(1'b0, 1'b1, period_0);
    blade_count[0] = 8'd4;
    single_sweep(1'b0, 1'b1, period_0);
    fill_revolution(1'b0, 1'b1, period_0);
    blade_count[0] = 8'd20;
    stale_watch = 1'b1;
    expect_sweep(1'b0, 1'b1, period_0);
    queue_sweep(1'b0, 1'b1, period_0);
    while (expected_blades.size() != 0 || busy) begin
      @(posedge clk);
    end
    stale_watch = 1'b0;
    check($sformatf("no valid deflection past a lowered blade count (%0d blades)", stale_blades), stale_blades == 0);
    check("raised sweep broadcast", blades_seen == 66 + SCALE_BLADES + 6 * 20 + 4 + 20);

    repeat (20) @(posedge clk);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #3_000_000;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
