// Time-ordered merge of the detectors' arrivals with the sample count.
module arrival_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             adc_valid,
  input  logic [17:0]      arrival_next,      // the arrival leaves at the next edge
  input  logic [17:0]      arrival_valid,
  input  logic [17:0][7:0] arrival_frac,
  output logic             out_valid,
  output logic [4:0]       out_channel,
  output logic [47:0]      out_time,
  input  logic             out_ready,
  output logic [39:0]      sample_count,
  output logic             overflow
);

  // SAMPLE COUNT
  logic        sample_valid;
  logic [39:0] count;
  logic [11:0] recent_valid;                // sample_valid of the last 12 cycles

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      count <= 40'd0;
      recent_valid <= 12'd0;
    end else begin
      sample_valid <= adc_valid;
      count <= count + 40'(sample_valid);
      recent_valid <= {recent_valid[10:0], sample_valid};
    end
  end

  assign sample_count = count;

  // ARRIVAL INDEX
  // An arrival leaves its detector 13 cycles after sample n entered the input register, and
  // the count then stands at n + 1 plus the samples of the 12 cycles in between. The index
  // n - 1 is therefore the count less two and less the ones in recent_valid.
  logic [3:0]  recent_samples;
  logic [39:0] arrival_index;

  always_comb begin
    recent_samples = 4'd2;
    for (int cycle = 0; cycle < 12; cycle++) begin
      recent_samples = recent_samples + 4'(recent_valid[cycle]);
    end
  end

  assign arrival_index = count - 40'(recent_samples);

  // CLOCK GATE
  // The sample count stays on the free clock. The rest wakes a cycle before an arrival, on the
  // detectors' early flags.
  logic merge_clk;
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
    .gated_clk(merge_clk)
  );

  // ARRIVAL BUFFERS
  // Each channel holds one arrival until the indexer takes it. A bit for
  // every pair of channels records which of their arrivals goes first, and
  // the head is the held arrival that goes before all others. Arrivals of
  // one cycle go OPR channels first, then the probes in channel order.
  logic [17:0]       held;
  logic [17:0][39:0] held_index;
  logic [17:0][7:0]  held_frac;
  logic [17:0][17:0] ahead;                 // ahead[i][j]: the arrival in i goes before the one in j
  logic [17:0]       head;
  logic              take;
  logic [17:0]       take_mask;
  logic [17:0]       store;

  for (genvar first = 0; first < 18; first++) begin : g_first
    assign ahead[first][first] = 1'b1;

    for (genvar second = first + 1; second < 18; second++) begin : g_second
      localparam logic FIRST_SERVED = (first == 8) || ((second != 8) && (second != 17));

      logic first_ahead;

      always_ff @(posedge merge_clk or negedge rst_n) begin
        if (!rst_n) begin
          first_ahead <= 1'b0;
        end else if (store[first]) begin
          first_ahead <= store[second] && FIRST_SERVED;
        end else if (store[second]) begin
          first_ahead <= 1'b1;
        end
      end

      assign ahead[first][second] = first_ahead;
      assign ahead[second][first] = !first_ahead;
    end
  end

  always_comb begin
    for (int channel = 0; channel < 18; channel++) begin
      head[channel] = held[channel] && ((~held | ahead[channel]) == '1);
    end
  end

  assign take = (held != 18'd0) & (~out_valid | out_ready);
  assign take_mask = take ? head : 18'd0;
  assign store = arrival_valid & ~held;

  always_ff @(posedge merge_clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      held <= (held & ~take_mask) | store;
    end
  end

  always_ff @(posedge merge_clk) begin
    for (int channel = 0; channel < 18; channel++) begin
      if (store[channel]) begin
        held_index[channel] <= arrival_index;
        held_frac[channel] <= arrival_frac[channel];
      end
    end
  end

  // OUTPUT REGISTER
  logic [4:0]  head_channel;
  logic [47:0] head_time;

  always_comb begin
    head_channel = '0;
    head_time = '0;
    for (int channel = 0; channel < 18; channel++) begin
      if (head[channel]) begin
        head_channel = head_channel | 5'(channel);
        head_time = head_time | {held_index[channel], held_frac[channel]};
      end
    end
  end

  always_ff @(posedge merge_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= take | (out_valid & ~out_ready);
    end
  end

  always_ff @(posedge merge_clk) begin
    if (take) begin
      out_channel <= head_channel;
      out_time <= head_time;
    end
  end

  // OVERFLOW
  // An arrival whose channel still holds one is dropped. Drops are counted here and leave one
  // pulse per cycle. The hold-off allows each channel one arrival in 34 cycles, so the backlog
  // stays below 19.
  logic [4:0] dropped;
  logic [4:0] drop_backlog;
  logic [5:0] drop_total;

  always_comb begin
    dropped = 5'd0;
    for (int channel = 0; channel < 18; channel++) begin
      dropped = dropped + 5'(arrival_valid[channel] && held[channel]);
    end
  end

  assign drop_total = 6'(drop_backlog) + 6'(dropped);

  always_ff @(posedge merge_clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= 1'b0;
      drop_backlog <= 5'd0;
    end else begin
      overflow <= drop_total != 6'd0;
      drop_backlog <= (drop_total != 6'd0) ? 5'(drop_total - 6'd1) : 5'd0;
    end
  end

  // GATE ENABLE
  assign activity = (arrival_next != 18'd0) || (arrival_valid != 18'd0) || (held != 18'd0) || out_valid
                    || (drop_backlog != 5'd0);

endmodule
