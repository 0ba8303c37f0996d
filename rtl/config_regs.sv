// Configuration, status and counters, and the host's window into the tables.
module config_regs
  import btt_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   cfg_req,
  input  logic                   cfg_write,
  input  logic [11:0]            cfg_addr,
  input  logic [31:0]            cfg_wdata,
  output logic                   cfg_done,
  output logic [31:0]            cfg_rdata,
  output logic                   fit_enable,
  output logic                   index_enable,
  output logic                   tables_valid,
  output logic [17:0][9:0]       threshold,
  output logic [2:0]             cfd_delay,
  output logic [2:0]             cfd_fraction,
  output logic [7:0]             holdoff,
  output logic [23:0]            period_min,
  output logic [23:0]            period_max,
  output logic [23:0]            lock_tolerance,
  output logic [3:0]             guard_shift,
  output logic [1:0][7:0]        blade_count,
  output logic [1:0][15:0]       half_pitch,
  output logic [15:0][23:0]      probe_angle,
  input  logic                   tables_invalidate,
  input  logic [COUNTERS-1:0]    counter_event,
  input  logic [7:0]             status,
  output logic [LANES-1:0]       coef_tbl_req,
  output logic                   coef_tbl_write,
  output logic [7:0]             coef_tbl_addr,
  output logic [63:0]            coef_tbl_wdata,
  input  logic [LANES-1:0]       coef_tbl_ack,
  input  logic [LANES-1:0][63:0] coef_tbl_rdata,
  output logic                   angle_tbl_req,
  output logic                   angle_tbl_write,
  output logic [7:0]             angle_tbl_addr,
  output logic [15:0]            angle_tbl_wdata,
  input  logic                   angle_tbl_ack,
  input  logic [15:0]            angle_tbl_rdata,
  output logic                   result_tbl_req,
  output logic [7:0]             result_tbl_addr,
  input  logic                   result_tbl_ack,
  input  logic [63:0]            result_tbl_rdata,
  input  logic                   bist_hold,
  output logic                   mem_idle
);

  localparam int ORDERS_PER_LANE = ORDERS / LANES;
  localparam int LOCAL_ORDER_W = $clog2(ORDERS_PER_LANE);
  localparam int LANE_W = $clog2(LANES);

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    READ,
    TABLE
  } state_t;

  state_t state;

  // CLOCK GATE
  // Requests, counter events and the invalidate pulse come from units that never wait for this one. The
  // request and the events pass one register on the free clock, which opens the gate before they are
  // used. The invalidate pulse comes while bist_hold is up, which keeps the gate open.
  logic                config_clk;
  logic                clock_enable;
  logic                activity;
  logic                request;
  logic [COUNTERS-1:0] event_delayed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clock_enable <= 1'b0;
      request <= 1'b0;
      event_delayed <= '0;
    end else begin
      clock_enable <= activity;
      request <= cfg_req;
      event_delayed <= counter_event;
    end
  end

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  assign activity = cfg_req || request || (state != IDLE) || (|counter_event) || bist_hold;

  // REQUEST
  logic        write;
  logic [11:0] addr;
  logic [31:0] wdata;

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      write <= 1'b0;
      addr <= '0;
      wdata <= '0;
    end else if (request && state == IDLE) begin
      write <= cfg_write;
      addr <= cfg_addr;
      wdata <= cfg_wdata;
    end
  end

  // ADDRESS DECODE
  logic       low_page;
  logic       sel_coefficient;
  logic       sel_angle;
  logic       sel_result;
  logic       sel_probe_angle;
  logic       sel_threshold;
  logic       sel_counter;
  logic [4:0] threshold_index;
  logic       table_access;
  logic [4:0] order_index;               // order minus 1
  logic [LANE_W-1:0] lane;

  assign low_page = (addr[11:10] == 2'b00);
  assign sel_coefficient = (addr[11:10] == 2'b01);
  assign sel_angle = (addr[11:8] == 4'b1000);
  assign sel_result = (addr[11:9] == 3'b110);
  assign sel_probe_angle = low_page && (addr[9:4] == 6'h01);
  assign threshold_index = addr[4:0];
  assign sel_threshold = low_page && (addr[9:5] == 5'h01);
  assign sel_counter = low_page && (addr[9:4] == 6'h04);

  // half-0 coefficient writes only stage
  assign table_access = (sel_coefficient && !(write && !addr[0])) || sel_angle || (sel_result && !write);

  // lane and local order
  assign order_index = addr[8:4];
  assign lane = order_index[4 -: LANE_W];

  // TABLE REQUESTS
  logic [31:0] register_rdata;
  logic [31:0] staged;
  logic [31:0] table_rdata;
  logic        table_ack;

  assign coef_tbl_write = write;
  assign coef_tbl_addr = 8'({addr[9], order_index[LOCAL_ORDER_W-1:0], addr[3:1]});
  assign coef_tbl_wdata = {wdata, staged};
  assign angle_tbl_write = write;
  assign angle_tbl_addr = addr[7:0];
  assign angle_tbl_wdata = wdata[15:0];
  assign result_tbl_addr = addr[8:1];

  assign table_ack = (|coef_tbl_ack) || angle_tbl_ack || result_tbl_ack;

  // A request raised before the hold completes, so the idle flag waits for its acknowledge.
  assign mem_idle = !(|coef_tbl_req) && !angle_tbl_req && !result_tbl_req;

  always_comb begin
    table_rdata = '0;
    if (sel_angle) begin
      table_rdata = {16'h0000, angle_tbl_rdata};
    end else if (sel_result) begin
      table_rdata = addr[0] ? result_tbl_rdata[63:32] : result_tbl_rdata[31:0];
    end else begin
      table_rdata = addr[0] ? coef_tbl_rdata[lane][63:32] : coef_tbl_rdata[lane][31:0];
    end
  end

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      coef_tbl_req <= '0;
      angle_tbl_req <= 1'b0;
      result_tbl_req <= 1'b0;
      cfg_done <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_done <= 1'b0;
      case (state)
        IDLE: begin
          if (request) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (!table_access) begin
            state <= READ;
          end else if (!bist_hold) begin
            state <= TABLE;
            for (int index = 0; index < LANES; index++) begin
              coef_tbl_req[index] <= sel_coefficient && (lane == LANE_W'(index));
            end
            angle_tbl_req <= sel_angle;
            result_tbl_req <= sel_result;
          end
        end
        READ: begin
          state <= IDLE;
          cfg_done <= 1'b1;
          cfg_rdata <= write ? '0 : register_rdata;
        end
        TABLE: begin
          if (table_ack) begin
            state <= IDLE;
            coef_tbl_req <= '0;
            angle_tbl_req <= 1'b0;
            result_tbl_req <= 1'b0;
            cfg_done <= 1'b1;
            cfg_rdata <= write ? '0 : table_rdata;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // REGISTER WRITES
  logic register_write;

  assign register_write = (state == DECODE) && write;

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_enable <= 1'b0;
      index_enable <= 1'b0;
      cfd_delay <= 3'd2;
      cfd_fraction <= 3'd4;
      holdoff <= 8'd32;
      period_min <= 24'd64_000;
      period_max <= 24'd8_200_000;
      lock_tolerance <= 24'h03_0000;
      guard_shift <= 4'd8;
      blade_count <= {8'd128, 8'd128};
      half_pitch <= {16'd256, 16'd256};
      staged <= '0;
    end else if (register_write) begin
      case (addr)
        REG_CONTROL: begin
          fit_enable <= wdata[0];
          index_enable <= wdata[1];
        end
        REG_CFD: begin
          cfd_delay <= wdata[2:0];
          cfd_fraction <= wdata[6:4];
          holdoff <= wdata[15:8];
        end
        REG_PERIOD_MIN: period_min <= wdata[23:0];
        REG_PERIOD_MAX: period_max <= wdata[23:0];
        REG_LOCK_TOLERANCE: lock_tolerance <= wdata[23:0];
        REG_GUARD_SHIFT: guard_shift <= wdata[3:0];
        REG_BLADE_COUNT: blade_count <= wdata[15:0];
        REG_HALF_PITCH_0: half_pitch[0] <= wdata[15:0];
        REG_HALF_PITCH_1: half_pitch[1] <= wdata[15:0];
        default: begin
          if (sel_coefficient && !addr[0]) begin
            staged <= wdata;
          end
        end
      endcase
    end
  end

  // The invalidate pulse wins over a host write in the same cycle because the run has cleared the tables.
  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      tables_valid <= 1'b0;
    end else if (tables_invalidate) begin
      tables_valid <= 1'b0;
    end else if (register_write && addr == REG_TABLES_VALID) begin
      tables_valid <= wdata[0];
    end
  end

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_angle <= '0;
    end else if (register_write && sel_probe_angle) begin
      probe_angle[addr[3:0]] <= wdata[23:0];
    end
  end

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= {CHANNELS{10'h3FF}};
    end else if (register_write && sel_threshold) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (threshold_index == 5'(channel)) begin
          threshold[channel] <= wdata[9:0];
        end
      end
    end
  end

  // EVENT COUNTERS
  // An event in the cycle of a clearing write is counted, so none is lost.
  logic [15:0] counter [COUNTERS];

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic clear;

    assign clear = register_write && sel_counter && (addr[3:0] == 4'(index));

    always_ff @(posedge config_clk or negedge rst_n) begin
      if (!rst_n) begin
        counter[index] <= '0;
      end else if (clear) begin
        counter[index] <= {15'd0, event_delayed[index]};
      end else if (event_delayed[index] && counter[index] != 16'hFFFF) begin
        counter[index] <= counter[index] + 16'd1;
      end
    end
  end

  // REGISTER READS
  // The read mux spans registers from the whole die, so it is split: each group is
  // registered in DECODE next to its registers, and READ picks the group.
  logic [31:0] fixed_rdata;
  logic [31:0] probe_rdata;
  logic [31:0] threshold_rdata;
  logic [31:0] counter_rdata;
  logic [31:0] fixed_rdata_q;
  logic [31:0] probe_rdata_q;
  logic [31:0] threshold_rdata_q;
  logic [31:0] counter_rdata_q;

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      fixed_rdata_q <= '0;
      probe_rdata_q <= '0;
      threshold_rdata_q <= '0;
      counter_rdata_q <= '0;
    end else if (state == DECODE) begin
      fixed_rdata_q <= fixed_rdata;
      probe_rdata_q <= probe_rdata;
      threshold_rdata_q <= threshold_rdata;
      counter_rdata_q <= counter_rdata;
    end
  end

  assign register_rdata = fixed_rdata_q | probe_rdata_q | threshold_rdata_q | counter_rdata_q;

  always_comb begin
    probe_rdata = '0;
    threshold_rdata = '0;
    counter_rdata = '0;
    if (sel_probe_angle) begin
      probe_rdata = {8'd0, probe_angle[addr[3:0]]};
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (sel_threshold && threshold_index == 5'(channel)) begin
        threshold_rdata = {22'd0, threshold[channel]};
      end
    end
    for (int index = 0; index < COUNTERS; index++) begin
      if (sel_counter && addr[3:0] == 4'(index)) begin
        counter_rdata = {16'd0, counter[index]};
      end
    end
  end

  always_comb begin
    fixed_rdata = '0;
    case (addr)
      REG_ID: fixed_rdata = DEVICE_ID;
      REG_CONTROL: fixed_rdata = {30'd0, index_enable, fit_enable};
      REG_TABLES_VALID: fixed_rdata = {31'd0, tables_valid};
      REG_STATUS: fixed_rdata = {24'd0, status};
      REG_CFD: fixed_rdata = {16'd0, holdoff, 1'b0, cfd_fraction, 1'b0, cfd_delay};
      REG_PERIOD_MIN: fixed_rdata = {8'd0, period_min};
      REG_PERIOD_MAX: fixed_rdata = {8'd0, period_max};
      REG_LOCK_TOLERANCE: fixed_rdata = {8'd0, lock_tolerance};
      REG_GUARD_SHIFT: fixed_rdata = {28'd0, guard_shift};
      REG_BLADE_COUNT: fixed_rdata = {16'd0, blade_count};
      REG_HALF_PITCH_0: fixed_rdata = {16'd0, half_pitch[0]};
      REG_HALF_PITCH_1: fixed_rdata = {16'd0, half_pitch[1]};
      default: begin
        fixed_rdata = '0;
      end
    endcase
  end

endmodule
