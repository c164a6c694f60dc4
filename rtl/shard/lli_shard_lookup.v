// Lookup pipeline from the input register to the result register, five
// edges in all. Cycle 4 hashes and reads the bloom rows, cycle 5 forms the
// position mask and decides the bank read, cycle 6 reads the banks and
// matches the window and stash, cycle 7 checks the four ways, and cycle 8
// merges, with the window ahead of the stash and the stash ahead of the banks.
module lli_shard_lookup (
  input             clk,
  input             rst_n,
  input      [7:0]  indexed,

  input             lookup_valid,
  input      [41:0] lookup_address,

  output            bloom_read,
  output     [6:0]  bloom_row0,
  output     [6:0]  bloom_row1,
  input      [63:0] bloom_word0,
  input      [63:0] bloom_word1,

  output reg        bank_read,
  output reg [31:0] bank_rows,
  output reg [41:0] match_address,
  input             window_hit,
  input      [10:0] window_slot,
  input             stash_hit,
  input      [10:0] stash_slot,

  output reg [41:0] check_address,
  input      [3:0]  way_read,
  input      [3:0]  way_match,
  input      [3:0]  way_error,
  input      [11:0] way_positions,
  input      [43:0] way_slots,

  output reg        result_valid,
  output            result_hit,
  output     [10:0] result_slot,
  output reg        parity_error
);

  // cycle 4: hashes and bloom read
  // verilator lint_off UNUSEDSIGNAL
  wire [53:0] hash;
  // verilator lint_on UNUSEDSIGNAL

  lli_h3 u_hash (
    .address (lookup_address),
    .hash    (hash)
  );

  assign bloom_read = lookup_valid;
  assign bloom_row0 = hash[40:34];
  assign bloom_row1 = hash[50:44];

  reg        hashed_valid;
  reg [41:0] hashed_address;
  reg [31:0] hashed_rows;
  reg [2:0]  hashed_bit0;
  reg [2:0]  hashed_bit1;

  always @(posedge clk) begin
    if (!rst_n) begin
      hashed_valid <= 1'b0;
    end else begin
      hashed_valid <= lookup_valid;
    end
  end

  always @(posedge clk) begin
    hashed_address <= lookup_address;
    hashed_rows <= hash[33:2];
    hashed_bit0 <= hash[43:41];
    hashed_bit1 <= hash[53:51];
  end

  // cycle 5: position mask and bank read decision
  reg [7:0] bloom_mask;
  integer p;

  always @* begin
    for (p = 0; p < 8; p = p + 1) begin
      bloom_mask[p] = bloom_word0[{p[2:0], hashed_bit0}] & bloom_word1[{p[2:0], hashed_bit1}];
    end
  end

  wire [7:0] candidates = bloom_mask & indexed;

  reg       probe_valid;
  reg [7:0] probe_mask;

  always @(posedge clk) begin
    if (!rst_n) begin
      probe_valid <= 1'b0;
      bank_read <= 1'b0;
    end else begin
      probe_valid <= hashed_valid;
      bank_read <= hashed_valid & (|candidates);
    end
  end

  always @(posedge clk) begin
    bank_rows <= hashed_rows;
    match_address <= hashed_address;
    probe_mask <= candidates;
  end

  // cycle 6: bank read, window and stash match
  reg        checked_valid;
  reg        checked_bank;
  reg [7:0]  checked_mask;
  reg        checked_window;
  reg [10:0] checked_window_slot;
  reg        checked_stash;
  reg [10:0] checked_stash_slot;

  always @(posedge clk) begin
    if (!rst_n) begin
      checked_valid <= 1'b0;
      checked_bank <= 1'b0;
      checked_window <= 1'b0;
      checked_stash <= 1'b0;
    end else begin
      checked_valid <= probe_valid;
      checked_bank <= bank_read;
      checked_window <= probe_valid & window_hit;
      checked_stash <= probe_valid & stash_hit;
    end
  end

  always @(posedge clk) begin
    check_address <= match_address;
    checked_mask <= probe_mask;
    checked_window_slot <= window_slot;
    checked_stash_slot <= stash_slot;
  end

  // cycle 7: address, parity and position filter on the four ways
  reg [3:0]  way_hit;
  reg [10:0] bank_slot_now;
  integer w;

  always @* begin
    bank_slot_now = 11'd0;
    for (w = 0; w < 4; w = w + 1) begin
      way_hit[w] = checked_bank & way_read[w] & way_match[w] & checked_mask[way_positions[w*3 +: 3]];
      bank_slot_now = bank_slot_now | ({11{way_hit[w]}} & way_slots[w*11 +: 11]);
    end
  end

  reg        merged_window;
  reg [10:0] merged_window_slot;
  reg        merged_stash;
  reg [10:0] merged_stash_slot;
  reg        merged_bank;
  reg [10:0] merged_bank_slot;

  always @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      merged_window <= 1'b0;
      merged_stash <= 1'b0;
      merged_bank <= 1'b0;
      parity_error <= 1'b0;
    end else begin
      result_valid <= checked_valid;
      merged_window <= checked_window;
      merged_stash <= checked_stash;
      merged_bank <= |way_hit;
      parity_error <= checked_bank & (|(way_read & way_error));
    end
  end

  always @(posedge clk) begin
    merged_window_slot <= checked_window_slot;
    merged_stash_slot <= checked_stash_slot;
    merged_bank_slot <= bank_slot_now;
  end

  // cycle 8: merge
  assign result_hit = merged_window | merged_stash | merged_bank;
  assign result_slot = merged_window ? merged_window_slot : (merged_stash ? merged_stash_slot : ({11{merged_bank}} & merged_bank_slot));

endmodule
