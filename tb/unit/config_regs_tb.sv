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
  logic                   angle_tbl_ack;
  logic [15:0]            angle_tbl_rdata;
  logic                   tables_invalidate;
  logic                   bist_hold;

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
    .tables_invalidate(tables_invalidate),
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
    .angle_tbl_ack(angle_tbl_ack),
    .angle_tbl_rdata(angle_tbl_rdata),
    .result_tbl_req(result_tbl_req),
    .result_tbl_addr(result_tbl_addr),
    .result_tbl_ack(1'b0),
    .result_tbl_rdata('0),
    .bist_hold(bist_hold),
    .mem_idle(mem_idle)
  );

  // BIST CONTROL AND BLADE-ANGLE TABLE
  // The blade-angle SRAM is the only memory, so the other units' idle flags stand high.
  logic        start_request = 1'b0;
  logic        bist_done;
  logic        bist_running;
  logic        bist_clk;
  logic        bist_en;
  logic        bist_start;
  logic        indexer_idle;
  logic        sram_done;
  logic        sram_fail;
  logic [15:0] sram_signature;

  mbist_ctrl #(
    .NUM_SRAMS(1)
  ) bist (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .start_request(start_request),
    .done(bist_done),
    .running(bist_running),
    .bist_clk(bist_clk),
    .bist_hold(bist_hold),
    .mem_idle({mem_idle, 4'b1111, indexer_idle}),
    .bist_en(bist_en),
    .bist_start(bist_start),
    .sram_done(sram_done),
    .sram_fail(sram_fail),
    .sram_signature(sram_signature),
    .fail(),
    .signature(),
    .tables_invalidate(tables_invalidate)
  );

  blade_indexer indexer (
    .clk(clk),
    .bist_clk(bist_clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .arr_valid(1'b0),
    .arr_channel('0),
    .arr_time('0),
    .arr_ready(),
    .sample_count('0),
    .index_enable(index_enable),
    .tables_valid(tables_valid),
    .period_min(period_min),
    .period_max(period_max),
    .lock_tolerance(lock_tolerance),
    .guard_shift(guard_shift),
    .blade_count(blade_count),
    .half_pitch(half_pitch),
    .probe_angle(probe_angle),
    .defl_req(),
    .defl_write(),
    .defl_sram(),
    .defl_half(),
    .defl_addr(),
    .defl_wdata(),
    .defl_rdata('0),
    .defl_rvalid(1'b0),
    .store_busy(1'b0),
    .sweep_valid(),
    .sweep_stage(),
    .sweep_parity(),
    .sweep_period(),
    .sweep_period_change(),
    .sweep_ready(1'b1),
    .angle_req(1'b0),
    .angle_addr('0),
    .angle_data(),
    .angle_valid(),
    .tbl_req(angle_tbl_req),
    .tbl_write(angle_tbl_write),
    .tbl_addr(angle_tbl_addr),
    .tbl_wdata(angle_tbl_wdata),
    .tbl_ack(angle_tbl_ack),
    .tbl_rdata(angle_tbl_rdata),
    .opr_reject(),
    .lock_loss(),
    .revolution_done(),
    .locked(),
    .duplicate(),
    .unmatched(),
    .bist_hold(bist_hold),
    .mem_idle(indexer_idle),
    .clock_active(),
    .bist_en(bist_en),
    .bist_start(bist_start),
    .bist_done(sram_done),
    .bist_fail(sram_fail),
    .bist_signature(sram_signature)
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

  // TABLES_VALID AT THE RELEASE
  // In the first cycle with the hold low, every unit must already see TABLES_VALID clear.
  logic hold_before = 1'b0;
  int   releases = 0;

  always @(negedge clk) begin
    if (hold_before && !bist_hold) begin
      releases++;
      check($sformatf("TABLES_VALID clear in the first cycle after the hold, release %0d", releases), !tables_valid);
    end
    hold_before = bist_hold;
  end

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

  // One access taken lead cycles before start rises (after it for a negative lead), then start cleared once done
  // rises. The cycles of the answer and of done are counted from the request, -1 when they never came.
  task automatic access_at_start(input logic write, input logic [11:0] addr, input logic [31:0] data, input int lead,
                                 output logic [31:0] read_data, output int answer_cycle, output int done_cycle);
    answer_cycle = -1;
    done_cycle = -1;
    for (int step = (lead < 0) ? lead : 0; step < 4000; step++) begin
      @(negedge clk);
      if (step == 0) begin
        cfg_req = 1'b1;
        cfg_write = write;
        cfg_addr = addr;
        cfg_wdata = data;
      end else if (step == 1) begin
        cfg_req = 1'b0;
      end
      if (step == lead) begin
        start_request = 1'b1;
      end
      @(posedge clk);
      if (cfg_done && (answer_cycle < 0)) begin
        answer_cycle = step;
        read_data = cfg_rdata;
      end
      if (bist_done && (done_cycle < 0)) begin
        done_cycle = step;
      end
      if ((answer_cycle >= 0) && (done_cycle >= 0)) begin
        break;
      end
    end
    start_request = 1'b0;
    cfg_req = 1'b0;
    repeat (8) @(negedge clk);
    check("done falls after start", !bist_done);

    // A hung port or run is left by a core reset, so the next trial starts clean
    if ((answer_cycle < 0) || (done_cycle < 0)) begin
      rst_n = 1'b0;
      repeat (2) @(negedge clk);
      rst_n = 1'b1;
      repeat (3) @(negedge clk);
    end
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

    // BLADE-ANGLE ACCESS AT A BIST START
    // The access is taken from 6 cycles after start rises to 10 cycles before it, which covers a table request
    // raised before the hold, with it, and held back by it. The access is answered, before the run with the
    // word written ahead of it or after the run with the 0 that March C- leaves, and the run ends.
    for (int lead = -6; lead <= 10; lead++) begin
      for (int write = 0; write < 2; write++) begin
        logic [11:0] addr;
        logic [31:0] word;
        int          answer_cycle;
        int          done_cycle;
        addr = 12'h800 + 12'((lead + 6) * 2 + write);
        word = 32'h0000_5A00 + 32'((lead + 6) * 2 + write);
        access(1'b1, addr, word, data);
        access(1'b1, REG_TABLES_VALID, 32'd1, data);
        check("TABLES_VALID set before the run", tables_valid);
        access_at_start(write[0], addr, 32'h0000_C3C3, lead, data, answer_cycle, done_cycle);
        check($sformatf("%s of %h taken %0d cycles before start: answered at %0d, done at %0d",
                        write ? "write" : "read", addr, lead, answer_cycle, done_cycle),
              (answer_cycle >= 0) && (done_cycle >= 0) && (done_cycle < lead + 3000));
        if (!write && (answer_cycle >= 0)) begin
          check($sformatf("read of %h answered at %0d, done at %0d, returns %h", addr, answer_cycle, done_cycle, data),
                data == ((answer_cycle < done_cycle) ? word : 32'd0));
        end
        check("TABLES_VALID clear after the run", !tables_valid);
      end
    end
    check($sformatf("%0d hold releases seen", releases), releases == 34);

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
