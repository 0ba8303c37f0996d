`timescale 1ns / 1ps

module config_regs_tb;

  import btt_pkg::*;

  localparam int LANES = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #3.2258 clk = !clk;

  logic                   cfg_req = 1'b0;
  logic                   cfg_write = 1'b0;
  logic [11:0]            cfg_addr = '0;
  logic [31:0]            cfg_wdata = '0;
  logic                   cfg_done;
  logic [31:0]            cfg_rdata;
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
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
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

  // One access as the host port makes it: a single-cycle request, then wait for done
  task automatic access(logic write, logic [11:0] addr, logic [31:0] data, output logic [31:0] read_data);
    @(negedge clk);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = data;
    @(negedge clk);
    cfg_req = 1'b0;
    do begin
      @(posedge clk);
    end while (!cfg_done);
    read_data = cfg_rdata;
  endtask

  initial begin
    logic [31:0] data;

    // RESET VALUES
    repeat (2) @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    check("PERIOD_MIN output after reset", period_min == 24'd64_000);
    check("PERIOD_MAX output after reset", period_max == 24'd8_200_000);
    check("LOCK_TOLERANCE output after reset", lock_tolerance == 24'h03_0000);
    access(1'b0, REG_PERIOD_MIN, '0, data);
    check($sformatf("PERIOD_MIN reads %0d after reset", data), data == 32'd64_000);
    access(1'b0, REG_PERIOD_MAX, '0, data);
    check($sformatf("PERIOD_MAX reads %0d after reset", data), data == 32'd8_200_000);
    access(1'b0, REG_LOCK_TOLERANCE, '0, data);
    check($sformatf("LOCK_TOLERANCE reads %h after reset", data), data == 32'h0003_0000);

    // WRITE AND RESET AGAIN
    access(1'b1, REG_PERIOD_MAX, 32'hFF7F_FFFF, data);
    access(1'b0, REG_PERIOD_MAX, '0, data);
    check($sformatf("PERIOD_MAX keeps 24 bits (%h)", data), data == 32'h007F_FFFF && period_max == 24'h7F_FFFF);
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    access(1'b0, REG_PERIOD_MAX, '0, data);
    check($sformatf("PERIOD_MAX reads %0d after a second reset", data), data == 32'd8_200_000);

    // LOCK WINDOW FIELDS
    access(1'b1, REG_LOCK_TOLERANCE, 32'hFFFF_FFFF, data);
    access(1'b0, REG_LOCK_TOLERANCE, '0, data);
    check($sformatf("LOCK_TOLERANCE keeps 24 bits (%h)", data),
          data == 32'h00FF_FFFF && lock_tolerance == 24'hFF_FFFF);
    access(1'b1, REG_LOCK_TOLERANCE, 32'h5AA5_C35A, data);
    access(1'b0, REG_LOCK_TOLERANCE, '0, data);
    check($sformatf("LOCK_TOLERANCE reads %h, RELATIVE A5 and ABSOLUTE C35A written", data),
          data == 32'h00A5_C35A && lock_tolerance[23:16] == 8'hA5 && lock_tolerance[15:0] == 16'hC35A);
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    access(1'b0, REG_LOCK_TOLERANCE, '0, data);
    check($sformatf("LOCK_TOLERANCE reads %h after a third reset", data),
          data == 32'h0003_0000 && lock_tolerance == 24'h03_0000);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #100_000;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
