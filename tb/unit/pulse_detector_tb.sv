`timescale 1ns / 1ps

module pulse_detector_tb;

  localparam int CHANNELS = 18;
  localparam int MAX_PULSES = 16;
  localparam int LATENCY = 13;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #3.2258 clk = ~clk;

  // DUT
  logic                     adc_valid = 1'b0;
  logic [CHANNELS-1:0][9:0] adc_sample = '0;
  logic [CHANNELS-1:0][9:0] threshold = '1;
  logic [2:0]               cfd_delay = 3'd2;
  logic [2:0]               cfd_fraction = 3'd4;
  logic [7:0]               holdoff = 8'd32;
  logic [CHANNELS-1:0]      arrival_next;
  logic [CHANNELS-1:0]      arrival_valid;
  logic [CHANNELS-1:0][7:0] arrival_frac;
  logic                     out_valid;
  logic [4:0]               out_channel;
  logic [47:0]              out_time;
  logic                     out_ready = 1'b1;
  logic [39:0]              sample_count;
  logic                     overflow;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_detector
    pulse_detector u_detector (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(1'b0),
      .adc_valid(adc_valid),
      .adc_sample(adc_sample[channel]),
      .threshold(threshold[channel]),
      .cfd_delay(cfd_delay),
      .cfd_fraction(cfd_fraction),
      .holdoff(holdoff),
      .arrival_next(arrival_next[channel]),
      .arrival_valid(arrival_valid[channel]),
      .arrival_frac(arrival_frac[channel])
    );
  end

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

  // PULSE SCHEDULE
  real pulse_start [CHANNELS][MAX_PULSES];
  real pulse_rise [CHANNELS][MAX_PULSES];
  real pulse_fall [CHANNELS][MAX_PULSES];
  real pulse_height [CHANNELS][MAX_PULSES];
  int  pulse_count [CHANNELS];
  int  drop_from;                           // arrivals in this sample range are expected to be dropped
  int  drop_to;

  function automatic void add_pulse(int channel, real start, real rise, real fall, real height);
    pulse_start[channel][pulse_count[channel]] = start;
    pulse_rise[channel][pulse_count[channel]] = rise;
    pulse_fall[channel][pulse_count[channel]] = fall;
    pulse_height[channel][pulse_count[channel]] = height;
    pulse_count[channel]++;
  endfunction

  function automatic int sample_value(int channel, int index);
    real value;
    real offset;
    value = 20.0 + real'((channel * 7919 + index * 104729) % 8);
    for (int pulse = 0; pulse < pulse_count[channel]; pulse++) begin
      offset = real'(index) - pulse_start[channel][pulse];
      if (offset > 0.0 && offset < pulse_rise[channel][pulse]) begin
        value = value + pulse_height[channel][pulse] * offset / pulse_rise[channel][pulse];
      end else if (offset >= pulse_rise[channel][pulse]
                   && offset < pulse_rise[channel][pulse] + pulse_fall[channel][pulse]) begin
        value = value + pulse_height[channel][pulse]
                * (pulse_rise[channel][pulse] + pulse_fall[channel][pulse] - offset)
                / pulse_fall[channel][pulse];
      end
    end
    if (value > 1023.0) begin
      value = 1023.0;
    end
    return $rtoi(value);
  endfunction

  // REFERENCE MODEL
  int          model_history [CHANNELS][9];
  bit          model_armed [CHANNELS];
  int          model_holdoff [CHANNELS];
  longint      detect_load [CHANNELS][$];   // input register edge of the crossing sample
  int          detect_frac [CHANNELS][$];
  longint      merge_time [CHANNELS][$];
  bit          merge_drop [CHANNELS][$];
  int          expected_arrivals;
  int          expected_drops;
  int          arming_crossings;            // crossings found in the sample that armed
  int          limited_fractions;           // crossings with y[n] = 0

  function automatic void model_sample(int channel, int index, int value, longint load_edge);
    int y_current;
    int y_previous;
    int frac;
    int length;
    for (int age = 8; age > 0; age--) begin
      model_history[channel][age] = model_history[channel][age-1];
    end
    model_history[channel][0] = value;
    y_current = int'(cfd_fraction) * model_history[channel][0] - 8 * model_history[channel][int'(cfd_delay)];
    y_previous = int'(cfd_fraction) * model_history[channel][1] - 8 * model_history[channel][int'(cfd_delay) + 1];
    if (model_holdoff[channel] > 0) begin
      model_holdoff[channel]--;
    end else if (value > int'(threshold[channel]) && !model_armed[channel]) begin
      model_armed[channel] = 1'b1;
      if (y_previous > 0 && y_current <= 0) begin
        arming_crossings++;
      end
    end
    if (model_armed[channel] && y_previous > 0 && y_current <= 0) begin
      if (y_current == 0) begin
        limited_fractions++;
      end
      frac = (256 * y_previous) / (y_previous - y_current);
      if (frac > 255) begin
        frac = 255;
      end
      length = (int'(holdoff) < 16) ? 16 : int'(holdoff);
      model_armed[channel] = 1'b0;
      model_holdoff[channel] = length;
      detect_load[channel].push_back(load_edge);
      detect_frac[channel].push_back(frac);
      merge_time[channel].push_back(((longint'(index) - 1) << 8) + longint'(frac));
      merge_drop[channel].push_back(index >= drop_from && index <= drop_to);
      expected_arrivals++;
      if (index >= drop_from && index <= drop_to) begin
        expected_drops++;
      end
    end
  endfunction

  // CHECKERS
  longint cycle;
  int     errors;
  int     passed;
  int     detector_arrivals;
  int     merged;
  int     overflow_pulses;
  longint last_index;
  int     last_rank;
  bit     random_ready;
  int     valid_gap_max;
  logic [CHANNELS-1:0] next_seen;
  longint merge_clocked;

  function automatic int service_rank(int channel);
    if (channel == 8) begin
      return 0;
    end else if (channel == 17) begin
      return 1;
    end else if (channel < 8) begin
      return channel + 2;
    end
    return channel + 1;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL at cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      // Detector outputs and their latency
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (arrival_valid[channel]) begin
          detector_arrivals++;
          if (detect_load[channel].size() == 0) begin
            fail($sformatf("channel %0d gave an arrival the model does not have", channel));
          end else begin
            // The output register was loaded at the previous edge, whose number is cycle.
            if (cycle - detect_load[channel][0] != longint'(LATENCY)) begin
              fail($sformatf("channel %0d latency %0d", channel, cycle - detect_load[channel][0]));
            end
            if (int'(arrival_frac[channel]) != detect_frac[channel][0]) begin
              fail($sformatf("channel %0d fraction %0d, model %0d", channel, arrival_frac[channel],
                             detect_frac[channel][0]));
            end
            void'(detect_load[channel].pop_front());
            void'(detect_frac[channel].pop_front());
          end
        end
      end

      // Merged stream, time stamps and service order
      if (out_valid && out_ready) begin
        merged++;
        while (merge_drop[out_channel].size() != 0 && merge_drop[out_channel][0]) begin
          void'(merge_drop[out_channel].pop_front());
          void'(merge_time[out_channel].pop_front());
        end
        if (merge_time[out_channel].size() == 0) begin
          fail($sformatf("merge sent channel %0d with nothing expected", out_channel));
        end else begin
          if (out_time != 48'(merge_time[out_channel][0])) begin
            fail($sformatf("channel %0d time %0h, model %0h", out_channel, out_time,
                           merge_time[out_channel][0]));
          end
          void'(merge_drop[out_channel].pop_front());
          void'(merge_time[out_channel].pop_front());
        end
        if (longint'(out_time[47:8]) < last_index) begin
          fail("merged index went backwards");
        end else if (longint'(out_time[47:8]) == last_index && service_rank(int'(out_channel)) <= last_rank) begin
          fail($sformatf("channel %0d out of service order within a snapshot", out_channel));
        end
        last_index = longint'(out_time[47:8]);
        last_rank = service_rank(int'(out_channel));
      end

      if (overflow) begin
        overflow_pulses++;
      end

      // The early flag leads every arrival by exactly one edge, because the merge opens its clock on it
      if (arrival_valid != next_seen) begin
        fail($sformatf("arrival_valid %05h after arrival_next %05h", arrival_valid, next_seen));
      end
      if (u_merge.clock_enable) begin
        merge_clocked++;
      end
    end
    next_seen = arrival_next;
    cycle++;
  end

  always @(negedge clk) begin
    if (random_ready) begin
      out_ready <= ($urandom_range(0, 1) == 1);
    end
  end

  // IDLE GATING
  // Power-only faults leave every arrival right, so the gating is checked inside each detector. The input
  // register may change only at the edge after adc_valid, and the CFD operands stay at zero while the CFD
  // clock is stopped.
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_gating
    logic [9:0] sample_before;
    logic       valid_before;

    always @(posedge clk) begin
      if (rst_n && cycle > 1) begin
        if (g_detector[channel].u_detector.sample !== sample_before && !valid_before) begin
          fail($sformatf("channel %0d input register loaded without adc_valid", channel));
        end
        if (!g_detector[channel].u_detector.cfd_enable
            && {g_detector[channel].u_detector.latest, g_detector[channel].u_detector.before_latest,
                g_detector[channel].u_detector.delayed_current, g_detector[channel].u_detector.delayed_previous} != '0) begin
          fail($sformatf("channel %0d CFD operands move while the CFD clock is stopped", channel));
        end
      end
      sample_before <= g_detector[channel].u_detector.sample;
      valid_before <= adc_valid;
    end
  end

  // SCENARIO RUNNER
  task automatic clear_schedule();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      pulse_count[channel] = 0;
    end
    drop_from = -1;
    drop_to = -1;
  endtask

  // Runs one scenario from reset and checks every arrival and every merged record.
  task automatic run(string name, int samples, int ready_low_from, int ready_low_to, int arrivals);
    int  errors_before;
    int  drops_before;
    int  arrivals_before;
    int  merged_before;
    int  overflow_before;
    int  gap;
    longint load_edge;
    longint cycle_before;
    longint clocked_before;

    errors_before = errors;
    drops_before = expected_drops;
    arrivals_before = expected_arrivals;
    merged_before = merged;
    overflow_before = overflow_pulses;
    cycle_before = cycle;
    clocked_before = merge_clocked;

    @(negedge clk);
    rst_n = 1'b0;
    adc_valid = 1'b0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      model_armed[channel] = 1'b0;
      model_holdoff[channel] = 0;
      for (int age = 0; age < 9; age++) begin
        model_history[channel][age] = 0;
      end
      detect_load[channel].delete();
      detect_frac[channel].delete();
      merge_time[channel].delete();
      merge_drop[channel].delete();
    end
    last_index = -1;
    last_rank = -1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int index = 0; index < samples; index++) begin
      if (!random_ready) begin
        out_ready = !(index >= ready_low_from && index < ready_low_to);
      end
      adc_valid = 1'b1;
      load_edge = cycle + 1;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        adc_sample[channel] = 10'(sample_value(channel, index));
        model_sample(channel, index, sample_value(channel, index), load_edge);
      end
      @(negedge clk);
      adc_valid = 1'b0;
      adc_sample = '1;
      gap = (valid_gap_max > 2) ? $urandom_range(2, valid_gap_max) : 2;
      repeat (gap - 1) @(negedge clk);
    end

    out_ready = 1'b1;
    random_ready = 1'b0;
    repeat (80) @(negedge clk);

    if (sample_count != 40'(samples)) begin
      fail($sformatf("sample count %0d after %0d samples", sample_count, samples));
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (detect_load[channel].size() != 0) begin
        fail($sformatf("channel %0d missed %0d arrivals", channel, detect_load[channel].size()));
      end
      while (merge_drop[channel].size() != 0 && merge_drop[channel][0]) begin
        void'(merge_drop[channel].pop_front());
        void'(merge_time[channel].pop_front());
      end
      if (merge_time[channel].size() != 0) begin
        fail($sformatf("merge lost %0d arrivals of channel %0d", merge_time[channel].size(), channel));
      end
    end
    if (overflow_pulses - overflow_before != expected_drops - drops_before) begin
      fail($sformatf("%0d overflow pulses, %0d drops expected", overflow_pulses - overflow_before,
                     expected_drops - drops_before));
    end
    if (expected_arrivals == arrivals_before) begin
      fail("scenario produced no arrival");
    end
    if (arrivals >= 0 && expected_arrivals - arrivals_before != arrivals) begin
      fail($sformatf("%0d arrivals, %0d intended", expected_arrivals - arrivals_before, arrivals));
    end

    // The merge clock must stop once the last arrival has left
    if (u_merge.clock_enable) begin
      fail("merge clock still enabled with no arrival pending");
    end

    $display("%s, k=%0d D=%0d H=%0d: %0d arrivals, %0d merged, %0d dropped, merge clocked %0d of %0d cycles, %0s",
             name, cfd_fraction, cfd_delay, holdoff, expected_arrivals - arrivals_before,
             merged - merged_before, expected_drops - drops_before, merge_clocked - clocked_before,
             cycle - cycle_before, (errors == errors_before) ? "pass" : "FAIL");
    if (errors == errors_before) begin
      passed++;
    end
  endtask

  // Spreads pulses of one shape over every channel with different fractional starts.
  task automatic spread_pulses(real rise, real fall, int first, int spacing, int count);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int pulse = 0; pulse < count; pulse++) begin
        add_pulse(channel, real'(first + pulse * spacing + channel * 3) + real'((channel * 37 + pulse * 11) % 64) / 64.0,
                  rise, fall, 300.0 + real'((channel * 53 + pulse * 97) % 600));
      end
    end
  endtask

  // SCENARIOS
  initial begin
    int scenarios;
    #1 rst_n = 1'b0;
    scenarios = 0;
    errors = 0;
    passed = 0;
    cycle = 0;
    merge_clocked = 0;
    next_seen = '0;
    expected_arrivals = 0;
    expected_drops = 0;
    random_ready = 1'b0;
    valid_gap_max = 2;
    threshold = {CHANNELS{10'd100}};

    // Triangular and asymmetric pulses at several k and D
    for (int config_index = 0; config_index < 7; config_index++) begin
      automatic int fraction_values [7] = '{4, 2, 7, 1, 3, 6, 5};
      automatic int delay_values [7] = '{2, 5, 1, 7, 3, 4, 6};
      cfd_fraction = 3'(fraction_values[config_index]);
      cfd_delay = 3'(delay_values[config_index]);
      holdoff = 8'd32;
      clear_schedule();
      spread_pulses(8.0, 8.0, 20, 90, 3);
      spread_pulses(6.0 + real'(delay_values[config_index]), 25.0, 300, 90, 3);
      spread_pulses(14.0, 3.0, 600, 90, 2);
      run($sformatf("shapes %0d", config_index), 820, -1, -1, -1);
      scenarios++;
    end

    // Irregular sample spacing
    valid_gap_max = 5;
    cfd_fraction = 3'd3;
    cfd_delay = 3'd3;
    clear_schedule();
    spread_pulses(9.0, 12.0, 20, 70, 5);
    run("irregular adc_valid", 400, -1, -1, -1);
    valid_gap_max = 2;
    scenarios++;

    // Hold-off below 16 acts as 16, and a longer one. The second pulse of a pair falls inside
    // the hold-off on channels 0, 1, 4, 5 and so on, and after it on the others.
    cfd_fraction = 3'd4;
    cfd_delay = 3'd2;
    for (int holdoff_index = 0; holdoff_index < 2; holdoff_index++) begin
      automatic int second_at [4];
      holdoff = (holdoff_index == 0) ? 8'd5 : 8'd60;
      second_at = (holdoff_index == 0) ? '{10, 14, 17, 24} : '{30, 55, 61, 75};
      clear_schedule();
      for (int channel = 0; channel < CHANNELS; channel++) begin
        add_pulse(channel, 40.25 + real'(channel % 4) * 0.25, 4.0, 6.0, 600.0);
        add_pulse(channel, 40.25 + real'(second_at[channel % 4]) + real'(channel % 4) * 0.25, 4.0, 6.0, 600.0);
      end
      run($sformatf("hold-off %0d", holdoff), 220, -1, -1, 26);
      scenarios++;
    end

    // All channels in one sample, two OPRs with them, random ready
    holdoff = 8'd20;
    clear_schedule();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      add_pulse(channel, 30.5, 8.0, 8.0, 700.0);
      add_pulse(channel, 90.5 + real'(channel % 2) * 40.0, 8.0, 8.0, 700.0);
      if (channel == 8 || channel == 17 || channel == 3) begin
        add_pulse(channel, 200.75, 8.0, 8.0, 500.0);
      end
    end
    random_ready = 1'b1;
    run("snapshot order", 300, -1, -1, 39);
    scenarios++;

    // Back-to-back snapshots: a new one arrives as the serving bank gives its last entry
    clear_schedule();
    for (int channel = 0; channel < 4; channel++) begin
      add_pulse(channel, 30.5, 4.0, 8.0, 700.0);
    end
    for (int channel = 4; channel < 7; channel++) begin
      add_pulse(channel, 30.5 + real'(channel - 3), 4.0, 8.0, 700.0);
    end
    run("back-to-back snapshots", 100, -1, -1, 7);
    scenarios++;

    // Overflow: ready held low while channel 0 fires three times. The first arrival goes to
    // the output register and the second to the channel's buffer, so the third is dropped.
    // The other channels' arrivals wait in their own buffers.
    clear_schedule();
    add_pulse(0, 30.5, 8.0, 8.0, 700.0);
    add_pulse(1, 45.25, 8.0, 8.0, 700.0);
    add_pulse(2, 45.25, 8.0, 8.0, 700.0);
    add_pulse(0, 60.75, 8.0, 8.0, 700.0);
    add_pulse(4, 60.75, 8.0, 8.0, 700.0);
    add_pulse(5, 75.5, 8.0, 8.0, 700.0);
    add_pulse(6, 75.5, 8.0, 8.0, 700.0);
    add_pulse(0, 100.5, 8.0, 8.0, 700.0);
    add_pulse(0, 160.5, 8.0, 8.0, 700.0);
    add_pulse(5, 161.5, 8.0, 8.0, 700.0);
    drop_from = 97;
    drop_to = 115;
    run("overflow", 220, 20, 120, 10);
    scenarios++;

    $display("crossings in the arming sample: %0d, with y[n] = 0: %0d", arming_crossings, limited_fractions);
    if (arming_crossings == 0 || limited_fractions == 0) begin
      fail("a corner case of the crossing test was never reached");
    end
    $display("%0d passed, %0d failed", passed, scenarios - passed);
    if (errors == 0 && passed == scenarios) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #5ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
