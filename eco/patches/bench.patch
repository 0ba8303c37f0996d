--- a/tb/btt_tb.sv
+++ b/tb/btt_tb.sv
@@ -529,9 +529,9 @@
     for (int index = 0; index < CASE_WORDS; index++) begin
       case_words[index] = '0;
     end
-    $readmemh($sformatf("tests/cases/%s.hex", name), case_words);
-    $readmemh("tests/cases/coefficients.hex", coefficient_words);
-    $readmemh("tests/cases/mbist_signatures.hex", signature_words);
+    $readmemh($sformatf("build/eco/src/tests/cases/%s.hex", name), case_words);
+    $readmemh("build/eco/src/tests/cases/coefficients.hex", coefficient_words);
+    $readmemh("build/eco/src/tests/cases/mbist_signatures.hex", signature_words);
     write_count = int'(case_words[0]);
     action_count = int'(case_words[1]);
     pulse_count = int'(case_words[2]);
@@ -773,9 +773,33 @@
   function automatic bit is_case(input string name);
     return name == "full_load" || name == "idle" || name == "dr_indexing" || name == "dr_speed"
            || name == "dr_stream" || name == "dr_opr" || name == "dr_mbist" || name == "dr_limits"
-           || name == "dr_scale" || name == "dr_slow_spool" || name == "dr_slow_ramp" || name == "dr_slow_surge";
+           || name == "dr_scale" || name == "dr_slow_spool" || name == "dr_slow_ramp" || name == "dr_slow_surge"
+           || name == "dr_window";
   endfunction
 
+  // NEXT CASE
+  // A case that follows another in the same run starts after a core reset of the minimum length, with the
+  // stream and sample bookkeeping cleared. The SRAM tables keep their contents, as the core reset leaves them.
+  task automatic restart_case();
+    record_next = 0;
+    records_taken = 0;
+    sample_index = 0;
+    sample_limit = 0;
+    adc_phase = 1'b0;
+    skips = 0;
+    mbist_seen = 1'b0;
+    res_ready = 1'b1;
+    for (int index = 0; index < 256; index++) begin
+      table_known[index] = 1'b0;
+      angle_known[index] = 1'b0;
+    end
+    repeat (4) @(negedge clk);
+    rst_n = 1'b0;
+    #40ns;
+    rst_n = 1'b1;
+    repeat (8) @(negedge hclk);
+  endtask
+
   // WATCHDOG
   realtime      deadline;
 
@@ -790,7 +814,8 @@
 
   // MAIN
   initial begin
-    bit known;
+    bit    known;
+    string next_name;
     failures = 0;
     cycle = 0;
     record_next = 0;
@@ -862,6 +887,15 @@
         fail($sformatf("unknown test %s", test_name));
       end
     end
+    if ($value$plusargs("then=%s", next_name)) begin
+      test_name = {test_name, " then ", next_name};
+      if (is_case(next_name)) begin
+        restart_case();
+        run_case(next_name);
+      end else begin
+        fail($sformatf("unknown case %s", next_name));
+      end
+    end
 
     if (failures != 0 || access_failures != 0) begin
       $error("BENCH FAIL %s: %0d checks failed", test_name, failures + access_failures);
--- a/tb/btt_access.svh
+++ b/tb/btt_access.svh
@@ -404,7 +404,7 @@
       2: register = '{12'h004, 32'h0000_2042, 32'h0000_FF77};
       3: register = '{12'h005, 32'd64_000, 32'h00FF_FFFF};
       4: register = '{12'h006, 32'd8_200_000, 32'h00FF_FFFF};
-      5: register = '{12'h007, 32'd4_096, 32'h00FF_FFFF};
+      5: register = '{12'h007, 32'h0003_0000, 32'h00FF_FFFF};
       6: register = '{12'h008, 32'd8, 32'h0000_000F};
       7: register = '{12'h009, 32'h0000_8080, 32'h0000_FFFF};
       8: register = '{12'h00A, 32'd256, 32'h0000_FFFF};
@@ -742,8 +742,10 @@
       access_pulse_core_reset(40ns);
       host_check(12'h001, 32'h0);
       host_check(12'h00A, 32'd256);
+      host_check(12'h007, 32'h0003_0000);
 
-      // host reset alone in mid-traffic
+      // host reset alone in mid-traffic, which keeps the core's registers
+      host_write(12'h007, 32'h0001_0203);
       fork
         access_traffic(12, 12'h00A, stop);
         begin
@@ -754,6 +756,7 @@
       join
       access_pulse_host_reset(40ns);
       host_check(12'h000, 32'h4254_5401);
+      host_check(12'h007, 32'h0001_0203);
 
       // TAP reset alone during a shift, with host traffic running; the TAP must move on the first tck edge
       host_write(12'h001, 32'h3);
--- a/tb/unit/blade_indexer_tb.sv
+++ b/tb/unit/blade_indexer_tb.sv
@@ -2,6 +2,8 @@
 
 module blade_indexer_tb;
 
+  import btt_pkg::*;
+
   localparam longint unsigned MASK48 = 64'hFFFF_FFFF_FFFF;
   localparam longint unsigned MASK31 = 64'h7FFF_FFFF;
   localparam int REVOLUTIONS_0 = 11;
@@ -23,13 +25,19 @@
   always #3.2258 clk = ~clk;
 
   // SAMPLE COUNTER
+  // The window tests move the count over quiet stretches, as the merge's count would pass them.
   logic        adc_phase;
   logic [39:0] sample_count;
+  logic        skip_load = 1'b0;
+  logic [39:0] skip_value = '0;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       adc_phase <= 1'b0;
       sample_count <= '0;
+    end else if (skip_load) begin
+      adc_phase <= 1'b0;
+      sample_count <= skip_value;
     end else begin
       adc_phase <= !adc_phase;
       if (adc_phase) begin
@@ -44,7 +52,7 @@
   logic              tables_valid = 1'b1;
   logic [23:0]       period_min;
   logic [23:0]       period_max;
-  logic [23:0]       lock_tolerance;
+  logic [23:0]       lock_tolerance;      // from the register block
   logic [3:0]        guard_shift = 4'd1;
   logic [1:0][7:0]   blade_count;
   logic [1:0][15:0]  half_pitch;
@@ -153,16 +161,91 @@
     .bist_signature(bist_signature)
   );
 
