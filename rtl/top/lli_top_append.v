// Append framing, slot assignment, page-buffer writes and insert credits
//
// Each beat in the pin register is framed by its last flag and written to the
// open segment's buffer in the next cycle: first beats to the pair-A SRAMs and
// second beats to pair B, at the row of the current line. A second beat also
// takes the slot and launches the insert. The ready register looks two beats
// ahead, because the beat it admits is written two edges later and the beat
// in between is not yet known, so it asks that the drain has finished every
// SRAM pair the admitted beat might reach and that every shard has a credit
// left after the line now completing.
module lli_top_append (
  input             clk,
  input             rst_n,
  input             reset_pin_n,

  input             append_valid,
  input             append_last,
  output reg        req_wr_ready,

  input             initialized,
  input      [2:0]  position,
  input             next_open,
  input             next_buffer,
  input             next_permit,

  input      [1:0]  next_dirty_first,
  input      [1:0]  next_dirty_second,

  output            fill_write,
  output            fill_buffer,
  output            fill_pair,
  output     [7:0]  fill_row,

  output            insert_launch,
  output     [10:0] insert_slot,
  input      [1:0]  line_shard,
  input      [3:0]  st_credit,

  output            line_done,
  output            seal,
  output            misframed
);

  reg        expect_second;
  reg  [7:0] line;
  reg  [4:0] credit [0:3];
  reg  [3:0] credit_return;
  wire [3:0] credit_take;
  wire [4:0] credit_next [0:3];
  wire       first_beat;
  wire       second_beat;
  wire       stray_last;
  wire       next_expect_second;
  wire [7:0] next_line;
  wire       may_seal;
  wire       credits_ok;
  wire       current_clean;
  wire       following_clean;
  integer    shard;

  // framing
  assign first_beat = append_valid & ~append_last;
  assign second_beat = append_valid & append_last & expect_second;
  assign stray_last = append_valid & append_last & ~expect_second;
  assign misframed = stray_last | (first_beat & expect_second);
  assign next_expect_second = append_valid ? ~append_last : expect_second;

  // slot and page write
  assign line_done = second_beat;
  assign seal = second_beat & (line == 8'd255);
  assign next_line = line + {7'd0, line_done};

  assign fill_write = first_beat | second_beat;
  assign fill_buffer = position[0];
  assign fill_pair = append_last;
  assign fill_row = line;

  assign insert_launch = second_beat;
  assign insert_slot = {position, line};

  always @(posedge clk) begin
    if (!rst_n) begin
      expect_second <= 1'b0;
      line <= 8'd0;
    end else begin
      expect_second <= next_expect_second;
      line <= next_line;
    end
  end

  // credits
  assign credit_take = {4{insert_launch}} & (4'b0001 << line_shard);

  always @(posedge clk) begin
    if (!rst_n)
      credit_return <= 4'd0;
    else
      credit_return <= st_credit;
  end

  genvar index;
  generate
    for (index = 0; index < 4; index = index + 1) begin : g_credit
      assign credit_next[index] = credit[index] + {4'd0, credit_return[index]} - {4'd0, credit_take[index]};
    end
  endgenerate

  always @(posedge clk) begin
    for (shard = 0; shard < 4; shard = shard + 1) begin
      if (!rst_n)
        credit[shard] <= 5'd0;
      else
        credit[shard] <= credit_next[shard];
    end
  end

  // The credits, occupied entries, inserts on the way and credits on the way
  // back of a shard always add up to WINDOW_DEPTH - 1, because an entry returns
  // its credit in the cycle it frees and a merged insert takes no entry. So no
  // window overflows while no count goes below zero. The edge that writes the
  // ready register also takes off the line completing now (credit_take). Of
  // the beats accepted at the next two edges at most one ends a line, since a
  // second beat is always followed by a first, so every count after this edge
  // must be at least one.
  assign credits_ok = (credit_next[0] != 5'd0) & (credit_next[1] != 5'd0) & (credit_next[2] != 5'd0) & (credit_next[3] != 5'd0);

  // ready
  assign may_seal = next_expect_second & (next_line == 8'd255);
  assign current_clean = ~next_dirty_first[next_buffer] & ~next_dirty_second[next_buffer];
  assign following_clean = next_permit & ~next_dirty_first[~next_buffer];

  always @(posedge clk) begin
    if (!reset_pin_n)
      req_wr_ready <= 1'b0;
    else
      req_wr_ready <= initialized & next_open & current_clean & credits_ok & (~may_seal | following_clean);
  end

endmodule
