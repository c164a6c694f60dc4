// One entry of the victim stash
module lli_shard_stash_entry (
  input             clk,
  input             rst_n,
  input             scan_en,
  input      [7:0]  indexed,
  input      [31:0] generations,
  input             retire,

  input             arrival_valid,
  input      [41:0] arrival_address,
  input      [10:0] arrival_slot,
  input      [3:0]  arrival_generation,
  output            merge,

  input      [41:0] lookup_address,
  output            lookup_hit,

  input             load,
  input      [41:0] move_address,
  input      [10:0] move_slot,
  input      [3:0]  move_generation,
  input      [1:0]  move_guard,

  input             release_job,
  input             retry_failed,

  output reg        valid,
  output            live,
  output reg        retry_wanted,
  output reg [1:0]  guard,
  output reg [41:0] address,
  output reg [10:0] slot,
  output reg [3:0]  generation
);

  lli_shard_live u_live (
    .indexed     (indexed),
    .generations (generations),
    .position    (slot[10:8]),
    .generation  (generation),
    .live        (live)
  );

  assign merge = arrival_valid & valid & live & (arrival_address == address);
  assign lookup_hit = valid & live & (lookup_address == address);

  always @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      retry_wanted <= 1'b0;
      guard <= 2'd0;
    end else begin
      if (load) begin
        valid <= 1'b1;
      end else if (release_job | ~live) begin
        valid <= 1'b0;
      end

      if (load) begin
        retry_wanted <= retire;
      end else if (retire) begin
        retry_wanted <= 1'b1;
      end else if (retry_failed) begin
        retry_wanted <= 1'b0;
      end

      // an update in place holds the bank write two cycles, as for the victim
      if (merge) begin
        guard <= 2'd2;
      end else if (load) begin
        guard <= move_guard;
      end else if (guard != 2'd0) begin
        guard <= guard - 2'd1;
      end
    end
  end

  // payload
  wire payload_clk;

  lli_clock_gate u_gate (
    .clk         (clk),
    .enable      (load | merge),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always @(posedge payload_clk) begin
    if (load) begin
      address <= move_address;
      slot <= move_slot;
      generation <= move_generation;
    end else begin
      slot <= arrival_slot;
      generation <= arrival_generation;
    end
  end

endmodule
