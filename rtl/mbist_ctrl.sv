// Memory BIST sequencing: quiesce, BIST enable, collar start and results.
module mbist_ctrl #(
  parameter int NUM_SRAMS = 18
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       start_request,
  output logic                       done,
  output logic                       running,
  output logic                       bist_clk,
  output logic                       bist_hold,
  input  logic [5:0]                 mem_idle,
  output logic                       bist_en,
  output logic                       bist_start,
  input  logic [NUM_SRAMS-1:0]       sram_done,
  input  logic [NUM_SRAMS-1:0]       sram_fail,
  input  logic [NUM_SRAMS-1:0][15:0] sram_signature,
  output logic [NUM_SRAMS-1:0]       fail,
  output logic [NUM_SRAMS-1:0][15:0] signature,
  output logic                       tables_invalidate
);

  typedef enum logic [2:0] {
    IDLE,
    QUIESCE,
    ENABLE,
    START,
    RUN,
    SETTLE,
    FINISHED
  } state_t;

  state_t state;

  // START LEVEL
  // The synchronizer and its edge registers preset to 1, so a run needs a low level seen after the core reset.
  // They run on the free clock, and the sequence sees each rise one cycle after the gate has been opened for it.
  logic start_level;
  logic start_previous;
  logic start_older;
  logic start_edge;                         // rise seen on the free clock
  logic start_rise;                         // the same rise a cycle later

  sync_2ff #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_start_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(start_request),
    .q(start_level)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_previous <= 1'b1;
      start_older <= 1'b1;
    end else begin
      start_previous <= start_level;
      start_older <= start_previous;
    end
  end

  assign start_edge = start_level && !start_previous;
  assign start_rise = start_previous && !start_older;

  // CLOCK GATE
  // Between runs the gate opens only for a start and for the fall of the level that ends a run.
  logic control_clk;
  logic control_enable;
  logic activity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_enable <= 1'b0;
    end else begin
      control_enable <= activity;
    end
  end

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(control_enable),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  assign activity = start_edge || start_rise || !(state == IDLE || state == FINISHED)
                    || (state == FINISHED && !start_level);

  // QUIESCE AND COMPLETION
  // The flags come from across the die and are registered first. Each is sampled only in the state that uses
  // it, to avoid taking a flag from before the hold or from the last run.
  logic all_idle;
  logic all_done;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      all_idle <= 1'b0;
      all_done <= 1'b0;
    end else begin
      all_idle <= (state == QUIESCE) && (&mem_idle);
      all_done <= (state == RUN) && (&sram_done);
    end
  end

  // SEQUENCE
  logic clock_enable;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      bist_hold <= 1'b0;
      bist_en <= 1'b0;
      bist_start <= 1'b0;
      clock_enable <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
      tables_invalidate <= 1'b0;
    end else begin
      bist_start <= 1'b0;
      tables_invalidate <= 1'b0;
      case (state)
        IDLE: begin
          if (start_rise) begin
            state <= QUIESCE;
            bist_hold <= 1'b1;
            running <= 1'b1;
          end
        end
        QUIESCE: begin
          if (all_idle) begin
            state <= ENABLE;
            bist_en <= 1'b1;
            clock_enable <= 1'b1;
          end
        end
        ENABLE: begin
          state <= START;
          bist_start <= 1'b1;
        end
        START: begin
          state <= RUN;
        end
        // The invalidate pulse leads the release by a cycle, so TABLES_VALID
        // is already clear when the first unit sees the hold low.
        RUN: begin
          if (all_done) begin
            state <= SETTLE;
            bist_en <= 1'b0;
            clock_enable <= 1'b0;
            tables_invalidate <= 1'b1;
          end
        end
        SETTLE: begin
          state <= FINISHED;
          bist_hold <= 1'b0;
          running <= 1'b0;
          done <= 1'b1;
        end
        FINISHED: begin
          if (!start_level) begin
            state <= IDLE;
            done <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // RESULTS FOR THE TAP
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
      signature <= '0;
    end else if (state == RUN && all_done) begin
      fail <= sram_fail;
      signature <= sram_signature;
    end
  end

  // COLLAR CLOCK
  // The collar clock stops between runs, which keeps each collar's signature and flags.
  clock_gate u_collar_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(bist_clk)
  );

endmodule
