module reg_port (
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request,
  output logic        request_we,
  output logic [7:0]  request_addr,
  output logic [31:0] request_wdata,
  input  logic        core_ack,
  input  logic        core_alive,
  input  logic [31:0] core_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    ACKED,
    RELEASE
  } state_t;

  state_t     state;
  logic       handshake_rst_n;
  logic       reg_req_q;
  logic       ack_sync;
  logic       alive_sync;
  logic       accept;
  logic       payload_clk;
  logic       rdata_clk;

  // a core reset also clears the handshake, at once, so that no acknowledge from before it reaches the host
  // and a request still held is performed again once the core is out of reset
  assign handshake_rst_n = rst_n & core_rst_n;

  // a stale acknowledge reads as busy until the synchroniser has refilled after reset
  mrm_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_ack_sync (
    .clk(reg_clk),
    .rst_n(handshake_rst_n),
    .async_in(core_ack),
    .sync_out(ack_sync)
  );

  mrm_sync u_alive_sync (
    .clk(reg_clk),
    .rst_n(handshake_rst_n),
    .async_in(core_alive),
    .sync_out(alive_sync)
  );

  // payload held for the core, never reset
  mrm_clock_gate u_payload_gate (
    .clk(reg_clk),
    .enable(state == IDLE && !ack_sync),
    .test_enable(scan_en),
    .gated_clk(payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    request_we <= reg_we;
    request_addr <= reg_addr;
    request_wdata <= reg_wdata;
  end

  // handshake
  assign accept = ack_sync & alive_sync;

  always_ff @(posedge reg_clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      reg_req_q <= 1'b0;
      state <= IDLE;
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      reg_req_q <= reg_req;
      case (state)
        IDLE: begin
          if (reg_req_q && !ack_sync) begin
            state <= WAIT_ACK;
            request <= 1'b1;
          end
        end
        WAIT_ACK: begin
          if (accept) begin
            state <= ACKED;
            reg_ack <= 1'b1;
          end
        end
        ACKED: begin
          if (!reg_req_q) begin
            state <= RELEASE;
            request <= 1'b0;
            reg_ack <= 1'b0;
          end
        end
        default: begin
          if (!ack_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // read data
  mrm_clock_gate u_rdata_gate (
    .clk(reg_clk),
    .enable(state == WAIT_ACK && accept),
    .test_enable(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= core_rdata;
    end
  end

endmodule
