// Segment ring: open position, indexed mask, retirements and shard status
//
// Segment 0 opens at position 0 once every shard has initialized. When the
// open segment seals, the next position opens if no shard is still clearing
// its bloom column and none has fallen behind in its scan; the position after
// it retires in the same cycle. Commands go out one per cycle, a retirement
// ahead of the open that caused it, and early retirements asked for by the
// shards take the oldest indexed position other than the open one.
module lli_top_segment (
  input             clk,
  input             rst_n,

  input             seal,

  input      [3:0]  st_init_done,
  input      [31:0] st_clear_busy,
  input      [3:0]  st_scan_behind,
  input      [3:0]  st_evict_req,
  input      [3:0]  st_starved,

  output reg        initialized,
  output reg [2:0]  position,
  output            next_open,
  output            next_buffer,
  output            next_permit,
  output reg [7:0]  indexed,
  output reg        lookup_hold,

  output            segment_opened,
  output            early_retired,

  output reg        ret_valid,
  output reg        ret_open,
  output reg [2:0]  ret_pos
);

  reg  [7:0] clear_busy;
  reg        scan_behind;
  reg        evict;
  reg        started;
  reg        segment_open;
  reg        permit;
  reg        open_pending;
  reg        early_pending;
  reg  [7:0] next_indexed;
  reg        early_found;
  reg  [2:0] early_target;
  reg  [2:0] candidate;
  wire       first_open;
  wire       open_event;
  wire [2:0] opened_position;
  wire [2:0] next_position;
  wire [2:0] following_position;
  wire       retire_following;
  wire       slot_free;
  wire       early_issue;
  wire       command_valid;
  wire       command_open;
  wire [2:0] command_pos;
  integer    step;

  // shard status
  always @(posedge clk) begin
    if (!rst_n) begin
      initialized <= 1'b0;
      clear_busy <= 8'd0;
      scan_behind <= 1'b0;
      evict <= 1'b0;
      lookup_hold <= 1'b0;
    end else begin
      initialized <= initialized | (&st_init_done);
      clear_busy <= st_clear_busy[7:0] | st_clear_busy[15:8] | st_clear_busy[23:16] | st_clear_busy[31:24];
      scan_behind <= |st_scan_behind;
      evict <= |st_evict_req;
      lookup_hold <= |st_starved;
    end
  end

  // opening
  assign first_open = initialized & ~started;
  assign open_event = started & (seal | ~segment_open) & permit;
  assign opened_position = position + 3'd1;
  assign following_position = position + 3'd2;
  assign retire_following = open_event & indexed[following_position];

  assign next_open = first_open | open_event | (segment_open & ~seal);
  assign next_position = open_event ? opened_position : position;
  assign next_buffer = next_position[0];
  assign next_permit = ~clear_busy[opened_position] & ~scan_behind;

  assign segment_opened = open_event;

  // early retirement target, oldest first
  always @(*) begin
    early_found = 1'b0;
    early_target = 3'd0;
    candidate = 3'd0;
    for (step = 7; step > 0; step = step - 1) begin
      candidate = position + step[2:0];
      if (indexed[candidate]) begin
        early_found = 1'b1;
        early_target = candidate;
      end
    end
  end

  assign slot_free = ~open_event & ~open_pending & ~first_open;
  // A request that finds only the open position indexed is dropped, because
  // the shard then drops its victim itself.
  assign early_issue = early_pending & slot_free & early_found;
  assign early_retired = early_issue;

  // command selection
  assign command_valid = retire_following | open_pending | first_open | early_issue;
  assign command_open = ~retire_following & (open_pending | first_open);
  assign command_pos = retire_following ? following_position : (open_pending | first_open) ? position : early_target;

  always @(*) begin
    next_indexed = indexed;
    if (first_open)
      next_indexed[0] = 1'b1;
    if (open_event) begin
      next_indexed[opened_position] = 1'b1;
      next_indexed[following_position] = 1'b0;
    end
    if (early_issue)
      next_indexed[early_target] = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      segment_open <= 1'b0;
      position <= 3'd0;
      indexed <= 8'd0;
      permit <= 1'b0;
      open_pending <= 1'b0;
      early_pending <= 1'b0;
    end else begin
      started <= started | first_open;
      segment_open <= next_open;
      position <= next_position;
      indexed <= next_indexed;
      permit <= next_permit;
      open_pending <= open_event;
      early_pending <= started & (evict | (early_pending & ~slot_free));
    end
  end

  // ring command launch register
  always @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
      ret_open <= 1'b0;
      ret_pos <= 3'd0;
    end else begin
      ret_valid <= command_valid;
      ret_open <= command_open;
      ret_pos <= command_pos;
    end
  end

endmodule