+  // REGISTER BLOCK
+  // LOCK_TOLERANCE comes from the register block, so the window tests see its reset value.
+  logic        cfg_req = 1'b0;
+  logic        cfg_write = 1'b0;
+  logic [11:0] cfg_addr = '0;
+  logic [31:0] cfg_wdata = '0;
+  logic        cfg_done;
+  logic [31:0] cfg_rdata;
+
+  config_regs #(
+    .LANES(4)
+  ) regs (
+    .clk(clk),
+    .rst_n(rst_n),
+    .scan_en(1'b0),
+    .cfg_req(cfg_req),
+    .cfg_write(cfg_write),
+    .cfg_addr(cfg_addr),
+    .cfg_wdata(cfg_wdata),
+    .cfg_done(cfg_done),
+    .cfg_rdata(cfg_rdata),
+    .fit_enable(),
+    .index_enable(),
+    .tables_valid(),
+    .threshold(),
+    .cfd_delay(),
+    .cfd_fraction(),
+    .holdoff(),
+    .period_min(),
+    .period_max(),
+    .lock_tolerance(lock_tolerance),
+    .guard_shift(),
+    .blade_count(),
+    .half_pitch(),
+    .probe_angle(),
+    .tables_invalidate(1'b0),
+    .counter_event('0),
+    .status(8'd0),
+    .coef_tbl_req(),
+    .coef_tbl_write(),
+    .coef_tbl_addr(),
+    .coef_tbl_wdata(),
+    .coef_tbl_ack('0),
+    .coef_tbl_rdata('0),
+    .angle_tbl_req(),
+    .angle_tbl_write(),
+    .angle_tbl_addr(),
+    .angle_tbl_wdata(),
+    .angle_tbl_ack(1'b0),
+    .angle_tbl_rdata('0),
+    .result_tbl_req(),
+    .result_tbl_addr(),
+    .result_tbl_ack(1'b0),
+    .result_tbl_rdata('0),
+    .bist_hold(1'b0),
+    .mem_idle()
+  );
+
+  // One access as the host port makes it: a single-cycle request, then wait for done
+  task automatic register_access(input logic write, input logic [11:0] addr, input logic [31:0] data,
+                                 output logic [31:0] read_data);
+    @(negedge clk);
+    cfg_req = 1'b1;
+    cfg_write = write;
+    cfg_addr = addr;
+    cfg_wdata = data;
+    @(negedge clk);
+    cfg_req = 1'b0;
+    do begin
+      @(posedge clk);
+    end while (!cfg_done);
+    read_data = cfg_rdata;
+  endtask
+
   // RESULTS
   int passed = 0;
   int failed = 0;
+  int failed_before = 0;                  // failures before the current window test
 
   function automatic void check(input bit condition, input string what);
     if (condition) begin
       passed++;
     end else begin
       failed++;
-      if (failed <= 20) begin
+      if (failed - failed_before <= 20) begin
         $display("FAIL at %0t: %s", $time, what);
       end
     end
@@ -251,6 +334,9 @@
   int               ref_rejects [2] = '{0, 0};
   int               ref_losses [2] = '{0, 0};
   int               ref_revolutions [2] = '{0, 0};
+  string            ref_decisions [2] = '{"", ""};   // S seed, A accept, G glitch, L too long
+  string            dut_decisions [2] = '{"", ""};
+  string            specified [2] = '{"", ""};       // decisions that a window test must see
   int               dut_duplicates = 0;
   int               dut_unmatched = 0;
   int               dut_rejects [2] = '{0, 0};
@@ -263,6 +349,7 @@
     longint unsigned period;
     longint          change;
     bit              gap;                 // arrivals dropped for a while in the revolution
+    longint unsigned opened;              // OPR that opened the revolution
   } sweep_t;
 
   sweep_t expected_sweeps [$];
@@ -305,9 +392,20 @@
     end
   endfunction
 
+  // LOCK WINDOW
+  // The indexer reads LOCK_TOLERANCE and P as it takes an OPR, which is when the model decides.
+  logic [23:0]     tolerance_taken [2];             // LOCK_TOLERANCE at each spool's last OPR
+
+  // W = RELATIVE * floor(P / 256) + ABSOLUTE
+  function automatic longint ref_window(input int spool);
+    tolerance_taken[spool] = lock_tolerance;
+    return longint'(lock_tolerance[23:16]) * longint'(ref_period[spool] >> 8) + longint'(lock_tolerance[15:0]);
+  endfunction
+
   function automatic void ref_opr(input int spool, input longint unsigned opr_time);
     longint unsigned distance;
     longint unsigned samples;
+    longint          window;
     bit              in_window;
     distance = (opr_time - ref_last[spool]) & MASK48;
     if (distance > 64'hFFFF_FFFF) begin
@@ -318,13 +416,17 @@
       ref_last[spool] = opr_time;
       ref_seeded[spool] = 1;
       ref_error[spool] = 0;
+      ref_decisions[spool] = {ref_decisions[spool], "S"};
       return;
     end
+    window = ref_window(spool);
     in_window = (samples >= period_min) && (samples <= period_max);
     if (ref_locked[spool]) begin
-      in_window = in_window && (samples <= ref_period[spool] + lock_tolerance) && (samples + lock_tolerance >= ref_period[spool]);
+      in_window = in_window && (longint'(samples) <= longint'(ref_period[spool]) + window)
+                  && (longint'(samples) >= longint'(ref_period[spool]) - window);
     end
     if (in_window) begin
+      ref_decisions[spool] = {ref_decisions[spool], "A"};
       ref_revolutions[spool]++;
       if (ref_locked[spool]) begin
         longint change;
@@ -334,7 +436,7 @@
         end else if (change < -64'sh8000_0000) begin
           change = -64'sh8000_0000;
         end
-        expected_sweeps.push_back('{spool[0], ref_parity[spool], distance, change, ref_gap[spool]});
+        expected_sweeps.push_back('{spool[0], ref_parity[spool], distance, change, ref_gap[spool], ref_last[spool]});
       end
       ref_period[spool] = samples;
       ref_p256[spool] = distance;
@@ -358,9 +460,12 @@
           end
         end
       end
-    end else if ((samples < period_min) || (ref_locked[spool] && (samples + lock_tolerance < ref_period[spool]))) begin
+    end else if (ref_locked[spool]
+                 && ((samples < period_min) || (longint'(samples) < longint'(ref_period[spool]) - window))) begin
+      ref_decisions[spool] = {ref_decisions[spool], "G"};
       ref_rejects[spool]++;
     end else begin
+      ref_decisions[spool] = {ref_decisions[spool], "L"};
       ref_rejects[spool]++;
       if (ref_locked[spool]) begin
         ref_discard(spool);
@@ -509,6 +614,23 @@
   longint unsigned base_period [2];
   longint unsigned speed_step;            // spool 1 period change a revolution, samples
 
+  // WINDOW TEST STATE
+  localparam int SKIP_MARGIN = 16;              // samples left before the next event
+
+  typedef struct {
+    longint unsigned sample;
+    logic [31:0]     value;
+  } write_t;                                    // a LOCK_TOLERANCE write at a sample
+
+  bit              window;
+  bit              window_active;
+  longint unsigned window_end;                  // sample at which a run ends
+  write_t          window_writes [$];
+  longint unsigned window_oprs [2][$];          // OPRs of each turn, glitches aside
+  longint unsigned truth_stamp [int];           // blade passings by stage, turn, blade and probe
+  int              window_sweeps;
+  int              truth_words;
+
   // ARRIVAL LIST
   typedef struct {
     longint unsigned key;
@@ -637,6 +759,8 @@
   int backlog_takes = 0;
   int backlog_cycles = 0;
   int slowest_take = 0;
+  longint unsigned skip_to;
+  longint unsigned guard_end;
 
   task automatic take_sweep();
     sweep_t          expected;
@@ -647,7 +771,9 @@
     logic [31:0]     word;
     longint unsigned nominal;
     longint signed   offset;
+    longint unsigned opened;
     stage = sweep_stage;
+    opened = 0;
     found = -1;
     foreach (expected_sweeps[k]) begin
       if ((found < 0) && (expected_sweeps[k].stage == sweep_stage)) begin
@@ -659,6 +785,7 @@
     if (found >= 0) begin
       expected = expected_sweeps[found];
       gap = expected.gap;
+      opened = expected.opened;
       expected_sweeps.delete(found);
       check(expected.parity == sweep_parity, "sweep parity");
       check(expected.period == sweep_period, "sweep period");
@@ -674,7 +801,10 @@
         check(word == ref_mem[stage][sweep_parity][blade][probe],
               $sformatf("stage %0d parity %0d blade %0d probe %0d: %h, model %h", stage, sweep_parity,
                         blade, probe, word, ref_mem[stage][sweep_parity][blade][probe]));
-        if (ref_mem[stage][sweep_parity][blade][probe][31]) begin
+        if (window) begin
+          check_truth(stage, opened, blade, probe, word);
+          valid_words += word[31];
+        end else if (ref_mem[stage][sweep_parity][blade][probe][31]) begin
           valid_words++;
           nominal = passage_time(sweep_period, stage, blade, probe);
           offset = longint'(ref_mem[stage][sweep_parity][blade][probe][30:0]) - longint'(nominal);
@@ -701,6 +831,7 @@
     $display("sweep %0d: stage %0d parity %0d period %0d, %0d valid half words", sweeps_taken, stage,
              sweep_parity, sweep_period, valid_words);
     sweeps_taken++;
+    window_sweeps++;
   endtask
 
   always @(negedge clk) begin
@@ -742,6 +873,11 @@
       // The model takes an arrival when the indexer takes it from its queue
       if (dut.arrival_take) begin
         if ((taken[0].channel == 5'd8) || (taken[0].channel == 5'd17)) begin
+          if (window) begin
+            check(locked[taken[0].channel == 5'd17] == ref_locked[taken[0].channel == 5'd17],
+                  $sformatf("spool %0d lock %0b at an OPR, model %0b", taken[0].channel == 5'd17,
+                            locked[taken[0].channel == 5'd17], ref_locked[taken[0].channel == 5'd17]));
+          end
           ref_opr(taken[0].channel == 5'd17, taken[0].stamp);
           chained = 0;
         end else begin
@@ -767,6 +903,76 @@
         presented++;
         consumed = 1;
       end
+
+      // Skip to the next pulse or write once everything before it is placed
+      skip_load = 1'b0;
+      if (window_active && !arr_valid && (taken.size() == 0) && !dut.arrival_take && (dut.front_state == dut.F_IDLE)
+          && (dut.write_state == dut.W_IDLE) && !dut.div_busy && !sweep_valid) begin
+        skip_to = window_end;
+        if ((pulses.size() > 0) && ((pulses[0].stamp >> 8) + 8 < skip_to)) begin
+          skip_to = (pulses[0].stamp >> 8) + 8;
+        end
+        if ((window_writes.size() > 0) && (window_writes[0].sample < skip_to)) begin
+          skip_to = window_writes[0].sample;
+        end
+        // A sweep is taken at its guard time, before the next OPR moves the phase rate
+        foreach (expected_sweeps[k]) begin
+          guard_end = ((expected_sweeps[k].opened + expected_sweeps[k].period) >> 8)
+                      + ((expected_sweeps[k].period >> 8) >> guard_shift) + 8;
+          if (guard_end < skip_to) begin
+            skip_to = guard_end;
+          end
+        end
+        if (skip_to > sample_count + 4 * SKIP_MARGIN) begin
+          skip_load = 1'b1;
+          skip_value = 40'(skip_to - SKIP_MARGIN);
+        end
+      end
+    end
+  end
+
+  // DECISIONS
+  // The model decides as the indexer takes an OPR, so its letter is there when the indexer's comes.
+  function automatic string decision_name(input byte letter);
+    case (letter)
+      "S": return "seed";
+      "A": return "accept";
+      "G": return "glitch";
+      "L": return "too long";
+      "?": return "after the trial";
+      default: return "none";
+    endcase
+  endfunction
+
+  always @(negedge clk) begin
+    int  spool;
+    int  index;
+    byte letter;
+    if (rst_n && (dut.front_state == dut.F_OPR_APPLY)) begin
+      spool = dut.arrival_spool;
+      // The letter follows the event that the decision raises, so a glitch that re-seeds counts as too long
+      if (dut.event_seed) begin
+        letter = "S";
+      end else if (dut.event_accept) begin
+        letter = "A";
+      end else if (dut.event_glitch) begin
+        letter = "G";
+      end else if (dut.event_long) begin
+        letter = "L";
+      end else begin
+        letter = "-";
+      end
+      index = dut_decisions[spool].len();
+      dut_decisions[spool] = {dut_decisions[spool], string'(letter)};
+      if (window) begin
+        check((ref_decisions[spool].len() > index) && (ref_decisions[spool][index] == letter)
+              && (specified[spool].len() > index)
+              && ((specified[spool][index] == letter) || (specified[spool][index] == "?")),
+              $sformatf("spool %0d OPR at sample %0d: indexer decides %s, model %s, specified %s", spool,
+                        dut.arrival_time >> 8, decision_name(letter),
+                        decision_name((ref_decisions[spool].len() > index) ? ref_decisions[spool][index] : " "),
+                        decision_name((specified[spool].len() > index) ? specified[spool][index] : " ")));
+      end
     end
   end
 
@@ -825,7 +1031,7 @@
       angle_expect_data[2] = angle_expect_data[1];
       angle_expect_data[1] = angle_expect_data[0];
       angle_req = 1'b0;
-      if (tables_loaded && (($urandom % 40) == 0)) begin
+      if (tables_loaded && (!window || (dut.seeded != 2'b00)) && (($urandom % 40) == 0)) begin
         address = 8'($urandom);
         angle_req = 1'b1;
         angle_addr = address;
@@ -850,19 +1056,554 @@
     tbl_req <= 1'b0;
   endtask
 
+  // WINDOW TESTS
+  // Each test starts from a core reset, with 128 blades a stage whose passings keep clear of the OPR, and runs
+  // the register block's own LOCK_TOLERANCE unless it writes another. Decisions are strings, one letter an OPR:
+  // S seed, A accept, G glitch, L too long, and | a core reset.
+  function automatic int truth_key(input int stage, input int turn, input int blade, input int probe);
+    return ((stage * 256 + turn) * 128 + blade) * 8 + probe;
+  endfunction
+
+  // Every half word of a swept revolution holds its own blade's passing, measured from the OPR that opened it
+  function automatic void check_truth(input int stage, input longint unsigned opened, input int blade, input int probe,
+                                      input logic [31:0] word);
+    int          turn;
+    logic [31:0] expected;
+    turn = -1;
+    foreach (window_oprs[stage][k]) begin
+      if (window_oprs[stage][k] == opened) begin
+        turn = k;
+      end
+    end
+    expected = '0;
+    if ((turn >= 0) && truth_stamp.exists(truth_key(stage, turn, blade, probe))) begin
+      expected = {1'b1, 31'((truth_stamp[truth_key(stage, turn, blade, probe)] - opened) & MASK31)};
+      truth_words++;
+    end
+    check(word == expected, $sformatf("stage %0d turn %0d blade %0d probe %0d holds %h, its passing %h", stage, turn,
+                                      blade, probe, word, expected));
+  endfunction
+
+  function automatic longint unsigned stamp_at(input real samples);
+    return longint'(samples * 256.0);
+  endfunction
+
+  // Passing of a blade at a probe, in turns from the OPR
+  function automatic real passing_turns(input int stage, input int blade, input int probe);
+    logic [23:0] passage;
+    passage = {blade_angle[stage][blade], 8'd0} + probe_angle[8 * stage + probe];
+    return real'(passage) / 16777216.0;
+  endfunction
+
+  function automatic void add_opr(input int spool, input longint unsigned stamp);
+    add_pulse(spool ? 17 : 8, stamp);
+    window_oprs[spool].push_back(stamp);
+  endfunction
+
+  function automatic void add_passing(input int stage, input int turn, input int blade, input int probe,
+                                      input longint unsigned stamp);
+    add_pulse(stage ? probe + 9 : probe, stamp);
+    truth_stamp[truth_key(stage, turn, blade, probe)] = stamp;
+  endfunction
+
+  // A spool whose period changes by the same amount every turn, from its first OPR at start (samples)
+  function automatic void add_ramp(input int spool, input real start, input real period, input real change,
+                                   input int turns, input bit blades);
+    real at;
+    for (int turn = 0; turn <= turns; turn++) begin
+      add_opr(spool, stamp_at(start + period * turn + 0.5 * change * turn * turn));
+    end
+    for (int turn = 0; blades && (turn < turns); turn++) begin
+      for (int blade = 0; blade < 128; blade++) begin
+        for (int probe = 0; probe < 8; probe++) begin
+          at = turn + passing_turns(spool, blade, probe);
+          add_passing(spool, turn, blade, probe, stamp_at(start + period * at + 0.5 * change * at * at));
+        end
+      end
+    end
+  endfunction
+
+  // A spool at a steady speed within each turn, with each turn's period in samples
+  function automatic void add_turns(input int spool, input real start, input real periods [$], input bit blades);
+    real opr_at;
+    opr_at = start;
+    add_opr(spool, stamp_at(opr_at));
+    foreach (periods[turn]) begin
+      for (int blade = 0; blades && (blade < 128); blade++) begin
+        for (int probe = 0; probe < 8; probe++) begin
+          add_passing(spool, turn, blade, probe,
+                      stamp_at(opr_at + periods[turn] * passing_turns(spool, blade, probe)));
+        end
+      end
+      opr_at += periods[turn];
+      add_opr(spool, stamp_at(opr_at));
+    end
+  endfunction
+
+  // OPR pulses alone, each the given number of samples after the one before
+  function automatic void add_oprs(input int spool, input longint unsigned start,
+                                   input longint unsigned distances [$]);
+    longint unsigned stamp;
+    stamp = start * 256 + 64;
+    add_pulse(spool ? 17 : 8, stamp);
+    foreach (distances[k]) begin
+      stamp += distances[k] * 256;
+      add_pulse(spool ? 17 : 8, stamp);
+    end
+  endfunction
+
+  task automatic window_tables();
+    logic [15:0] data;
+    blade_count[0] = 8'd128;
+    blade_count[1] = 8'd128;
+    half_pitch[0] = 16'd256;
+    half_pitch[1] = 16'd256;
+    for (int probe = 0; probe < 8; probe++) begin
+      probe_angle[probe] = {16'(8192 * probe + 512 * (probe % 3)), 8'(16 * probe + 8)};
+      probe_angle[8 + probe] = {16'(8192 * probe + 4096 + 512 * (probe % 2)), 8'(9 * probe + 5)};
+    end
+    for (int blade = 0; blade < 128; blade++) begin
+      blade_angle[0][blade] = 16'(512 * blade + 108 + (blade * 37) % 41);
+      blade_angle[1][blade] = 16'(512 * blade + 285 + (blade * 23) % 31);
+    end
+    for (int stage = 0; stage < 2; stage++) begin
+      for (int blade = 0; blade < 128; blade++) begin
+        host_access(1'b1, stage, blade, blade_angle[stage][blade], data);
+      end
+    end
+    tables_loaded = 1;
+  endtask
+
+  // A core reset clears the indexer, the register block, the sample count and the store
+  task automatic window_reset();
+    @(negedge clk);
+    rst_n = 1'b0;
+    arr_valid = 1'b0;
+    consumed = 0;
+    skip_load = 1'b0;
+    pulses.delete();
+    taken.delete();
+    corrections.delete();
+    expected_sweeps.delete();
+    window_writes.delete();
+    truth_stamp.delete();
+    for (int spool = 0; spool < 2; spool++) begin
+      window_oprs[spool].delete();
+      ref_seeded[spool] = 0;
+      ref_locked[spool] = 0;
+      ref_parity[spool] = 0;
+      ref_prev_valid[spool] = 0;
+      ref_error[spool] = 0;
+      ref_gap[spool] = 0;
+      for (int probe = 0; probe < 8; probe++) begin
+        ref_carry_valid[spool][probe] = 0;
+      end
+      for (int parity = 0; parity < 2; parity++) begin
+        for (int blade = 0; blade < 128; blade++) begin
+          for (int probe = 0; probe < 8; probe++) begin
+            ref_mem[spool][parity][blade][probe] = '0;
+          end
+        end
+      end
+    end
+    foreach (store[sram, addr]) begin
+      store[sram][addr] = '0;
+    end
+    angle_expect = '0;
+    angle_req = 1'b0;
+    repeat (3) @(negedge clk);
+    rst_n = 1'b1;
+    repeat (3) @(negedge clk);
+  endtask
+
+  task automatic window_begin(input string decisions_0, input string decisions_1);
+    specified[0] = decisions_0;
+    specified[1] = decisions_1;
+    window_reset();
+    failed_before = failed;
+    window_sweeps = 0;
+    truth_words = 0;
+    for (int spool = 0; spool < 2; spool++) begin
+      ref_decisions[spool] = "";
+      dut_decisions[spool] = "";
+      ref_rejects[spool] = 0;
+      ref_revolutions[spool] = 0;
+      ref_losses[spool] = 0;
+      dut_rejects[spool] = 0;
+      dut_revolutions[spool] = 0;
+      dut_losses[spool] = 0;
+    end
+    ref_duplicates = 0;
+    ref_unmatched = 0;
+    dut_duplicates = 0;
+    dut_unmatched = 0;
+  endtask
+
+  // A core reset within a test, marked in both decision strings
+  task automatic restart_core();
+    window_reset();
+    for (int spool = 0; spool < 2; spool++) begin
+      ref_decisions[spool] = {ref_decisions[spool], "|"};
+      dut_decisions[spool] = {dut_decisions[spool], "|"};
+    end
+  endtask
+
+  function automatic longint unsigned after_pulses(input longint unsigned extra);
+    pulses.sort() with (item.key);
+    return (pulses[$].stamp >> 8) + extra;
+  endfunction
+
+  // Plays the pulses and writes up to the last sample. With settle, it then waits until every arrival is placed
+  // and every sweep taken.
+  task automatic window_run(input longint unsigned last_sample, input bit settle);
+    logic [31:0] data;
+    pulses.sort() with (item.key);
+    window_end = last_sample;
+    window_active = 1;
+    forever begin
+      @(negedge clk);
+      if ((window_writes.size() > 0) && (sample_count >= window_writes[0].sample)) begin
+        register_access(1'b1, REG_LOCK_TOLERANCE, window_writes[0].value, data);
+        void'(window_writes.pop_front());
+      end
+      if ((sample_count >= window_end) && (!settle || ((pulses.size() == 0) && !arr_valid && (taken.size() == 0)
+                                                        && (dut.front_state == dut.F_IDLE) && !sweep_valid))) begin
+        break;
+      end
+    end
+    window_active = 0;
+  endtask
+
+  // Plays the pulses with one LOCK_TOLERANCE write, the given number of cycles after the sample count reaches the
+  // trigger
+  task automatic window_run_in_flight(input longint unsigned last_sample, input longint unsigned trigger,
+                                      input int delay, input logic [31:0] value);
+    logic [31:0] data;
+    int          waited;
+    bit          written;
+    pulses.sort() with (item.key);
+    window_end = last_sample;
+    window_active = 1;
+    waited = 0;
+    written = 0;
+    forever begin
+      @(negedge clk);
+      if (!written && (sample_count >= trigger)) begin
+        if (waited == delay) begin
+          register_access(1'b1, REG_LOCK_TOLERANCE, value, data);
+          written = 1;
+        end
+        waited++;
+      end
+      if (written && (sample_count >= window_end) && (pulses.size() == 0) && !arr_valid && (taken.size() == 0)
+          && (dut.front_state == dut.F_IDLE) && !sweep_valid) begin
+        break;
+      end
+    end
+    window_active = 0;
+  endtask
+
+  task automatic window_finish(input string name, input int sweeps, input int numbered);
+    repeat (20) @(negedge clk);
+    for (int spool = 0; spool < 2; spool++) begin
+      check(ref_decisions[spool] == specified[spool], $sformatf("%s spool %0d: model decides %s, specified %s", name,
+                                                                spool, ref_decisions[spool], specified[spool]));
+      check(dut_decisions[spool] == ref_decisions[spool], $sformatf("%s spool %0d: indexer decides %s, model %s",
+                                                                    name, spool, dut_decisions[spool],
+                                                                    ref_decisions[spool]));
+      check(dut_rejects[spool] == ref_rejects[spool], $sformatf("%s spool %0d: OPR_REJECT %0d, model %0d", name, spool,
+                                                                dut_rejects[spool], ref_rejects[spool]));
+      check(dut_revolutions[spool] == ref_revolutions[spool], $sformatf("%s spool %0d: %0d revolutions, model %0d",
+                                                                        name, spool, dut_revolutions[spool],
+                                                                        ref_revolutions[spool]));
+      check(dut_losses[spool] == 0, $sformatf("%s spool %0d: LOCK_LOSS %0d", name, spool, dut_losses[spool]));
+      check(locked[spool] == ref_locked[spool], $sformatf("%s spool %0d: lock %0b at the end, model %0b", name, spool,
+                                                          locked[spool], ref_locked[spool]));
+    end
+    check(expected_sweeps.size() == 0, $sformatf("%s: %0d sweeps never requested", name, expected_sweeps.size()));
+    check(window_sweeps == sweeps, $sformatf("%s: %0d sweeps, %0d expected", name, window_sweeps, sweeps));
+    check(truth_words == numbered, $sformatf("%s: %0d passings numbered, %0d expected", name, truth_words, numbered));
+    check((dut_duplicates == ref_duplicates) && (dut_unmatched == ref_unmatched),
+          $sformatf("%s: %0d duplicate and %0d unmatched, model %0d and %0d", name, dut_duplicates, dut_unmatched,
+                    ref_duplicates, ref_unmatched));
+    for (int stage = 0; stage < 2; stage++) begin
+      for (int parity = 0; parity < 2; parity++) begin
+        for (int blade = 0; blade < 128; blade++) begin
+          for (int probe = 0; probe < 8; probe++) begin
+            check((probe[0] ? store[4 * stage + probe / 2][{parity[0], blade[6:0]}][63:32]
+                            : store[4 * stage + probe / 2][{parity[0], blade[6:0]}][31:0])
+                  == ref_mem[stage][parity][blade][probe], $sformatf("%s: store contents at the end", name));
+          end
+        end
+      end
+    end
+    $display("%s: decisions %s and %s, %0d sweeps, %0d passings numbered, %0d duplicate, %0d unmatched: %s", name,
+             dut_decisions[0], dut_decisions[1], window_sweeps, truth_words, dut_duplicates, dut_unmatched,
+             (failed == failed_before) ? "passed" : $sformatf("%0d checks failed", failed - failed_before));
+  endtask
+
+  // WRITE IN FLIGHT
+  // Spool 0 locks at P = 77,500 while LOCK_TOLERANCE holds 0x020100 (W = 860) or 0x050800 (W = 3,558), and the
+  // other value is written as the indexer takes the next OPR. That OPR comes 3,590, 3,558, 892 or 860 samples
+  // early, one trial each, so the four decisions show the window that it was judged with. A mix of the two
+  // values' bits has RELATIVE 0 to 7 and ABSOLUTE 0, 256, 2,048 or 2,304, and none but the two values puts
+  // W = 302 * RELATIVE + ABSOLUTE within 32 samples above 860 or 3,558, so the four trials tell them apart from
+  // every mix.
+  localparam int IN_FLIGHT_EARLY [4] = '{3590, 3558, 892, 860};
+
+  // The write starts 0 to 23 cycles after the sample count passes the OPR, from before the indexer takes it until
+  // after its window is formed, in both directions. The OPR must be judged with the value in the register as it
+  // is taken, so the written value up to some delay and the held one from the next delay on.
+  task automatic window_write_in_flight();
+    logic [31:0] data;
+    logic [23:0] held;
+    logic [23:0] wanted;
+    logic [23:0] judged;
+    logic [23:0] first_judged;
+    int          index;
+    int          sweeps;
+    byte         letter;
+    int          taken_up_to [2];
+    bit          ordered [2];
+    window_begin("", "");
+    sweeps = 0;
+    for (int direction = 0; direction < 2; direction++) begin
+      held = direction ? 24'h05_0800 : 24'h02_0100;
+      wanted = direction ? 24'h02_0100 : 24'h05_0800;
+      taken_up_to[direction] = -1;
+      ordered[direction] = 1;
+      for (int delay = 0; delay < 24; delay++) begin
+        for (int trial = 0; trial < 4; trial++) begin
+          if ((direction > 0) || (delay > 0) || (trial > 0)) begin
+            restart_core();
+            specified[0] = {specified[0], "|"};
+            specified[1] = {specified[1], "|"};
+          end
+          specified[0] = {specified[0], "SA?"};
+          index = specified[0].len() - 1;
+          register_access(1'b1, REG_LOCK_TOLERANCE, {8'd0, held}, data);
+          add_oprs(0, 2000, '{77_500, 77_500 - IN_FLIGHT_EARLY[trial]});
+          window_run_in_flight(after_pulses(1000), 2000 + 77_500 + 77_500 - IN_FLIGHT_EARLY[trial] + 4, delay,
+                               {8'd0, wanted});
+          judged = tolerance_taken[0];
+          case (judged)
+            24'h05_0800: letter = (IN_FLIGHT_EARLY[trial] <= 3558) ? "A" : "G";
+            24'h02_0100: letter = (IN_FLIGHT_EARLY[trial] <= 860) ? "A" : "G";
+            default: letter = "?";
+          endcase
+          specified[0][index] = letter;
+          sweeps += (letter == "A");
+          if (trial == 0) begin
+            first_judged = judged;
+          end
+          check(((judged == held) || (judged == wanted)) && (judged == first_judged),
+                $sformatf("window_write_in_flight: delay %0d, OPR %0d samples early judged with %h, the first with %h",
+                          delay, IN_FLIGHT_EARLY[trial], judged, first_judged));
+        end
+        if (first_judged == wanted) begin
+          ordered[direction] &= (taken_up_to[direction] == delay - 1);
+          taken_up_to[direction] = delay;
+        end
+      end
+      check(ordered[direction] && (taken_up_to[direction] >= 0) && (taken_up_to[direction] < 23),
+            $sformatf("window_write_in_flight: %h to %h taken by the OPR up to delay %0d, in order %0b", held,
+                      wanted, taken_up_to[direction], ordered[direction]));
+      $display("window_write_in_flight: %h to %h is taken by the OPR up to delay %0d", held, wanted,
+               taken_up_to[direction]);
+    end
+    window_finish("window_write_in_flight", sweeps, 0);
+  endtask
+
+  // +window=NAME runs one test
+  string window_only = "";
+
+  function automatic bit window_selected(input string name);
+    return (window_only == "") || (window_only == name);
+  endfunction
+
+  // An OPR 1,000 samples early at 60,000 rpm lies outside the reset window of 906 samples
+  task automatic window_glitch_60k();
+    window_begin("SAAGAA", "SAAAA");
+    add_turns(0, 2000.0, '{77_500.0, 77_500.0, 77_500.0, 77_500.0}, 1);
+    add_pulse(8, window_oprs[0][3] - 1000 * 256);
+    add_turns(1, 30_000.0, '{77_500.0, 77_500.0, 77_500.0, 77_500.0}, 1);
+    window_run(after_pulses(2000), 1);
+    window_finish("window_glitch_60k", 6, 6 * 1024);
+  endtask
+
+  // P / 256 a turn at 581 rpm, speeding up and slowing down
+  task automatic window_ramp_581();
+    window_begin("SAAAAAA", "SAAAAAA");
+    add_ramp(0, 2000.0, 8_000_000.0, -31_250.0, 6, 1);
+    add_ramp(1, 2_700_000.0, 8_000_000.0, 31_250.0, 6, 1);
+    window_run(after_pulses(40_000), 1);
+    window_finish("window_ramp_581", 10, 10 * 1024);
+  endtask
+
+  // Twice that, beyond the tracked acceleration and inside the window of 3P / 256
+  task automatic window_ramp_581_double();
+    window_begin("SAAAAAA", "SAAAAAA");
+    add_ramp(0, 2000.0, 8_000_000.0, -62_500.0, 6, 1);
+    add_ramp(1, 2_700_000.0, 7_800_000.0, 62_500.0, 6, 1);
+    window_run(after_pulses(40_000), 1);
+    window_finish("window_ramp_581_double", 10, 10 * 1024);
+  endtask
+
+  // P / 256 a turn at 60,000 rpm
+  task automatic window_ramp_60k();
+    window_begin("SAAAAAA", "SAAAAAA");
+    add_ramp(0, 2000.0, 77_500.0, -302.0, 6, 1);
+    add_ramp(1, 30_000.0, 77_500.0, 302.0, 6, 1);
+    window_run(after_pulses(2000), 1);
+    window_finish("window_ramp_60k", 10, 10 * 1024);
+  endtask
+
+  // 4P / 256 a turn. Speeding up, the next OPR is a glitch and the one after it too long, so the spool is
+  // re-seeded there and locks again at the next. Slowing down, every OPR after a lock is too long.
+  task automatic window_beyond();
+    window_begin("SAGLAGLA", "SALALALA");
+    add_ramp(0, 2000.0, 77_500.0, -1211.0, 7, 1);
+    add_ramp(1, 30_000.0, 77_500.0, 1211.0, 7, 1);
+    window_run(after_pulses(2000), 1);
+    window_finish("window_beyond", 0, 0);
+  endtask
+
+  // A glitch inside the period limits, then the true OPR 800 samples late. On spool 1 a glitch 1,000 samples
+  // early, then the true OPR 900 samples late, next to the window's edge of 906.
+  task automatic window_after_glitch();
+    window_begin("SAAGAA", "SAGAA");
+    add_turns(0, 2000.0, '{77_500.0, 77_500.0, 78_300.0, 77_400.0}, 1);
+    add_pulse(8, window_oprs[0][2] + 70_000 * 256);
+    add_turns(1, 30_000.0, '{77_500.0, 78_400.0, 78_400.0}, 1);
+    add_pulse(17, window_oprs[1][1] + 76_500 * 256);
+    window_run(after_pulses(2000), 1);
+    window_finish("window_after_glitch", 5, 5 * 1024);
+  endtask
+
+  // A core reset in mid-revolution, with ABSOLUTE 50 written before. Afterwards the register reads its reset
+  // value again, both spools start from seeding, and a turn 600 samples longer is accepted.
+  task automatic window_core_reset();
+    logic [31:0] data;
+    window_begin("SAA|SAAGAA", "SAA|SAAA");
+    window_writes.push_back('{1000, 32'd50});
+    add_turns(0, 2000.0, '{77_500.0, 77_500.0, 77_500.0}, 1);
+    add_turns(1, 30_000.0, '{77_500.0, 77_500.0, 77_500.0}, 1);
+    window_run(195_000, 0);
+    register_access(1'b0, REG_LOCK_TOLERANCE, '0, data);
+    check(data == 32'd50, $sformatf("window_core_reset: LOCK_TOLERANCE reads %0d before the reset", data));
+    check(locked == 2'b11, "window_core_reset: spools locked before the reset");
+    restart_core();
+    check(lock_tolerance == 24'h03_0000, $sformatf("window_core_reset: LOCK_TOLERANCE %h after the reset",
+                                                   lock_tolerance));
+    register_access(1'b0, REG_LOCK_TOLERANCE, '0, data);
+    check(data == 32'h0003_0000, $sformatf("window_core_reset: LOCK_TOLERANCE reads %h after the reset", data));
+    check((locked == 2'b00) && (dut.seeded == 2'b00), "window_core_reset: spools unseeded after the reset");
+    add_turns(0, 5000.0, '{77_500.0, 78_100.0, 78_100.0, 78_100.0}, 1);
+    add_pulse(8, window_oprs[0][2] + 77_100 * 256);
+    add_turns(1, 20_000.0, '{77_500.0, 77_500.0, 77_500.0}, 1);
+    window_run(after_pulses(2000), 1);
+    window_finish("window_core_reset", 7, 7 * 1024);
+  endtask
+
+  // The fields at their extremes, each from a core reset, OPRs alone
+  task automatic window_fields();
+    window_begin("SLAALAGA|SAALAAGA|SAAAGL|SAAAL|SAAL", "|||SAAA|");
+
+    // RELATIVE 0, ABSOLUTE 0: only the last period itself. Before the lock, an OPR short of PERIOD_MIN re-seeds.
+    window_writes.push_back('{500, 32'h0000_0000});
+    add_oprs(0, 2000, '{30_000, 77_500, 77_500, 77_501, 77_501, 77_000, 501});
+    window_run(after_pulses(1000), 1);
+
+    // RELATIVE 0, ABSOLUTE 1,000: the absolute window of release 1.0, at both edges
+    restart_core();
+    window_writes.push_back('{500, 32'd1000});
+    add_oprs(0, 2000, '{77_501, 78_501, 79_502, 78_000, 77_000, 75_999, 1101});
+    window_run(after_pulses(1000), 1);
+
+    // RELATIVE 255, ABSOLUTE 0, far past the host's limit of P / 2: the window is 255/256 of P, so PERIOD_MIN alone
+    // rejects a glitch
+    restart_core();
+    window_writes.push_back('{500, 32'h00FF_0000});
+    add_oprs(0, 2000, '{77_100, 64_000, 127_750, 63_999, 190_997});
+    window_run(after_pulses(1000), 1);
+
+    // RELATIVE 255, ABSOLUTE 65,535. P - W is negative, and on spool 1 W takes its largest value, 16,776,960, so
+    // P + W needs 26 bits.
+    restart_core();
+    period_max = 24'hFF_FFFF;
+    window_writes.push_back('{500, 32'h00FF_FFFF});
+    add_oprs(0, 2000, '{80_000, 64_000, 193_285, 451_346});
+    add_oprs(1, 3000, '{16_777_000, 16_777_000, 70_000});
+    window_run(after_pulses(1000), 1);
+    period_max = 24'd8_200_000;
+
+    // A write between two OPRs applies from the next one
+    restart_core();
+    add_oprs(0, 2000, '{77_500, 78_400, 78_401});
+    window_writes.push_back('{2000 + 77_500 + 78_400 + 1000, 32'h0000_0000});
+    window_run(after_pulses(1000), 1);
+    window_finish("window_fields", 12, 0);
+  endtask
+
+  task automatic window_tests();
+    period_min = 24'd64_000;
+    period_max = 24'd8_200_000;
+    guard_shift = 4'd8;
+    window_tables();
+    if (window_selected("window_glitch_60k")) begin
+      window_glitch_60k();
+    end
+    if (window_selected("window_ramp_581")) begin
+      window_ramp_581();
+    end
+    if (window_selected("window_ramp_581_double")) begin
+      window_ramp_581_double();
+    end
+    if (window_selected("window_ramp_60k")) begin
+      window_ramp_60k();
+    end
+    if (window_selected("window_beyond")) begin
+      window_beyond();
+    end
+    if (window_selected("window_after_glitch")) begin
+      window_after_glitch();
+    end
+    if (window_selected("window_core_reset")) begin
+      window_core_reset();
+    end
+    if (window_selected("window_fields")) begin
+      window_fields();
+    end
+    if (window_selected("window_write_in_flight")) begin
+      window_write_in_flight();
+    end
+  endtask
+
   // SCENARIO
   logic [15:0] read_back;
+  logic [31:0] register_data;
   int          idle_cycles;
   int          hold_checked;
 
   initial begin
+    // +window runs the lock window tests alone
+    if ($test$plusargs("window")) begin
+      window = 1;
+      void'($value$plusargs("window=%s", window_only));
+      repeat (5) @(negedge clk);
+      rst_n = 1'b1;
+      window_tests();
+      check(unknown_cycles == 0, $sformatf("control outputs unknown in %0d cycles", unknown_cycles));
+      $display("%0d passed, %0d failed", passed, failed);
+      $finish;
+    end
+
     fast = $test$plusargs("fast");
     base_period[0] = fast ? 3600 : 40000;
     base_period[1] = fast ? 2700 : 46913;
     speed_step = base_period[1] / 104;
     period_min = fast ? 24'd1500 : 24'd36000;
     period_max = fast ? 24'd6000 : 24'd60000;
-    lock_tolerance = fast ? 24'd300 : 24'd1000;
     blade_count[0] = fast ? 8'd15 : 8'd128;
     blade_count[1] = fast ? 8'd13 : 8'd100;
     half_pitch[0] = 16'(65536 / blade_count[0] / 2);
@@ -887,6 +1628,9 @@
     repeat (5) @(negedge clk);
     rst_n = 1'b1;
 
+    // An absolute window of 1,000 or 300 samples (RELATIVE 0), as in release 1.0
+    register_access(1'b1, REG_LOCK_TOLERANCE, fast ? 32'd300 : 32'd1000, register_data);
+
     // Table load: no OPR has been seen, so the unit clock stays off
     idle_cycles = 0;
     for (int stage = 0; stage < 2; stage++) begin
@@ -1015,6 +1759,9 @@
   // WATCHDOG
   initial begin
     #40ms;
+    if (window) begin
+      #460ms;
+    end
     $display("FAIL: watchdog");
     $display("%0d passed, %0d failed", passed, failed + 1);
     $finish;
--- a/tb/unit/config_regs_tb.sv
+++ b/tb/unit/config_regs_tb.sv
@@ -130,13 +130,13 @@
     repeat (3) @(negedge clk);
     check("PERIOD_MIN output after reset", period_min == 24'd64_000);
     check("PERIOD_MAX output after reset", period_max == 24'd8_200_000);
-    check("LOCK_TOLERANCE output after reset", lock_tolerance == 24'd4_096);
+    check("LOCK_TOLERANCE output after reset", lock_tolerance == 24'h03_0000);
     access(1'b0, REG_PERIOD_MIN, '0, data);
     check($sformatf("PERIOD_MIN reads %0d after reset", data), data == 32'd64_000);
     access(1'b0, REG_PERIOD_MAX, '0, data);
     check($sformatf("PERIOD_MAX reads %0d after reset", data), data == 32'd8_200_000);
     access(1'b0, REG_LOCK_TOLERANCE, '0, data);
-    check($sformatf("LOCK_TOLERANCE reads %0d after reset", data), data == 32'd4_096);
+    check($sformatf("LOCK_TOLERANCE reads %h after reset", data), data == 32'h0003_0000);
 
     // WRITE AND RESET AGAIN
     access(1'b1, REG_PERIOD_MAX, 32'hFF7F_FFFF, data);
@@ -150,6 +150,24 @@
     access(1'b0, REG_PERIOD_MAX, '0, data);
     check($sformatf("PERIOD_MAX reads %0d after a second reset", data), data == 32'd8_200_000);
 
+    // LOCK WINDOW FIELDS
+    access(1'b1, REG_LOCK_TOLERANCE, 32'hFFFF_FFFF, data);
+    access(1'b0, REG_LOCK_TOLERANCE, '0, data);
+    check($sformatf("LOCK_TOLERANCE keeps 24 bits (%h)", data),
+          data == 32'h00FF_FFFF && lock_tolerance == 24'hFF_FFFF);
+    access(1'b1, REG_LOCK_TOLERANCE, 32'h5AA5_C35A, data);
+    access(1'b0, REG_LOCK_TOLERANCE, '0, data);
+    check($sformatf("LOCK_TOLERANCE reads %h, RELATIVE A5 and ABSOLUTE C35A written", data),
+          data == 32'h00A5_C35A && lock_tolerance[23:16] == 8'hA5 && lock_tolerance[15:0] == 16'hC35A);
+    @(negedge clk);
+    rst_n = 1'b0;
+    @(negedge clk);
+    rst_n = 1'b1;
+    repeat (3) @(negedge clk);
+    access(1'b0, REG_LOCK_TOLERANCE, '0, data);
+    check($sformatf("LOCK_TOLERANCE reads %h after a third reset", data),
+          data == 32'h0003_0000 && lock_tolerance == 24'h03_0000);
+
     $display("%0d passed, %0d failed", passed, failed);
     $finish;
   end
