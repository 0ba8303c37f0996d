`timescale 1ns/1ps
module mbist_collar_tb;

  logic clk;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  bit   inject = 1'b0;
  int   passed;
  int   failed;

  initial begin
    clk = 1'b0;
    forever #3.2258 clk = ~clk;
  end

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("FAIL %s", what);
    end
  endtask

  // REFERENCE
  function automatic logic [15:0] signature_step(input logic [15:0] signature, input logic [15:0] slice);
    return {signature[14:0], signature[15] ^ signature[11] ^ signature[8] ^ signature[6]} ^ slice;
  endfunction

  function automatic logic [15:0] march_signature(input int words, input int width);
    logic [15:0] signature;
    signature = '0;
    for (int element = 1; element <= 5; element++) begin
      for (int word = 0; word < words; word++) begin
        for (int part = 0; part < width / 16; part++) begin
          signature = signature_step(signature, (element % 2 == 0) ? 16'hFFFF : 16'h0000);
        end
      end
    end
    return signature;
  endfunction

  // Operation n of March C- on a memory of the given depth: {write, address, data bit}.
  function automatic logic [17:0] march_operation(input int depth, input int operation);
    int element;
    int position;
    int word;
    int step;
    if (operation < depth) begin
      return {1'b1, 16'(operation), 1'b0};
    end
    operation -= depth;
    element = 1 + operation / (2 * depth);
    position = operation % (2 * depth);
    if (element == 5) begin
      return {1'b0, 16'(operation - 8 * depth), 1'b0};
    end
    word = position / 2;
    step = position % 2;
    if (element == 3 || element == 4) begin
      word = depth - 1 - word;
    end
    return {step == 1, 16'(word), (step == 1) ? element[0] : ~element[0]};
  endfunction

  // ONE COLLAR PER MACRO SHAPE
  // The memory model reads into its output latch on one edge and the wrapper's register takes it on the next.
  for (genvar shape = 0; shape < 3; shape++) begin : g_shape
    localparam int ADDR_W = (shape == 0) ? 6 : 8;
    localparam int DATA_W = (shape == 2) ? 16 : 64;
    localparam int DEPTH = 1 << ADDR_W;

    logic              done;
    logic              fail;
    logic [15:0]       signature;
    logic              men;
    logic              wen;
    logic              ren;
    logic [ADDR_W-1:0] addr;
    logic [DATA_W-1:0] din;
    logic [DATA_W-1:0] memory [DEPTH];
    logic [DATA_W-1:0] macro_out;
    logic [DATA_W-1:0] read_data;
    int                operations;
    int                order_errors;

    mbist_collar #(
      .ADDR_W(ADDR_W),
      .DATA_W(DATA_W)
    ) u_collar (
      .clk(clk),
      .rst_n(rst_n),
      .start(start),
      .done(done),
      .fail(fail),
      .signature(signature),
      .bist_men(men),
      .bist_wen(wen),
      .bist_ren(ren),
      .bist_addr(addr),
      .bist_din(din),
      .read_data(read_data)
    );

    // With inject set, every read of address 5 returns the inverted word, a solid wrong word as in DR-4.
    always @(posedge clk) begin
      if (men && wen) begin
        memory[addr] <= din;
      end
      if (men && ren) begin
        macro_out <= (inject && addr == 5) ? ~memory[addr] : memory[addr];
      end
      read_data <= macro_out;
    end

    logic [17:0] expected;

    assign expected = march_operation(DEPTH, operations);

    always @(posedge clk) begin
      if (start) begin
        operations <= 0;
        order_errors <= 0;
      end else if (men) begin
        if (wen !== expected[17] || ren !== !expected[17] || addr !== ADDR_W'(expected[16:1])
            || din !== {DATA_W{expected[0]}}) begin
          order_errors <= order_errors + 1;
        end
        operations <= operations + 1;
      end
    end
  end

  task automatic run(input string name, input bit fault);
    int          cycles;
    logic [15:0] held;
    inject = fault;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles = 0;
    while (!(g_shape[0].done && g_shape[1].done && g_shape[2].done) && cycles < 3000) begin
      @(negedge clk);
      cycles++;
    end
    check(cycles >= 2560 && cycles < 2570, $sformatf("%s: all collars done in %0d cycles", name, cycles));
    check(g_shape[0].operations == 640 && g_shape[1].operations == 2560 && g_shape[2].operations == 2560,
          $sformatf("%s: operation counts", name));
    check(g_shape[0].order_errors == 0 && g_shape[1].order_errors == 0 && g_shape[2].order_errors == 0,
          $sformatf("%s: March C- order and data", name));
    check(!g_shape[0].men && !g_shape[1].men && !g_shape[2].men, $sformatf("%s: memory enables low", name));
    if (!fault) begin
      check(!g_shape[0].fail && !g_shape[1].fail && !g_shape[2].fail, $sformatf("%s: no fail flag", name));
      check(g_shape[0].signature == march_signature(64, 64), $sformatf("%s: 64x64 signature", name));
      check(g_shape[1].signature == march_signature(256, 64), $sformatf("%s: 256x64 signature", name));
      check(g_shape[2].signature == march_signature(256, 16), $sformatf("%s: 256x16 signature", name));
    end else begin
      check(g_shape[0].fail && g_shape[1].fail && g_shape[2].fail, $sformatf("%s: fail flags set", name));
      check(g_shape[0].signature != march_signature(64, 64), $sformatf("%s: 64x64 signature changed", name));
      check(g_shape[1].signature != march_signature(256, 64), $sformatf("%s: 256x64 signature changed", name));
      check(g_shape[2].signature != march_signature(256, 16), $sformatf("%s: 256x16 signature changed", name));
    end

    // results hold while the collars wait for the next start
    held = g_shape[1].signature;
    repeat (20) @(negedge clk);
    check(g_shape[1].done && g_shape[1].signature == held, $sformatf("%s: results held", name));
  endtask

  initial begin
    #20;
    rst_n = 1'b1;
    run("clean", 1'b0);
    run("inverted word", 1'b1);
    run("clean again", 1'b0);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #200us;
    $error("FAIL watchdog");
    $finish;
  end

endmodule
