// In-flight match window. It holds every insert from its arrival until two
// cycles after its bank write, plus the victim the engine carries. An arrival
// that matches a live entry (or the victim, or a stash entry) updates it in
// place, so the window never holds two live entries of one address and a
// lookup can take the one entry that hits.
module lli_shard_window #(
  parameter ENTRIES = 15
) (
  input                    clk,
  input                    rst_n,
  input                    scan_en,
  input      [7:0]         indexed,
  input      [31:0]        generations,

  input                    arrival_valid,
  input      [41:0]        arrival_address,
  input      [10:0]        arrival_slot,
  input      [3:0]         arrival_generation,
  input                    stash_merge,
  output     [ENTRIES-1:0] entry_merge,
  output                   victim_merge,

  input      [41:0]        lookup_address,
  output                   lookup_hit,
  output reg [10:0]        lookup_slot,

  input      [41:0]        probe_address,
  output                   probe_match,

  output                   pick_valid,
  output reg [ENTRIES-1:0] pick,
  output reg [41:0]        pick_address,
  output reg [10:0]        pick_slot,
  output reg [3:0]         pick_generation,
  output                   pick_live,
  input                    take,
  input                    discard,
  input      [ENTRIES-1:0] job_entry,
  input                    job_written,
  input                    job_abort,
  output                   tail_leave,

  output reg               victim_valid,
  output                   victim_live,
  output reg [41:0]        victim_address,
  output reg [10:0]        victim_slot,
  output reg [3:0]         victim_generation,
  output reg [3:0]         victim_kicks,
  output reg [1:0]         victim_origin,
  output reg [1:0]         victim_guard,
  input                    victim_load,
  input      [41:0]        load_address,
  input      [10:0]        load_slot,
  input      [3:0]         load_generation,
  input      [3:0]         load_kicks,
  input      [1:0]         load_origin,
  input                    victim_release
);

  wire [ENTRIES-1:0]    entry_free;
  wire [ENTRIES-1:0]    entry_waiting;
  wire [ENTRIES-1:0]    entry_live;
  wire [ENTRIES-1:0]    entry_tail;
  wire [ENTRIES-1:0]    entry_hit;
  wire [ENTRIES-1:0]    entry_probe;
  wire [ENTRIES*11-1:0] entry_hit_slot;
  wire [ENTRIES*42-1:0] entry_address;
  wire [ENTRIES*11-1:0] entry_slot;
  wire [ENTRIES*4-1:0]  entry_generation;

  // allocation: lowest free entry, unless the arrival updates one in place
  wire merged = (|entry_merge) | victim_merge | stash_merge;
  wire [ENTRIES-1:0] lowest_free = entry_free & ~(entry_free - 1'b1);
  wire [ENTRIES-1:0] allocate = {ENTRIES{arrival_valid & ~merged}} & lowest_free;

  genvar i;
  generate
    for (i = 0; i < ENTRIES; i = i + 1) begin : g_entry
      lli_shard_window_entry u_entry (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .indexed            (indexed),
        .generations        (generations),
        .arrival_valid      (arrival_valid),
        .arrival_address    (arrival_address),
        .arrival_slot       (arrival_slot),
        .arrival_generation (arrival_generation),
        .allocate           (allocate[i]),
        .lookup_address     (lookup_address),
        .probe_address      (probe_address),
        .take               (take & pick[i]),
        .drop               ((discard & pick[i]) | (job_abort & job_entry[i])),
        .written            (job_written & job_entry[i]),
        .merge              (entry_merge[i]),
        .lookup_hit         (entry_hit[i]),
        .lookup_slot        (entry_hit_slot[i*11 +: 11]),
        .probe_hit          (entry_probe[i]),
        .free               (entry_free[i]),
        .waiting            (entry_waiting[i]),
        .live               (entry_live[i]),
        .tail_leave         (entry_tail[i]),
        .address            (entry_address[i*42 +: 42]),
        .slot               (entry_slot[i*11 +: 11]),
        .generation         (entry_generation[i*4 +: 4])
      );
    end
  endgenerate

  // Writes are at least four cycles apart and a tail lasts two, so at most
  // one entry leaves in a cycle.
  assign tail_leave = |entry_tail;

  // victim entry
  wire victim_hit_lookup;
  wire victim_clk;

  lli_shard_live u_victim_live (
    .indexed     (indexed),
    .generations (generations),
    .position    (victim_slot[10:8]),
    .generation  (victim_generation),
    .live        (victim_live)
  );

  assign victim_merge = arrival_valid & victim_valid & victim_live & (arrival_address == victim_address);
  assign victim_hit_lookup = victim_valid & victim_live & (lookup_address == victim_address);

  always @(posedge clk) begin
    if (!rst_n) begin
      victim_valid <= 1'b0;
    end else if (victim_load) begin
      victim_valid <= 1'b1;
    end else if (victim_release | ~victim_live) begin
      victim_valid <= 1'b0;
    end
  end

  // An update in place delays the victim's bank write by two cycles, so
  // that it leaves no earlier than two cycles after the new bloom write.
  always @(posedge clk) begin
    if (!rst_n) begin
      victim_guard <= 2'd0;
    end else if (victim_merge) begin
      victim_guard <= 2'd2;
    end else if (victim_load) begin
      victim_guard <= 2'd0;
    end else if (victim_guard != 2'd0) begin
      victim_guard <= victim_guard - 2'd1;
    end
  end

  lli_clock_gate u_victim_gate (
    .clk         (clk),
    .enable      (victim_load | victim_merge),
    .test_enable (scan_en),
    .gated_clk   (victim_clk)
  );

  always @(posedge victim_clk) begin
    if (victim_load) begin
      victim_address <= load_address;
      victim_slot <= load_slot;
      victim_generation <= load_generation;
      victim_kicks <= load_kicks;
      victim_origin <= load_origin;
    end else begin
      victim_slot <= arrival_slot;
      victim_generation <= arrival_generation;
    end
  end

  // lookup match
  integer k;

  always @* begin
    lookup_slot = {11{victim_hit_lookup}} & victim_slot;
    for (k = 0; k < ENTRIES; k = k + 1) begin
      lookup_slot = lookup_slot | entry_hit_slot[k*11 +: 11];
    end
  end

  assign lookup_hit = (|entry_hit) | victim_hit_lookup;

  // newer insert of a victim's address
  assign probe_match = (|entry_probe) | (arrival_valid & (arrival_address == probe_address));

  // round-robin pick of a waiting entry, one cycle ahead of the engine
  reg  [ENTRIES-1:0] last_taken;
  wire [ENTRIES-1:0] above_last = ~((last_taken << 1) - 1'b1);
  wire [ENTRIES-1:0] waiting_above = entry_waiting & above_last;
  wire [ENTRIES-1:0] first_above = waiting_above & ~(waiting_above - 1'b1);
  wire [ENTRIES-1:0] first_waiting = entry_waiting & ~(entry_waiting - 1'b1);

  always @(posedge clk) begin
    if (!rst_n) begin
      pick <= {ENTRIES{1'b0}};
      last_taken <= {1'b1, {(ENTRIES-1){1'b0}}};
    end else begin
      pick <= (|waiting_above) ? first_above : first_waiting;
      if (take) begin
        last_taken <= pick;
      end
    end
  end

  assign pick_valid = |(pick & entry_waiting);
  assign pick_live = |(pick & entry_live);

  always @* begin
    pick_address = 42'b0;
    pick_slot = 11'b0;
    pick_generation = 4'b0;
    for (k = 0; k < ENTRIES; k = k + 1) begin
      pick_address = pick_address | ({42{pick[k]}} & entry_address[k*42 +: 42]);
      pick_slot = pick_slot | ({11{pick[k]}} & entry_slot[k*11 +: 11]);
      pick_generation = pick_generation | ({4{pick[k]}} & entry_generation[k*4 +: 4]);
    end
  end

endmodule
