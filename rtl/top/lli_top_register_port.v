// Register port front end in reg_clk
//
// The port runs the four-phase cfg_req/cfg_ack handshake and passes each
// access to the register block as a request level, with the write flag,
// index and data held in registers until the block acknowledges. The block's
// acknowledge and its ready flag come back through synchronizers. If the
// block drops its ready flag while an access waits, a core reset has hit, so
// the port lowers the request and raises it again once the block is back.
module lli_top_register_port (
  input             clk,
  input             rst_n,
  input             scan_en,

  input             cfg_req,
  output reg        cfg_ack,
  input             cfg_write,
  input      [7:0]  cfg_addr,
  input      [31:0] cfg_wdata,
  output reg [31:0] cfg_rdata,

  output reg        access_request,
  output reg        access_write,
  output reg [7:0]  access_index,
  output reg [31:0] access_write_data,
  input             access_ack,
  input             access_ready,
  input      [31:0] access_read_data
);

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] BUSY = 2'd1;
  localparam [1:0] HOLD = 2'd2;
  localparam [1:0] RETRY = 2'd3;

  reg  [1:0] state;
  reg        request;
  reg  [1:0] settle;
  wire       ack_seen;
  wire       ready_seen;
  wire       start;
  wire       done;
  wire       hold_clk;
  wire       read_clk;

  // synchronizers
  lli_sync2 u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (access_ack),
    .q     (ack_seen)
  );

  lli_sync2 u_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (access_ready),
    .q     (ready_seen)
  );

  // The synchronizers read 0 for two cycles after reset, which would look
  // like an idle block, so no access starts before they have settled.
  always @(posedge clk) begin
    if (!rst_n)
      settle <= 2'd0;
    else
      settle <= {settle[0], 1'b1};
  end

  // request pin register
  always @(posedge clk) begin
    if (!rst_n)
      request <= 1'b0;
    else
      request <= cfg_req;
  end

  // access registers
  assign start = (state == IDLE) & request & settle[1] & ready_seen & ~ack_seen;
  assign done = (state == BUSY) & ack_seen;

  lli_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always @(posedge hold_clk) begin
    access_write <= cfg_write;
    access_index <= cfg_addr;
    access_write_data <= cfg_wdata;
  end

  lli_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (done),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always @(posedge read_clk) begin
    cfg_rdata <= access_read_data;
  end

  // handshake
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      access_request <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= BUSY;
            access_request <= 1'b1;
          end
        end
        BUSY: begin
          if (ack_seen) begin
            state <= HOLD;
            access_request <= 1'b0;
            cfg_ack <= 1'b1;
          end else if (~ready_seen) begin
            state <= RETRY;
            access_request <= 1'b0;
          end
        end
        HOLD: begin
          if (~request) begin
            state <= IDLE;
            cfg_ack <= 1'b0;
          end
        end
        default: begin
          if (ready_seen & ~ack_seen) begin
            state <= BUSY;
            access_request <= 1'b1;
          end
        end
      endcase
    end
  end

endmodule
