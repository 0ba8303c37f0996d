`timescale 1ns / 1ps

module arrival_merge_tb;

  localparam int CHANNELS = 18;
  localparam longint FIRST_SAMPLE_EDGE = 10;
  localparam int TAKE_EDGES = 14;           // input register edge to the merge's edge
  localparam int OPR_CYCLES = 50;           // front time of an OPR, its flush included
  localparam int DIVISION_CYCLES = 40;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.2258 clk = !clk;

  // DUT
  logic                     adc_valid = 1'b0;
  logic [CHANNELS-1:0]      arrival_next = '0;
  logic [CHANNELS-1:0]      arrival_valid = '0;
  logic [CHANNELS-1:0][7:0] arrival_frac = '0;
  logic                     out_valid;
  logic [4:0]               out_channel;
  logic [47:0]              out_time;
  logic                     out_ready;
  logic [39:0]              sample_count;
  logic                     overflow;

  arrival_merge u_merge (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .adc_valid(adc_valid),
    .arrival_next(arrival_next),
    .arrival_valid(arrival_valid),
    .arrival_frac(arrival_frac),
    .out_valid(out_valid),
    .out_channel(out_channel),
    .out_time(out_time),
    .out_ready(out_ready),
    .sample_count(sample_count),
    .overflow(overflow)
  );

  // BOOKKEEPING
  int     passed = 0;
  int     failed = 0;
  longint cycle = 0;                        // the edge that the next posedge is

  task automatic check(string what, logic ok);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at cycle %0d", what, cycle);
    end
  endtask

  // OPR channels first, then the probes in channel order
  function automatic int service_rank(int channel);
    if (channel == 8) begin
      return 0;
    end else if (channel == 17) begin
      return 1;
    end
    return (channel < 8) ? channel + 2 : channel + 1;
  endfunction

  // SCHEDULE
  // Arrivals by the edge at which the merge takes them, TAKE_EDGES after the
  // input register took the crossing sample n. Sample n is taken at edge
  // FIRST_SAMPLE_EDGE + 2n and the arrival is stamped 256 * (n - 1) + frac.
  logic [CHANNELS-1:0]      valid_at [longint];
  logic [CHANNELS-1:0]      drop_at [longint];
  logic [CHANNELS-1:0][7:0] frac_at [longint];
  longint                   last_sample [CHANNELS];

  task automatic schedule(longint sample, int channel, int frac, bit drop = 1'b0);
    longint edge_number;
    edge_number = FIRST_SAMPLE_EDGE + 2 * sample + TAKE_EDGES;
    check($sformatf("schedule ahead of the driver, channel %0d", channel), edge_number > cycle + 2);
    check($sformatf("channel %0d hold-off of 17 samples", channel), sample >= last_sample[channel] + 17);
    last_sample[channel] = sample;
    if (!valid_at.exists(edge_number)) begin
      valid_at[edge_number] = '0;
      drop_at[edge_number] = '0;
      frac_at[edge_number] = '0;
    end
    valid_at[edge_number][channel] = 1'b1;
    drop_at[edge_number][channel] = drop;
    frac_at[edge_number][channel] = 8'(frac);
  endtask

  function automatic longint sample_now();
    return (cycle - FIRST_SAMPLE_EDGE) / 2;
  endfunction

  // DRIVER
  // Expected arrivals are queued in merge order as they are driven.
  logic [52:0] expected [$];              // {channel, time}
  longint      expected_edge [$];
  int          scheduled = 0;
  int          expected_drops = 0;

  always @(negedge clk) begin
    adc_valid = rst_n && (cycle >= FIRST_SAMPLE_EDGE) && ((cycle - FIRST_SAMPLE_EDGE) % 2 == 0);
    arrival_next = valid_at.exists(cycle + 1) ? valid_at[cycle + 1] : '0;
    arrival_valid = '0;
    arrival_frac = '0;
    if (valid_at.exists(cycle)) begin
      longint sample;
      arrival_valid = valid_at[cycle];
      arrival_frac = frac_at[cycle];
      sample = (cycle - TAKE_EDGES - FIRST_SAMPLE_EDGE) / 2;
      for (int rank = 0; rank < CHANNELS; rank++) begin
        for (int channel = 0; channel < CHANNELS; channel++) begin
          if (service_rank(channel) == rank && arrival_valid[channel]) begin
            scheduled++;
            if (drop_at[cycle][channel]) begin
              expected_drops++;
            end else begin
              expected.push_back({5'(channel), 40'(sample - 1), arrival_frac[channel]});
              expected_edge.push_back(cycle);
            end
          end
        end
      end
      valid_at.delete(cycle);
      drop_at.delete(cycle);
      frac_at.delete(cycle);
    end
  end

  // INDEXER MODEL
  // A two-entry queue and a front that takes a probe arrival in 16 to 18
  // cycles. An OPR holds the front for OPR_CYCLES and divides for
  // DIVISION_CYCLES more, and while it divides the arrivals of its spool and
  // every OPR wait. ready_hold keeps out_ready low.
  logic ready_hold = 1'b0;
  logic model_full = 1'b0;
  int   model_queue [$];
  int   front_busy = 0;
  int   division [2] = '{0, 0};

  logic random_hold = 1'b0;

  assign out_ready = !model_full && !ready_hold && !random_hold;

  always @(posedge clk) begin
    if (!rst_n) begin
      model_queue.delete();
      front_busy = 0;
      division = '{0, 0};
    end else begin
      if (front_busy > 0) begin
        front_busy--;
      end
      for (int spool = 0; spool < 2; spool++) begin
        if (division[spool] > 0) begin
          division[spool]--;
        end
      end
      if (front_busy == 0 && model_queue.size() != 0) begin
        int  head;
        bit  opr;
        int  spool;
        head = model_queue[0];
        opr = (head == 8) || (head == 17);
        spool = (head > 8) ? 1 : 0;
        if (!((division[0] > 0 || division[1] > 0) && (opr || division[spool] > 0))) begin
          void'(model_queue.pop_front());
          if (opr) begin
            front_busy = OPR_CYCLES;
            division[spool] = OPR_CYCLES + DIVISION_CYCLES;
          end else begin
            front_busy = $urandom_range(18, 16);
          end
        end
      end
      if (out_valid && out_ready) begin
        model_queue.push_back(int'(out_channel));
      end
    end
    model_full <= model_queue.size() >= 2;
  end

  logic random_ready = 1'b0;

  always @(negedge clk) begin
    random_hold <= random_ready && ($urandom_range(1, 0) == 1);
  end

  // MONITOR
  int delivered = 0;
  int overflow_pulses = 0;
  int most_held = 0;                        // arrivals in the merge, output register included
  int longest_wait = 0;                     // cycles from the merge's edge to the indexer's queue

  always @(posedge clk) begin
    if (rst_n) begin
      if (out_valid && out_ready) begin
        delivered++;
        if (expected.size() == 0) begin
          check($sformatf("channel %0d sent with nothing expected", out_channel), 1'b0);
        end else begin
          logic [52:0] want;
          want = expected.pop_front();
          if (int'(cycle - expected_edge[0]) > longest_wait) begin
            longest_wait = int'(cycle - expected_edge[0]);
          end
          void'(expected_edge.pop_front());
          check($sformatf("merged arrival (got channel %0d time %h, want channel %0d time %h)", out_channel, out_time,
                          want[52:48], want[47:0]), {out_channel, out_time} == want);
        end
      end
      if (overflow) begin
        overflow_pulses++;
      end
      if (expected.size() > most_held) begin
        most_held = expected.size();
      end
    end
    cycle++;
  end

  // Waits until every arrival has left and checks the scenario's totals
  task automatic finish_scenario(string name, int drops_before, int overflow_before);
    int quiet;
    quiet = 0;
    while (valid_at.num() != 0 || ((expected.size() != 0 || model_queue.size() != 0 || front_busy != 0) && quiet < 2000)) begin
      @(posedge clk);
      quiet = (valid_at.num() != 0 || out_valid) ? 0 : quiet + 1;
    end
    repeat (8) @(posedge clk);
    check($sformatf("%s: every arrival delivered (%0d left)", name, expected.size()), expected.size() == 0);
    expected.delete();
    expected_edge.delete();
    check($sformatf("%s: %0d overflow pulses, %0d drops expected", name, overflow_pulses - overflow_before,
                    expected_drops - drops_before), overflow_pulses - overflow_before == expected_drops - drops_before);
    check($sformatf("%s: merge clock stopped", name), !u_merge.clock_enable);
    $display("%s: %0d arrivals, %0d delivered, %0d dropped, at most %0d held, longest wait %0d cycles", name,
             scheduled, delivered, overflow_pulses, most_held, longest_wait);
  endtask

  // STIMULUS
  initial begin
    longint base;
    int     drops_before;
    int     overflow_before;
    real    pitch;
    real    pitch_slow;
    int     delivered_before;

    for (int channel = 0; channel < CHANNELS; channel++) begin
      last_sample[channel] = -100;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (FIRST_SAMPLE_EDGE + 4) @(negedge clk);

    // 60,000 rpm with 128 blades a stage, the eight probes of a stage 16
    // pitches apart, spool 1 0.4% slower. Arrivals lie within 4.9 samples of
    // nominal (blade angle and vibration), so each stage's eight probes fire
    // within a few samples. Stage 1 starts 40 samples ahead and drifts through
    // stage 0, and both OPRs fall in the same sample inside the overlap.
    drops_before = expected_drops;
    overflow_before = overflow_pulses;
    most_held = 0;
    longest_wait = 0;
    pitch = 77_500.0 / 128.0;
    pitch_slow = pitch * 1.004;
    base = sample_now() + 20;
    for (int blade = 0; blade < 40; blade++) begin
      for (int probe = 0; probe < 8; probe++) begin
        schedule(base + 40 + longint'($rtoi(real'(blade) * pitch + real'($urandom_range(980, 0)) / 100.0)),
                 probe, $urandom_range(255, 0));
      end
      for (int probe = 0; probe < 8; probe++) begin
        schedule(base + longint'($rtoi(real'(blade) * pitch_slow + real'($urandom_range(980, 0)) / 100.0)),
                 9 + probe, $urandom_range(255, 0));
      end
      if (blade == 17) begin
        schedule(base + 40 + longint'($rtoi(real'(blade) * pitch + 4.0)), 8, 100);
        schedule(base + 40 + longint'($rtoi(real'(blade) * pitch + 4.0)), 17, 200);
      end
    end
    finish_scenario("60,000 rpm, probes 16 pitches apart", drops_before, overflow_before);

    // Every channel in one sample with the indexer free. The two OPRs go
    // first and divide, and the last probe leaves the merge after about 370
    // cycles, far ahead of the channel's next blade.
    drops_before = expected_drops;
    overflow_before = overflow_pulses;
    most_held = 0;
    longest_wait = 0;
    base = sample_now() + 10;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      schedule(base, channel, 11 * channel);
    end
    finish_scenario("burst of every channel, indexer free", drops_before, overflow_before);
    check($sformatf("burst drained within 450 cycles (%0d)", longest_wait), longest_wait < 450);

    // Every channel in one sample while the indexer is held off. The first
    // arrival moves to the output register, the other 17 wait in their
    // channels. Each channel then fires again: channel 8 has room again and
    // the other 17 are dropped and counted.
    delivered_before = delivered;
    drops_before = expected_drops;
    overflow_before = overflow_pulses;
    most_held = 0;
    longest_wait = 0;
    base = sample_now() + 10;
    @(negedge clk);
    ready_hold = 1'b1;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      schedule(base, channel, 37 * channel + 5);
      schedule(base + 40, channel, 255 - channel, channel != 8);
    end
    while (sample_now() < base + 200) begin
      @(negedge clk);
    end
    check("output register full while held off", out_valid && !out_ready);
    ready_hold = 1'b0;
    finish_scenario("burst of every channel", drops_before, overflow_before);
    check("burst delivered", delivered == delivered_before + 19);

    // Arrivals of different samples leave by time, not by channel
    drops_before = expected_drops;
    overflow_before = overflow_pulses;
    most_held = 0;
    longest_wait = 0;
    base = sample_now() + 10;
    @(negedge clk);
    ready_hold = 1'b1;
    schedule(base, 16, 1);
    schedule(base + 1, 0, 2);
    schedule(base + 2, 17, 3);
    schedule(base + 3, 9, 4);
    schedule(base + 3, 8, 5);
    schedule(base + 3, 1, 6);
    schedule(base + 5, 7, 7);
    while (sample_now() < base + 40) begin
      @(negedge clk);
    end
    ready_hold = 1'b0;
    finish_scenario("time order", drops_before, overflow_before);


    // Random arrivals on every channel, 500 to 900 samples apart, with the
    // indexer's ready low half the time as well
    drops_before = expected_drops;
    overflow_before = overflow_pulses;
    most_held = 0;
    longest_wait = 0;
    base = sample_now() + 20;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      longint sample;
      sample = base + longint'($urandom_range(40, 0));
      for (int arrival = 0; arrival < 20; arrival++) begin
        schedule(sample, channel, $urandom_range(255, 0));
        sample += longint'($urandom_range(900, 500));
      end
    end
    random_ready = 1'b1;
    finish_scenario("random arrivals and ready", drops_before, overflow_before);
    random_ready = 1'b0;

    repeat (20) @(posedge clk);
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
