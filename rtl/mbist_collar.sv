// March C- engine and 16-bit signature register beside one SRAM.
module mbist_collar #(
  parameter int ADDR_W = 8,
  parameter int DATA_W = 64
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  output logic              done,
  output logic              fail,
  output logic [15:0]       signature,
  output logic              bist_men,
  output logic              bist_wen,
  output logic              bist_ren,
  output logic [ADDR_W-1:0] bist_addr,
  output logic [DATA_W-1:0] bist_din,
  input  logic [DATA_W-1:0] read_data
);

  localparam int SLICES = DATA_W / 16;
  localparam logic [ADDR_W-1:0] LAST_ADDR = {ADDR_W{1'b1}};

  // MARCH POSITION
  // next operation to issue
  logic              active;
  logic [2:0]        element;
  logic              second_operation;
  logic [ADDR_W-1:0] address;

  logic              operation_write;
  logic              operation_data;
  logic              two_operations;
  logic              descending;
  logic              next_descending;
  logic              last_address;

  // M0 and M5 have one operation, M1 to M4 a read then a write
  assign two_operations = (element != 3'd0) && (element != 3'd5);
  assign operation_write = (element == 3'd0) || second_operation;

  // writes and expected reads alternate with the element number
  assign operation_data = operation_write ? element[0] : ~element[0];
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign next_descending = (element == 3'd2) || (element == 3'd3);
  assign last_address = descending ? (address == '0) : (address == LAST_ADDR);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      element <= 3'd0;
      second_operation <= 1'b0;
      address <= '0;
    end else if (start) begin
      active <= 1'b1;
      element <= 3'd0;
      second_operation <= 1'b0;
      address <= '0;
    end else if (active) begin
      if (two_operations && !second_operation) begin
        second_operation <= 1'b1;
      end else begin
        second_operation <= 1'b0;
        if (last_address) begin
          element <= element + 3'd1;
          address <= next_descending ? LAST_ADDR : '0;
          if (element == 3'd5) begin
            active <= 1'b0;
          end
        end else if (descending) begin
          address <= address - 1'b1;
        end else begin
          address <= address + 1'b1;
        end
      end
    end
  end

  // MEMORY PORT
  logic data_bit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      data_bit <= 1'b0;
    end else begin
      bist_men <= active;
      bist_wen <= active && operation_write;
      bist_ren <= active && !operation_write;
      bist_addr <= address;
      data_bit <= operation_data;
    end
  end

  // During a read the data pins carry the expected word, which the macro ignores.
  assign bist_din = {DATA_W{data_bit}};

  // READ CHECK
  // The word of a read issued in cycle c sits in the wrapper's read register in cycle c + 2.
  logic [1:0] check_valid;
  logic [1:0] check_data;
  logic       compare;
  logic [DATA_W-1:0] expected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 2'b00;
      check_data <= 2'b00;
    end else begin
      check_valid <= {check_valid[0], bist_ren};
      check_data <= {check_data[0], data_bit};
    end
  end

  assign compare = check_valid[1];
  assign expected = {DATA_W{check_data[1]}};

  // SIGNATURE
  // one step per slice, low slice first
  logic [15:0] signature_next;
  logic        feedback;

  always_comb begin
    signature_next = signature;
    feedback = 1'b0;
    for (int slice = 0; slice < SLICES; slice++) begin
      feedback = signature_next[15] ^ signature_next[11] ^ signature_next[8] ^ signature_next[6];
      signature_next = {signature_next[14:0], feedback} ^ read_data[16*slice +: 16];
    end
  end

  // RESULTS
  logic running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
      signature <= '0;
    end else if (start) begin
      running <= 1'b1;
      done <= 1'b0;
      fail <= 1'b0;
      signature <= '0;
    end else begin
      if (compare) begin
        signature <= signature_next;
        if (read_data != expected) begin
          fail <= 1'b1;
        end
      end
      if (running && !active && check_valid == 2'b00) begin
        running <= 1'b0;
        done <= 1'b1;
      end
    end
  end

endmodule
