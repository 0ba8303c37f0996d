// Four-phase register port on hclk with a qualified crossing to clk.
module host_port (
  input  logic        hclk,
  input  logic        host_rst_n,
  input  logic        core_rst_host_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        clk,
  input  logic        core_rst_n,
  output logic        cfg_req,
  output logic        cfg_write,
  output logic [11:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_done,
  input  logic [31:0] cfg_rdata
);

  // HOST SIDE
  // Either reset holds the host half, so reg_ack never rises while the core is in reset.
  logic port_rst_n;

  assign port_rst_n = host_rst_n & core_rst_host_n;

  logic        request;               // level to the core
  logic        request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic        acknowledge;           // level from the core
  logic        acknowledge_level;
  logic [31:0] response_data;         // held in clk while acknowledge is high

  // The synchronizer presets to 1, so after either reset a request waits for a low level really sampled from the core.
  sync_2ff #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_acknowledge_sync (
    .clk(hclk),
    .rst_n(port_rst_n),
    .d(acknowledge),
    .q(acknowledge_level)
  );

  always_ff @(posedge hclk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else if (!request && !reg_ack) begin
      if (reg_req && !acknowledge_level) begin
        request <= 1'b1;
      end
    end else if (request) begin
      if (acknowledge_level) begin
        request <= 1'b0;
        reg_ack <= 1'b1;
      end
    end else if (!reg_req) begin
      reg_ack <= 1'b0;
    end
  end

  // REQUEST FIELDS
  // No reset here. The core may still be taking these on the synchronized request when a host reset comes, so
  // they hold until the next request is taken, which needs the preset acknowledge level to have read low first.
  always_ff @(posedge hclk) begin
    if (!request && !reg_ack && reg_req && !acknowledge_level) begin
      request_write <= reg_write;
      request_addr <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge hclk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      reg_rdata <= '0;
    end else if (request && acknowledge_level) begin
      reg_rdata <= response_data;
    end
  end

  // CORE SIDE
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACK
  } core_state_t;

  core_state_t core_state;
  logic        request_level;
  logic        withdrawn;

  sync_2ff #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(request),
    .q(request_level)
  );

  // A request that falls while the core is busy was dropped by a host reset. Its access completes, but no
  // acknowledge is raised, so it cannot complete the host's next request.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_state <= CORE_IDLE;
      cfg_req <= 1'b0;
      withdrawn <= 1'b0;
      acknowledge <= 1'b0;
      response_data <= '0;
    end else begin
      cfg_req <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (request_level) begin
            core_state <= CORE_BUSY;
            cfg_req <= 1'b1;
            withdrawn <= 1'b0;
          end
        end
        CORE_BUSY: begin
          if (!request_level) begin
            withdrawn <= 1'b1;
          end
          if (cfg_done) begin
            if (withdrawn || !request_level) begin
              core_state <= CORE_IDLE;
            end else begin
              core_state <= CORE_ACK;
              acknowledge <= 1'b1;
              response_data <= cfg_rdata;
            end
          end
        end
        CORE_ACK: begin
          if (!request_level) begin
            core_state <= CORE_IDLE;
            acknowledge <= 1'b0;
          end
        end
        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  // Qualified by cfg_req, which follows the synchronized request.
  assign cfg_write = request_write;
  assign cfg_addr = request_addr;
  assign cfg_wdata = request_wdata;

endmodule
