// One insert entry of the match window
module lli_shard_window_entry (
  input             clk,
  input             rst_n,
  input             scan_en,
  input      [7:0]  indexed,
  input      [31:0] generations,
  input             arrival_valid,
  input      [41:0] arrival_address,
  input      [10:0] arrival_slot,
  input      [3:0]  arrival_generation,
  input             allocate,
  input      [41:0] lookup_address,
  input      [41:0] probe_address,
  input             take,
  input             drop,
  input             written,
  output            merge,
  output            lookup_hit,
  output     [10:0] lookup_slot,
  output            probe_hit,
  output            free,
  output            waiting,
  output            live,
  output            tail_leave,
  output reg [41:0] address,
  output reg [10:0] slot,
  output reg [3:0]  generation
);

  localparam FREE  = 3'd0;
  localparam WAIT  = 3'd1;
  localparam BUSY  = 3'd2;
  localparam TAIL1 = 3'd3;
  localparam TAIL2 = 3'd4;

  reg [2:0] state;

  wire occupied = (state != FREE);
  wire busy = (state == BUSY);

  lli_shard_live u_live (
    .indexed     (indexed),
    .generations (generations),
    .position    (slot[10:8]),
    .generation  (generation),
    .live        (live)
  );

  // address compares
  assign merge = arrival_valid & occupied & live & (arrival_address == address);
  assign lookup_hit = occupied & live & (lookup_address == address);
  assign lookup_slot = {11{lookup_hit}} & slot;
  assign probe_hit = occupied & (probe_address == address);

  assign free = ~occupied;
  assign waiting = (state == WAIT);
  assign tail_leave = (state == TAIL2) & ~merge;

  // An update in place sends a written entry back to wait, because the
  // bank holds the old slot. A busy entry stays with the engine, which
  // holds its write for this cycle and takes the new slot.
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= FREE;
    end else if (allocate) begin
      state <= WAIT;
    end else if (merge) begin
      state <= (busy | take) ? BUSY : WAIT;
    end else if (drop) begin
      state <= FREE;
    end else if (take) begin
      state <= BUSY;
    end else if (written) begin
      state <= TAIL1;
    end else if (state == TAIL1) begin
      state <= TAIL2;
    end else if (state == TAIL2) begin
      state <= FREE;
    end
  end

  // payload
  wire payload_clk;

  lli_clock_gate u_gate (
    .clk         (clk),
    .enable      (allocate | merge),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always @(posedge payload_clk) begin
    address <= arrival_address;
    slot <= arrival_slot;
    generation <= arrival_generation;
  end

endmodule
