`timescale 1ns / 1ps

module host_port_tb;

  import btt_pkg::*;

  localparam int LANES = 4;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hrst_n = 1'b0;

  always #3.2258 clk = !clk;
  always #10 hclk = !hclk;

  // RESETS
  logic core_rst_n;
  logic host_rst_n;
  logic core_rst_host_n;

  reset_sync u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(1'b0),
    .rst_n_out(core_rst_n)
  );

  reset_sync u_host_reset (
    .clk(hclk),
    .rst_n_in(hrst_n),
    .test_mode(1'b0),
    .rst_n_out(host_rst_n)
  );

  reset_sync u_core_reset_host (
    .clk(hclk),
    .rst_n_in(rst_n),
    .test_mode(1'b0),
    .rst_n_out(core_rst_host_n)
  );

  // PORT AND REGISTERS
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        cfg_req;
  logic        cfg_write;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_done;
  logic [31:0] cfg_rdata;

  host_port dut (
    .hclk(hclk),
    .host_rst_n(host_rst_n),
    .core_rst_host_n(core_rst_host_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk(clk),
    .core_rst_n(core_rst_n),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_done(cfg_done),
    .cfg_rdata(cfg_rdata)
  );

  logic                   fit_enable;
  logic                   index_enable;
  logic                   tables_valid;
  logic [17:0][9:0]       threshold;
  logic [2:0]             cfd_delay;
  logic [2:0]             cfd_fraction;
  logic [7:0]             holdoff;
  logic [23:0]            period_min;
  logic [23:0]            period_max;
  logic [23:0]            lock_tolerance;
  logic [3:0]             guard_shift;
  logic [1:0][7:0]        blade_count;
  logic [1:0][15:0]       half_pitch;
  logic [15:0][23:0]      probe_angle;
  logic [LANES-1:0]       coef_tbl_req;
  logic                   coef_tbl_write;
  logic [7:0]             coef_tbl_addr;
  logic [63:0]            coef_tbl_wdata;
  logic                   angle_tbl_req;
  logic                   angle_tbl_write;
  logic [7:0]             angle_tbl_addr;
  logic [15:0]            angle_tbl_wdata;
  logic                   result_tbl_req;
  logic [7:0]             result_tbl_addr;
  logic                   mem_idle;

  config_regs #(
    .LANES(LANES)
  ) u_config (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(1'b0),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_done(cfg_done),
    .cfg_rdata(cfg_rdata),
    .fit_enable(fit_enable),
    .index_enable(index_enable),
    .tables_valid(tables_valid),
    .threshold(threshold),
    .cfd_delay(cfd_delay),
    .cfd_fraction(cfd_fraction),
    .holdoff(holdoff),
    .period_min(period_min),
    .period_max(period_max),
    .lock_tolerance(lock_tolerance),
    .guard_shift(guard_shift),
    .blade_count(blade_count),
    .half_pitch(half_pitch),
    .probe_angle(probe_angle),
    .tables_invalidate(1'b0),
    .counter_event('0),
    .status(8'd0),
    .coef_tbl_req(coef_tbl_req),
    .coef_tbl_write(coef_tbl_write),
    .coef_tbl_addr(coef_tbl_addr),
    .coef_tbl_wdata(coef_tbl_wdata),
    .coef_tbl_ack('0),
    .coef_tbl_rdata('0),
    .angle_tbl_req(angle_tbl_req),
    .angle_tbl_write(angle_tbl_write),
    .angle_tbl_addr(angle_tbl_addr),
    .angle_tbl_wdata(angle_tbl_wdata),
    .angle_tbl_ack(1'b0),
    .angle_tbl_rdata('0),
    .result_tbl_req(result_tbl_req),
    .result_tbl_addr(result_tbl_addr),
    .result_tbl_ack(1'b0),
    .result_tbl_rdata('0),
    .bist_hold(1'b0),
    .mem_idle(mem_idle)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(string what, logic ok);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // HOST ACCESS
  // Inputs change on the falling edge of hclk, so the next rising edge takes the request.
  task automatic host_access(input logic write, input logic [11:0] addr, input logic [31:0] data,
                             output logic [31:0] read_data);
    @(negedge hclk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    do begin
      @(negedge hclk);
    end while (!reg_ack);
    read_data = reg_rdata;
    reg_req = 1'b0;
    do begin
      @(negedge hclk);
    end while (reg_ack);
  endtask

  task automatic host_read(input logic [11:0] addr, output logic [31:0] read_data);
    host_access(1'b0, addr, '0, read_data);
  endtask

  task automatic host_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] ignored;
    host_access(1'b1, addr, data, ignored);
  endtask

  // A write whose request is taken at an hclk edge, then hrst_n asserted the given time after that edge. The host
  // drops the request with the reset, as a host in reset does.
  task automatic write_into_host_reset(input logic [11:0] addr, input logic [31:0] data, input realtime delay,
                                       input realtime low_time);
    @(negedge hclk);
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = addr;
    reg_wdata = data;
    @(posedge hclk);
    #(delay);
    hrst_n = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    #(low_time);
    hrst_n = 1'b1;
    repeat (40) @(posedge clk);
  endtask

  // The access counter sees every core access, so a lost write shows as a read of address 0.
  int core_accesses = 0;
  int wrong_accesses = 0;
  logic [11:0] expected_addr;
  logic [31:0] expected_wdata;
  bit watching = 1'b0;

  always @(posedge clk) begin
    if (u_config.request && u_config.state == 0) begin
      core_accesses++;
      if (watching && (cfg_write !== 1'b1 || cfg_addr !== expected_addr || cfg_wdata !== expected_wdata)) begin
        wrong_accesses++;
        $display("core access at %0t: write %b addr %03h data %08h", $realtime, cfg_write, cfg_addr, cfg_wdata);
      end
    end
  end

  initial begin
    logic [31:0] data;
    logic [31:0] previous;
    int accesses;

    #100;
    rst_n = 1'b1;
    hrst_n = 1'b1;
    repeat (10) @(posedge hclk);

    // PLAIN ACCESSES
    host_read(REG_ID, data);
    check($sformatf("ID reads %08h", data), data == 32'h4254_5401);
    host_write(REG_GUARD_SHIFT, 32'd5);
    host_read(REG_GUARD_SHIFT, data);
    check($sformatf("GUARD_SHIFT reads %0d after a write of 5", data), data == 32'd5);

    // WRITE IN THE CORE WHEN HRST_N FALLS
    // 20 to 25 ns after the taking edge the request has passed its synchronizer, so the write must land.
    for (int delay = 20; delay <= 25; delay++) begin
      for (int low_time = 40; low_time <= 50; low_time += 5) begin
        logic [3:0] value;
        value = 4'((delay + low_time) % 7 + 2);
        if (value == guard_shift) begin
          value = value + 4'd1;
        end
        expected_addr = REG_GUARD_SHIFT;
        expected_wdata = 32'(value);
        watching = 1'b1;
        write_into_host_reset(REG_GUARD_SHIFT, 32'(value), delay * 1ns, low_time * 1ns);
        watching = 1'b0;
        host_read(REG_GUARD_SHIFT, data);
        check($sformatf("GUARD_SHIFT reads %0d, %0d written, hrst_n %0d ns after the edge for %0d ns", data, value,
                        delay, low_time), data == 32'(value) && guard_shift == value);
      end
    end

    // WHOLE OR NOT AT ALL
    // Over the whole transfer a write either lands whole or is dropped before the core, and no other register
    // changes. Each trial writes THRESHOLD[3] with CONTROL and CFD watched.
    host_write(REG_CONTROL, 32'h0);
    for (int delay = 1; delay <= 60; delay++) begin
      logic [31:0] value;
      logic [31:0] control;
      logic [31:0] cfd;
      host_read(REG_THRESHOLD + 12'd3, previous);
      value = 32'((delay * 37 + 101) % 1024);
      if (value == previous) begin
        value = value ^ 32'h155;
      end
      accesses = core_accesses;
      expected_addr = REG_THRESHOLD + 12'd3;
      expected_wdata = value;
      watching = 1'b1;
      write_into_host_reset(REG_THRESHOLD + 12'd3, value, delay * 1ns, 45ns);
      watching = 1'b0;
      host_read(REG_THRESHOLD + 12'd3, data);
      host_read(REG_CONTROL, control);
      host_read(REG_CFD, cfd);
      check($sformatf("THRESHOLD[3] reads %03h, %03h written over %03h, hrst_n %0d ns after the edge", data, value,
                      previous, delay),
            (core_accesses == accesses + 4 && data == value) || (core_accesses == accesses + 3 && data == previous));
      check($sformatf("CONTROL %08h and CFD %08h unchanged, hrst_n %0d ns after the edge", control, cfd, delay),
            control == 32'h0 && cfd == 32'h0000_2042);
    end
    check($sformatf("%0d core accesses with wrong fields", wrong_accesses), wrong_accesses == 0);

    // THE PORT AFTERWARDS
    host_read(REG_ID, data);
    check($sformatf("ID reads %08h after the resets", data), data == 32'h4254_5401);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #200_000;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
