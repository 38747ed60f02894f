// ============================================================================
// occ_regport_request.sv : register port handshake on reg_clk
// ============================================================================

module occ_regport_request (
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  output logic         request_level,
  output logic         hold_write,
  output logic [7:0]   hold_addr,
  output logic [31:0]  hold_wdata,
  input  logic         acknowledge_level,
  input  logic [31:0]  read_hold
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    ACKED,
    WAIT_RELEASE
  } state_t;

  state_t  state;
  logic    acknowledge_seen;
  logic    start;
  logic    finish;

  occ_sync u_ack_sync (
    .clock    (reg_clk),
    .reset_n  (reg_rst_n),
    .data_in  (acknowledge_level),
    .data_out (acknowledge_seen)
  );

  // A new access waits until the clk side has dropped the acknowledge of
  // any access that a reset of reg_clk cut short.
  assign start  = (state == IDLE) & reg_req & ~acknowledge_seen;
  assign finish = (state == WAIT_ACK) & acknowledge_seen;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      state         <= IDLE;
      request_level <= 1'b0;
      reg_ack       <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            request_level <= 1'b1;
            state         <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (finish) begin
            reg_ack <= 1'b1;
            state   <= ACKED;
          end
        end
        ACKED: begin
          if (!reg_req) begin
            reg_ack       <= 1'b0;
            request_level <= 1'b0;
            state         <= WAIT_RELEASE;
          end
        end
        default: begin
          if (!acknowledge_seen) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // ---- Holding registers ----------------------------------------------------
  // No reset: each is loaded only at a qualified step of the handshake and
  // read on the other side only while that step holds.
  always_ff @(posedge reg_clk) begin
    if (start) begin
      hold_write <= reg_write;
      hold_addr  <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (finish) begin
      reg_rdata <= read_hold;
    end
  end

endmodule
