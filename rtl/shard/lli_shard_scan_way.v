// Scanner state of one bank: the row pointer of the pass and the one pending
// invalidate
module lli_shard_scan_way (
  input            clk,
  input            rst_n,
  input            start,
  input            grant,
  input            checking,
  input            dead,
  input            engine_write,
  input      [7:0] engine_row,
  output           request,
  output           request_write,
  output     [7:0] row,
  output           done,
  output reg       starved,
  output           starved_pulse
);

  reg [8:0] pointer;
  reg [7:0] read_row;
  reg       pending;
  reg [7:0] pending_row;
  reg [4:0] wait_count;

  assign request = pending | ~pointer[8];
  assign request_write = pending;
  assign row = pending ? pending_row : pointer[7:0];
  assign done = pointer[8] & ~pending & ~checking;

  wire write_now = grant & pending;
  wire read_now = grant & ~pending;

  // The engine may write the row between our read and our write. Its write
  // cancels the invalidate, since the row no longer holds what we read.
  wire cancel_pending = pending & engine_write & (engine_row == pending_row);
  wire cancel_check = engine_write & (engine_row == read_row);
  wire found = checking & dead & ~cancel_check;
  wire slot_free = ~pending | write_now | cancel_pending;

  always @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 9'h100;
      pending <= 1'b0;
    end else begin
      if (start) begin
        pointer <= 9'h000;
      end else if (found & ~slot_free) begin
        pointer <= {1'b0, read_row};
      end else if (read_now) begin
        pointer <= pointer + 9'd1;
      end

      if (found & slot_free) begin
        pending <= 1'b1;
      end else if (write_now | cancel_pending) begin
        pending <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (read_now) begin
      read_row <= pointer[7:0];
    end
    if (found & slot_free) begin
      pending_row <= read_row;
    end
  end

  // bank wait
  wire waiting = request & ~grant;

  assign starved_pulse = waiting & (wait_count == 5'd31);

  always @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= 5'd0;
      starved <= 1'b0;
    end else if (waiting) begin
      wait_count <= wait_count + 5'd1;
      starved <= starved | starved_pulse;
    end else begin
      wait_count <= 5'd0;
      starved <= 1'b0;
    end
  end

endmodule
