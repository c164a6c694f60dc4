// Four-entry victim stash. A victim that has reached the kick limit waits
// here and is retried after each retirement, since only a retirement can
// turn a live way dead. Entries of a retired position are freed at once.
module lli_shard_stash (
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
  output     [3:0]  merge,

  input      [41:0] lookup_address,
  output            lookup_hit,
  output     [10:0] lookup_slot,

  input             move,
  input      [41:0] move_address,
  input      [10:0] move_slot,
  input      [3:0]  move_generation,
  input      [1:0]  move_guard,
  output            room,

  output            retry_valid,
  output     [3:0]  retry,
  output     [41:0] retry_address,
  output     [10:0] retry_slot,
  output     [3:0]  retry_generation,
  output     [7:0]  guards,
  output     [7:0]  held_positions,
  input      [3:0]  job_entry,
  input             job_release,
  input             job_failed
);

  wire [3:0]   valid;
  wire [3:0]   live;
  wire [3:0]   retry_wanted;
  wire [3:0]   hit;
  wire [167:0] address;
  wire [43:0]  slot;
  wire [15:0]  generation;

  // a dead entry counts as room
  wire [3:0] open_entry = ~(valid & live);
  wire [3:0] target = open_entry & ~(open_entry - 1'b1);
  wire [3:0] retry_ready = valid & live & retry_wanted;

  assign room = |open_entry;
  assign retry = retry_ready & ~(retry_ready - 1'b1);
  assign retry_valid = |retry_ready;

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_entry
      lli_shard_stash_entry u_entry (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .indexed            (indexed),
        .generations        (generations),
        .retire             (retire),
        .arrival_valid      (arrival_valid),
        .arrival_address    (arrival_address),
        .arrival_slot       (arrival_slot),
        .arrival_generation (arrival_generation),
        .merge              (merge[i]),
        .lookup_address     (lookup_address),
        .lookup_hit         (hit[i]),
        .load               (move & target[i]),
        .move_address       (move_address),
        .move_slot          (move_slot),
        .move_generation    (move_generation),
        .move_guard         (move_guard),
        .release_job        (job_release & job_entry[i]),
        .retry_failed       (job_failed & job_entry[i]),
        .valid              (valid[i]),
        .live               (live[i]),
        .retry_wanted       (retry_wanted[i]),
        .guard              (guards[i*2 +: 2]),
        .address            (address[i*42 +: 42]),
        .slot               (slot[i*11 +: 11]),
        .generation         (generation[i*4 +: 4])
      );
    end
  endgenerate

  // positions of the live entries, for the early retirement decision
  reg [7:0] held;
  integer k;

  always @* begin
    held = 8'd0;
    for (k = 0; k < 4; k = k + 1) begin
      if (valid[k] & live[k]) begin
        held[slot[k*11+8 +: 3]] = 1'b1;
      end
    end
  end

  assign held_positions = held;

  // lookup match and retry payload
  assign lookup_hit = |hit;

  assign lookup_slot = ({11{hit[0]}} & slot[10:0]) | ({11{hit[1]}} & slot[21:11]) | ({11{hit[2]}} & slot[32:22]) | ({11{hit[3]}} & slot[43:33]);

  assign retry_address = ({42{retry[0]}} & address[41:0]) | ({42{retry[1]}} & address[83:42]) | ({42{retry[2]}} & address[125:84]) | ({42{retry[3]}} & address[167:126]);
  assign retry_slot = ({11{retry[0]}} & slot[10:0]) | ({11{retry[1]}} & slot[21:11]) | ({11{retry[2]}} & slot[32:22]) | ({11{retry[3]}} & slot[43:33]);
  assign retry_generation = ({4{retry[0]}} & generation[3:0]) | ({4{retry[1]}} & generation[7:4]) | ({4{retry[2]}} & generation[11:8]) | ({4{retry[3]}} & generation[15:12]);

endmodule
