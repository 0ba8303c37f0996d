module result_unit_tb #(
  parameter int LANES = 8
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int ORDERS_PER_LANE = 32 / LANES;
  localparam int MAX_SWEEPS = 128;
  localparam int MAX_BLADES = 128;
  localparam real TURN = 65536.0;
  localparam real PI = 3.14159265358979323846;

  // DUT
  logic                   clk = 1'b0;
  logic                   rst_n = 1'b1;
  logic [LANES-1:0]       lane_valid = '0;
  logic [LANES-1:0][4:0]  lane_order = '0;
  logic [LANES-1:0][47:0] lane_energy = '0;
  logic [LANES-1:0][19:0] lane_a = '0;
  logic [LANES-1:0][19:0] lane_b = '0;
  logic                   lane_stage = 1'b0;
  logic [6:0]             lane_blade = '0;
  logic                   lane_flagged = 1'b0;
  logic                   sweep_begin = 1'b0;
  logic                   sweep_begin_stage = 1'b0;
  logic [31:0]            sweep_begin_period = '0;
  logic [7:0]             sweep_begin_blades = '0;
  logic [2:0]             sweep_begin_scale = '0;
  logic [63:0]            res_data;
  logic                   res_valid;
  logic                   res_ready = 1'b0;
  logic                   tbl_req = 1'b0;
  logic [7:0]             tbl_addr = '0;
  logic                   tbl_ack;
  logic [63:0]            tbl_rdata;
  logic                   overrun;
  logic                   bist_hold = 1'b0;
  logic                   bist_en = 1'b0;
  logic                   mem_idle;
  logic                   bist_done;
  logic                   bist_fail;
  logic [15:0]            bist_signature;

  always #3.2258 clk = ~clk;

  result_unit #(
    .LANES(LANES)
  ) dut (
    .clk(clk),
    .bist_clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .lane_valid(lane_valid),
    .lane_order(lane_order),
    .lane_energy(lane_energy),
    .lane_a(lane_a),
    .lane_b(lane_b),
    .lane_stage(lane_stage),
    .lane_blade(lane_blade),
    .lane_flagged(lane_flagged),
    .sweep_begin(sweep_begin),
    .sweep_begin_stage(sweep_begin_stage),
    .sweep_begin_period(sweep_begin_period),
    .sweep_begin_blades(sweep_begin_blades),
    .sweep_begin_scale(sweep_begin_scale),
    .res_data(res_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .tbl_req(tbl_req),
    .tbl_addr(tbl_addr),
    .tbl_ack(tbl_ack),
    .tbl_rdata(tbl_rdata),
    .overrun(overrun),
    .bist_hold(bist_hold),
    .mem_idle(mem_idle),
    .bist_en(bist_en),
    .bist_start(1'b0),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_signature(bist_signature)
  );

  // TOTALS
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL at %0t: %s", $time, what);
      end
    end
  endtask

  // SWEEP MODEL
  longint      cycle = 0;
  int          sweep_count = 0;
  int          epoch = 0;
  int          sweep_stage [MAX_SWEEPS];
  int          sweep_blades [MAX_SWEEPS];
  int          sweep_scale [MAX_SWEEPS];
  int          sweep_epoch [MAX_SWEEPS];
  longint      sweep_begin_cycle [MAX_SWEEPS];
  longint      sweep_first_accept [MAX_SWEEPS];
  bit          sweep_closed [MAX_SWEEPS];
  int          sent_count [MAX_SWEEPS];
  logic [4:0]  expect_order [MAX_SWEEPS][MAX_BLADES];
  logic [19:0] expect_a [MAX_SWEEPS][MAX_BLADES];
  logic [19:0] expect_b [MAX_SWEEPS][MAX_BLADES];
  logic        expect_flagged [MAX_SWEEPS][MAX_BLADES];
  logic [16:0] expect_frequency [MAX_SWEEPS][MAX_BLADES];
  int          current_sweep = 0;
  int          stage_begins [2] = '{0, 0};
  int          overrun_pulses = 0;
  real         worst_amplitude = 0.0;
  real         worst_phase = 0.0;
  int          tie_blades = 0;
  int          records = 0;
  int          saturated_frequencies = 0;
  longint      worst_first_record = 0;
  int          scaled_records [8] = '{default: 0};
  int          shift_saturated = 0;                           // M below the limit, M * 2^k above it

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (overrun) begin
      overrun_pulses++;
    end
  end

  function automatic logic [19:0] random_component();
    int choice;
    choice = int'($urandom % 12);
    case (choice)
      0: begin
        case ($urandom % 10)
          0: return 20'd0;
          1: return 20'd1;
          2: return -20'sd1;
          3: return 20'h7FFFF;
          4: return 20'h80000;
          5: return 20'd65535;
          6: return -20'sd65535;
          7: return 20'd46341;
          8: return -20'sd46341;
          default: return 20'd92681;
        endcase
      end
      1, 2: return 20'($signed(4'($urandom)));
      3, 4: return 20'(int'($urandom % 140000) - 70000);
      5: return 20'(int'($urandom % 8192) - 4096);
      default: return 20'($urandom);
    endcase
  endfunction

  // Periods for every scale, and on both sides of 2^17 samples
  function automatic logic [31:0] random_period();
    int scale;
    case ($urandom % 11)
      0: return 32'd0;
      1: return 32'd1;
      2: return 32'd605468;
      3: return 32'hFFFFFFFF;
      8: return 32'd605469;
      4: return 32'd16384000 + 32'($urandom % 1000);
      9: return 32'h01FF_FFFF + 32'($urandom % 2);
      10: return 32'd16000000 + ($urandom % 32'd2000000000);
      default: begin
        scale = int'($urandom % 8);
        if (scale == 0) begin
          return 32'd16000000 + ($urandom % 32'd777216);
        end
        return (32'd1 << (24 + scale)) + ($urandom % (32'd1 << (24 + scale)));
      end
    endcase
  endfunction

  // k from the top set bit n of the period in samples
  function automatic int scale_of(input logic [31:0] period);
    int top;
    top = -1;
    for (int b = 0; b < 24; b++) begin
      if (period[8 + b]) begin
        top = b;
      end
    end
    return (top > 16) ? top - 16 : 0;
  endfunction

  function automatic logic [16:0] frequency_of(input logic [31:0] period, input logic [4:0] order);
    longint spool;
    longint product;
    if (period == 0) begin
      return 17'h1FFFF;
    end
    spool = 64'd79360000000 / longint'(period);
    product = spool * (longint'(order) + 1);
    if (product > 131071) begin
      return 17'h1FFFF;
    end
    return 17'(product);
  endfunction

  // LANE RESULTS
  task automatic drive_blade(input int id, input int blade, input logic [31:0] period);
    logic [LANES-1:0][47:0] energy;
    logic [LANES-1:0][4:0]  order;
    logic [LANES-1:0][19:0] a;
    logic [LANES-1:0][19:0] b;
    int best;
    int ties;
    for (int lane = 0; lane < LANES; lane++) begin
      energy[lane] = {16'($urandom), 32'($urandom)};
      if ($urandom % 4 == 0) begin
        energy[lane] = energy[lane] >> ($urandom % 48);
      end
      order[lane] = 5'(lane * ORDERS_PER_LANE + int'($urandom % ORDERS_PER_LANE));
      a[lane] = random_component();
      b[lane] = random_component();
    end
    case ($urandom % 8)
      0: begin
        for (int lane = 1; lane < LANES; lane++) begin
          energy[lane] = energy[0];
        end
      end
      1, 2: begin
        energy[$urandom % LANES] = energy[$urandom % LANES];
        energy[$urandom % LANES] = energy[$urandom % LANES];
      end
      3: energy[$urandom % LANES] = 48'hFFFF_FFFF_FFFF;
      default: ;
    endcase
    best = 0;
    ties = 0;
    for (int lane = 1; lane < LANES; lane++) begin
      if (energy[lane] > energy[best]) begin
        best = lane;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane != best && energy[lane] == energy[best]) begin
        ties++;
      end
    end
    if (ties > 0) begin
      tie_blades++;
    end
    expect_order[id][blade] = order[best];
    expect_a[id][blade] = a[best];
    expect_b[id][blade] = b[best];
    expect_flagged[id][blade] = 1'($urandom % 5 == 0);
    expect_frequency[id][blade] = frequency_of(period, order[best]);
    lane_valid <= '1;
    lane_energy <= energy;
    lane_order <= order;
    lane_a <= a;
    lane_b <= b;
    lane_stage <= 1'(sweep_stage[id]);
    lane_blade <= 7'(blade);
    lane_flagged <= expect_flagged[id][blade];
    @(posedge clk);
    lane_valid <= '0;
    scramble_lanes();
  endtask

  // Lane outputs are only valid with lane_valid, so they change in every other cycle.
  task automatic scramble_lanes();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_energy[lane] <= {16'($urandom), 32'($urandom)};
      lane_order[lane] <= 5'($urandom);
      lane_a[lane] <= 20'($urandom);
      lane_b[lane] <= 20'($urandom);
    end
    lane_stage <= 1'($urandom);
    lane_blade <= 7'($urandom);
    lane_flagged <= 1'($urandom);
  endtask

  task automatic lane_results(input int id, input int first_delay, input logic [31:0] period);
    repeat (first_delay) @(posedge clk);
    for (int blade = 0; blade < sweep_blades[id]; blade++) begin
      drive_blade(id, blade, period);
      repeat (256 / LANES - 1) begin
        @(posedge clk);
        scramble_lanes();
      end
    end
  endtask

  // Starts a sweep and returns once the next sweep may start.
  task automatic run_sweep(input int stage, input int blades, input int first_delay, input int gap,
                           input longint chosen_period = -1);
    int id;
    logic [31:0] period;
    id = sweep_count;
    sweep_count++;
    period = (chosen_period < 0) ? random_period() : 32'(chosen_period);
    sweep_stage[id] = stage;
    sweep_blades[id] = blades;
    sweep_scale[id] = scale_of(period);
    sweep_epoch[id] = epoch;
    sweep_first_accept[id] = -1;
    sweep_closed[id] = 1'b0;
    sent_count[id] = 0;
    stage_begins[stage]++;
    sweep_begin <= 1'b1;
    sweep_begin_stage <= 1'(stage);
    sweep_begin_period <= period;
    sweep_begin_blades <= 8'(blades);
    sweep_begin_scale <= 3'(sweep_scale[id]);
    @(posedge clk);
    sweep_begin <= 1'b0;
    sweep_begin_period <= $urandom;
    sweep_begin_scale <= 3'($urandom);
    fork
      lane_results(id, first_delay - 1, period);
    join_none
    repeat (blades * (256 / LANES) + gap - 1) @(posedge clk);
  endtask

  // STREAM CHECK
  logic [63:0] held_data;
  bit          held = 1'b0;
  logic [63:0] last_accepted;
  int          last_accepted_begins = -1;
  int          offered_begins = 0;                              // stage starts seen when the record was offered

  function automatic bit record_matches(input int id, input logic [63:0] record, output real amplitude_error,
                                        output real phase_error);
    int blade;
    real a;
    real b;
    real exact;
    real angle;
    real difference;
    int reference;
    int amplitude;
    int step;
    bit amplitude_ok;
    bit overrun_flag;
    blade = int'(record[60:54]);
    a = real'($signed(expect_a[id][blade]));
    b = real'($signed(expect_b[id][blade]));
    exact = $sqrt(a * a + b * b);
    reference = exact + 0.5 > 65535.0 ? 65535 : int'($floor(exact + 0.5));

    // M is within 2 units and saturated, and the scale multiplies it by 2^k
    step = 1 << sweep_scale[id];
    amplitude = int'(record[48:33]);
    if (amplitude == 65535) begin
      amplitude_error = 0.0;
      amplitude_ok = (reference + 2) * step > 65535;
    end else begin
      amplitude_error = real'(amplitude / step - reference);
      if (amplitude_error < 0.0) begin
        amplitude_error = -amplitude_error;
      end
      amplitude_ok = (amplitude % step == 0) && (amplitude_error <= 2.0);
    end
    if (a == 0.0 && b == 0.0) begin
      phase_error = real'(int'(record[32:17]));
    end else begin
      angle = $atan2(b, a) / (2.0 * PI) * TURN;
      difference = real'(int'(record[32:17])) - angle;
      while (difference < 0.0) begin
        difference = difference + TURN;
      end
      while (difference >= TURN) begin
        difference = difference - TURN;
      end
      phase_error = difference > TURN / 2.0 ? TURN - difference : difference;
    end
    overrun_flag = 1'b0;
    for (int earlier = id - 1; earlier >= 0; earlier--) begin
      if (sweep_stage[earlier] == sweep_stage[id] && sweep_epoch[earlier] == sweep_epoch[id]) begin
        overrun_flag = sent_count[earlier] < sweep_blades[earlier];
        break;
      end
    end
    return record[63] == expect_flagged[id][blade] && record[62] == overrun_flag
        && record[53:49] == expect_order[id][blade] && record[16:0] == expect_frequency[id][blade]
        && amplitude_ok && phase_error <= 4.0;
  endfunction

  task automatic accept_record(input logic [63:0] record);
    int stage;
    int blade;
    int found;
    real amplitude_error;
    real phase_error;
    stage = int'(record[61]);
    blade = int'(record[60:54]);
    found = -1;
    for (int id = current_sweep; id < sweep_count; id++) begin
      if (!sweep_closed[id] && sweep_stage[id] == stage && sent_count[id] == blade
          && blade < sweep_blades[id] && record_matches(id, record, amplitude_error, phase_error)) begin
        found = id;
        break;
      end
    end
    check(found >= 0, $sformatf("record stage %0d blade %0d is not the next of any open sweep (%h)",
                                stage, blade, record));
    if (found >= 0) begin
      for (int id = current_sweep; id < found; id++) begin
        sweep_closed[id] = 1'b1;
      end
      current_sweep = found;
      sent_count[found]++;
      records++;
      if (sweep_first_accept[found] < 0) begin
        sweep_first_accept[found] = cycle;
      end
      if (amplitude_error > worst_amplitude) begin
        worst_amplitude = amplitude_error;
      end
      if (phase_error > worst_phase) begin
        worst_phase = phase_error;
      end
      if (record[16:0] == 17'h1FFFF) begin
        saturated_frequencies++;
      end
      scaled_records[sweep_scale[found]]++;
      if ((record[48:33] == 16'hFFFF) && ($sqrt(real'($signed(expect_a[found][blade])) ** 2
                                               + real'($signed(expect_b[found][blade])) ** 2) < 65500.0)) begin
        shift_saturated++;
      end
      last_accepted = record;
      last_accepted_begins = offered_begins;
    end
  endtask

  always @(posedge clk) begin
    if (sweep_begin) begin
      sweep_begin_cycle[sweep_count - 1] = cycle;
    end
    if (rst_n) begin
      if (held) begin
        check(res_valid && res_data == held_data, "res_data changed or res_valid fell before res_ready");
      end
      if (res_valid && !held) begin
        offered_begins = stage_begins[res_data[61]];
      end
      held <= res_valid && !res_ready;
      held_data <= res_data;
      if (res_valid && res_ready) begin
        accept_record(res_data);
      end
      if (mem_idle) begin
        check(!dut.sram_men, "SRAM enabled while mem_idle is high");
      end
    end
  end

  // READY PATTERN
  int ready_mode = 0;                                           // 0 high, 1 random, 2 low

  always @(posedge clk) begin
    case (ready_mode)
      0: res_ready <= 1'b1;
      1: res_ready <= $urandom % 10 < 6;
      default: res_ready <= 1'b0;
    endcase
  end

  // HOST READS
  task automatic host_read(input logic [7:0] address, output logic [63:0] data, output int wait_cycles);
    tbl_req <= 1'b1;
    tbl_addr <= address;
    wait_cycles = 0;
    do begin
      @(posedge clk);
      wait_cycles++;
    end while (!tbl_ack);
    data = tbl_rdata;
    tbl_req <= 1'b0;
    @(posedge clk);
    check(!tbl_ack, "tbl_ack longer than one cycle");
  endtask

  bit host_reads_on = 1'b0;
  int host_reads_checked = 0;

  initial begin
    logic [63:0] data;
    logic [63:0] expected;
    int          begins;
    int          stage;
    int          wait_cycles;
    forever begin
      repeat (50 + $urandom % 150) @(posedge clk);
      if (host_reads_on && last_accepted_begins >= 0) begin
        expected = last_accepted;
        stage = int'(expected[61]);
        begins = last_accepted_begins;
        host_read(expected[61:54], data, wait_cycles);
        if (stage_begins[stage] == begins) begin
          check(data == expected, $sformatf("host read %h, streamed %h", data, expected));
          host_reads_checked++;
        end
      end
    end
  end

  // SEQUENCE
  int stage_pattern [5] = '{0, 1, 1, 0, 1};
  int first_delay;
  logic [63:0] hold_data;
  int hold_wait;
  int release_records;

  initial begin
    #1;
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (20) @(posedge clk);
    check(!dut.gate_enable, "unit clock on after reset");

    // Latency with res_ready high and lanes 41 cycles after the start
    ready_mode = 0;
    for (int k = 0; k < 6; k++) begin
      run_sweep(k % 2, k % 2 == 0 ? 8 : 5, 41, int'($urandom % 40));
    end
    run_sweep(1, 0, 0, 40);
    run_sweep(0, 3, 41, 0);
    repeat (200) @(posedge clk);
    for (int id = 0; id < sweep_count; id++) begin
      if (sweep_blades[id] == 0) begin
        continue;
      end
      check(sweep_first_accept[id] >= 0 && sweep_first_accept[id] - sweep_begin_cycle[id] <= 128,
            $sformatf("first record of sweep %0d after %0d cycles", id, sweep_first_accept[id] - sweep_begin_cycle[id]));
      if (sweep_first_accept[id] - sweep_begin_cycle[id] > worst_first_record) begin
        worst_first_record = sweep_first_accept[id] - sweep_begin_cycle[id];
      end
    end

    // Two stages at unequal rates, random res_ready, host reads
    ready_mode = 1;
    host_reads_on = 1'b1;
    for (int k = 0; k < 30; k++) begin
      first_delay = 32 + int'($urandom % 10);
      run_sweep(stage_pattern[k % 5], stage_pattern[k % 5] == 0 ? 24 : 17, first_delay, int'($urandom % 60));
    end

    // Overrun with res_ready low across several sweeps of each stage
    ready_mode = 2;
    for (int k = 0; k < 5; k++) begin
      run_sweep(k % 2, 9, 36, 10);
    end
    repeat (100) @(posedge clk);
    ready_mode = 1;
    repeat (2000) @(posedge clk);

    // Many blades for the amplitude and phase statistics
    for (int k = 0; k < 24; k++) begin
      run_sweep(k % 2, 128, 32 + int'($urandom % 10), int'($urandom % 60));
    end
    repeat (3000) @(posedge clk);
    host_reads_on = 1'b0;

    // Sweeps of one stage back to back at different scales. Each starts
    // before the previous one has sent its last blade to the unit.
    ready_mode = 0;
    run_sweep(0, 5, 40, 0, 64'h0400_0123);
    for (int k = 0; k < 3; k++) begin
      run_sweep(0, 5, 40, 0, (k == 1) ? 64'h0180_0000 : 64'h4321_0000 >> k);
    end
    repeat (400) @(posedge clk);
    check(sent_count[sweep_count - 1] == 5, "last back-to-back sweep incomplete");

    // Hold in mid-sweep, then a host read that must wait for the release
    ready_mode = 2;
    fork
      begin
        repeat (200) @(posedge clk);
        bist_hold <= 1'b1;
      end
    join_none
    run_sweep(0, 12, 40, 0);
    check(mem_idle, "mem_idle not high late in the hold");
    fork
      host_read(8'h03, hold_data, hold_wait);
      begin
        repeat (300) @(posedge clk);
        bist_hold <= 1'b0;
      end
    join
    check(hold_wait > 300, "host read served while the unit reported idle");
    ready_mode = 0;
    repeat (50) @(posedge clk);
    epoch++;
    for (int id = 0; id < sweep_count; id++) begin
      sweep_closed[id] = 1'b1;
    end
    current_sweep = sweep_count;
    check(!mem_idle, "mem_idle still high after the hold");
    run_sweep(1, 6, 41, 0);
    run_sweep(0, 6, 41, 0);
    repeat (400) @(posedge clk);
    check(sent_count[sweep_count - 2] == 6 && sent_count[sweep_count - 1] == 6, "sweeps after the hold incomplete");

    // Hold in mid-sweep with res_ready high. The records that finish under
    // the hold are dropped, and nothing may leave once it is released.
    fork
      begin
        repeat (150) @(posedge clk);
        bist_hold <= 1'b1;
      end
    join_none
    run_sweep(1, 12, 40, 100);
    release_records = records;
    check(sent_count[sweep_count - 1] > 0 && sent_count[sweep_count - 1] < 12, "hold did not start in mid-sweep");
    bist_hold <= 1'b0;
    repeat (100) @(posedge clk);
    check(records == release_records, "record streamed after the hold was released");
    epoch++;
    for (int id = 0; id < sweep_count; id++) begin
      sweep_closed[id] = 1'b1;
    end
    current_sweep = sweep_count;
    run_sweep(1, 4, 41, 0);
    repeat (200) @(posedge clk);
    check(sent_count[sweep_count - 1] == 4, "sweep after the second hold incomplete");
    check(!dut.gate_enable, "unit clock on in the idle state");

    // Core reset in a BIST run, which clears the enable and the hold, then a
    // host read a few hundred cycles later
    bist_hold <= 1'b1;
    repeat (4) @(posedge clk);
    bist_en <= 1'b1;
    repeat (150) @(posedge clk);
    #1;
    rst_n = 1'b0;
    bist_en = 1'b0;
    bist_hold = 1'b0;
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    repeat (300) @(posedge clk);
    host_read(8'h05, hold_data, hold_wait);
    check(hold_wait < 8, $sformatf("host read after a reset in a BIST run took %0d cycles", hold_wait));

    // A reset pulse between two edges in a BIST run, with a host read waiting
    bist_hold <= 1'b1;
    repeat (4) @(posedge clk);
    bist_en <= 1'b1;
    fork
      host_read(8'h06, hold_data, hold_wait);
    join_none
    repeat (50) @(posedge clk);
    #1;
    rst_n = 1'b0;
    bist_en = 1'b0;
    bist_hold = 1'b0;
    #2;
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    check(!tbl_req, "host read not answered after a short reset");

    // TOTALS
    begin
      int expected_overruns;
      int lost;
      expected_overruns = 0;
      lost = 0;
      for (int id = 0; id < sweep_count; id++) begin
        bit replaced;
        replaced = 1'b0;
        for (int later = id + 1; later < sweep_count; later++) begin
          if (sweep_stage[later] == sweep_stage[id] && sweep_epoch[later] == sweep_epoch[id]) begin
            replaced = 1'b1;
            break;
          end
        end
        if (sent_count[id] < sweep_blades[id]) begin
          if (replaced) begin
            expected_overruns++;
          end else if (sweep_epoch[id] == epoch) begin
            lost++;
          end
        end
      end
      check(lost == 0, $sformatf("%0d sweeps lost records without an overrun", lost));
      check(overrun_pulses == expected_overruns,
            $sformatf("overrun pulses %0d, expected %0d", overrun_pulses, expected_overruns));
      check(expected_overruns > 0, "no overrun was provoked");
      check(tie_blades > 0, "no tie was provoked");
      for (int scale = 0; scale < 8; scale++) begin
        check(scaled_records[scale] > 0, $sformatf("no record at scale %0d", scale));
      end
      check(shift_saturated > 0, "no amplitude saturated by the scale alone");
      $display("records at scales 0 to 7: %0d %0d %0d %0d %0d %0d %0d %0d, %0d saturated by the scale alone",
               scaled_records[0], scaled_records[1], scaled_records[2], scaled_records[3], scaled_records[4],
               scaled_records[5], scaled_records[6], scaled_records[7], shift_saturated);
      $display("sweeps %0d, records %0d, overruns %0d, tie blades %0d, saturated frequencies %0d, host reads %0d",
               sweep_count, records, overrun_pulses, tie_blades, saturated_frequencies, host_reads_checked);
      $display("worst amplitude error %0.2f, worst phase error %0.2f, first record %0d cycles after the sweep start",
               worst_amplitude, worst_phase, worst_first_record);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("watchdog expired");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
