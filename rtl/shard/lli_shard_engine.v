// Displacement engine. It takes one job at a time (the carried victim first,
// then a stash retry, then a waiting insert), reads the four candidate rows,
// and then updates the address in place, fills the first dead way, or evicts
// a way in round-robin order and carries the victim on. A victim at the kick
// limit goes to the stash. With the stash full it waits for an early
// retirement when the oldest indexed position holds one of the entries that
// block it, and is dropped otherwise.
module lli_shard_engine #(
  parameter ENTRIES = 15
) (
  input                    clk,
  input                    rst_n,
  input                    scan_en,
  input                    init_done,
  input      [7:0]         indexed,
  input      [31:0]        generations,
  input      [2:0]         open_position,
  input      [3:0]         kick_limit,
  input                    parity_flip,
  input                    retire,
  input      [2:0]         retire_position,

  input      [10:0]        arrival_slot,
  input      [3:0]         arrival_generation,
  input      [ENTRIES-1:0] entry_merge,
  input                    victim_merge,
  input      [3:0]         stash_merge,

  input                    pick_valid,
  input      [ENTRIES-1:0] pick,
  input      [41:0]        pick_address,
  input      [10:0]        pick_slot,
  input      [3:0]         pick_generation,
  input                    pick_live,
  output                   window_take,
  output                   window_discard,
  output reg [ENTRIES-1:0] job_entry,
  output                   job_written,
  output                   job_abort,

  input                    victim_valid,
  input                    victim_live,
  input      [41:0]        victim_address,
  input      [10:0]        victim_slot,
  input      [3:0]         victim_generation,
  input      [3:0]         victim_kicks,
  input      [1:0]         victim_origin,
  input      [1:0]         victim_guard,
  output                   victim_load,
  output     [41:0]        load_address,
  output     [10:0]        load_slot,
  output     [3:0]         load_generation,
  output     [3:0]         load_kicks,
  output     [1:0]         load_origin,
  output                   victim_release,

  input                    retry_valid,
  input      [3:0]         retry,
  input      [41:0]        retry_address,
  input      [10:0]        retry_slot,
  input      [3:0]         retry_generation,
  input      [7:0]         stash_guards,
  input                    stash_room,
  input      [7:0]         stash_positions,
  output                   stash_move,
  output reg [3:0]         job_stash,
  output                   stash_release,
  output                   stash_failed,

  output     [41:0]        probe_address,
  input                    probe_match,

  output reg [41:0]        job_address,
  output                   read_request,
  output     [31:0]        read_rows,
  input                    read_grant,
  output                   write_request,
  output     [1:0]         write_way,
  output     [7:0]         write_row,
  output     [63:0]        write_data,
  input                    write_grant,
  input      [3:0]         way_good,
  input      [3:0]         way_match,
  input      [11:0]        way_positions,
  input      [227:0]       way_entries,

  output                   evict_request,
  output                   drop,
  output                   credit,
  output                   starved,
  output                   starved_pulse
);

  localparam SELECT  = 3'd0;
  localparam READ    = 3'd1;
  localparam COMPARE = 3'd2;
  localparam ACT     = 3'd3;
  localparam HOLD    = 3'd4;

  localparam INSERT = 2'd0;
  localparam VICTIM = 2'd1;
  localparam STASH  = 2'd2;

  reg [2:0]  state;
  reg [1:0]  kind;
  reg [3:0]  kicks;
  reg [1:0]  origin;
  reg [10:0] job_slot;
  reg [3:0]  job_generation;
  reg [31:0] rows;
  reg [1:0]  evict_way;
  reg [1:0]  round_robin;
  reg [3:0]  good;
  reg [3:0]  match;
  reg [11:0] positions;
  reg [56:0] candidate;
  reg        evict_sent;
  reg [4:0]  wait_count;
  reg        starved_flag;

  wire job_live;

  lli_shard_live u_job_live (
    .indexed     (indexed),
    .generations (generations),
    .position    (job_slot[10:8]),
    .generation  (job_generation),
    .live        (job_live)
  );

  wire job_dead = ~job_live;
  wire selecting = (state == SELECT);
  wire acting = (state == ACT);

  // job selection
  wire select_victim = selecting & init_done & victim_valid & victim_live;
  wire select_stash = selecting & init_done & ~select_victim & retry_valid;
  wire select_insert = selecting & init_done & ~select_victim & ~select_stash & pick_valid;

  assign window_take = select_insert & pick_live;
  assign window_discard = select_insert & ~pick_live;

  wire load = select_victim | select_stash | window_take;

  wire [41:0] source_address = select_victim ? victim_address : (select_stash ? retry_address : pick_address);
  wire [10:0] source_slot = select_victim ? victim_slot : (select_stash ? retry_slot : pick_slot);
  wire [3:0]  source_generation = select_victim ? victim_generation : (select_stash ? retry_generation : pick_generation);

  // An arrival that updates the job's source in place also updates the job,
  // and holds a bank write or stash move that would happen at the same edge.
  wire select_merge = (select_victim & victim_merge) | (select_stash & (|(stash_merge & retry))) | (window_take & (|(entry_merge & pick)));
  wire job_merge_insert = (kind == INSERT) & (|(entry_merge & job_entry));
  wire job_merge_victim = (kind == VICTIM) & victim_merge;
  wire job_merge_stash = (kind == STASH) & (|(stash_merge & job_stash));
  wire job_update = ~selecting & (job_merge_insert | job_merge_victim | job_merge_stash);

  wire payload_clk;

  lli_clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (load | job_update),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always @(posedge payload_clk) begin
    if (load) begin
      job_address <= source_address;
    end
    if (load & ~select_merge) begin
      job_slot <= source_slot;
      job_generation <= source_generation;
    end else begin
      job_slot <= arrival_slot;
      job_generation <= arrival_generation;
    end
  end

  always @(posedge clk) begin
    if (load) begin
      kind <= select_victim ? VICTIM : (select_stash ? STASH : INSERT);
      kicks <= select_victim ? victim_kicks : 4'd0;
      origin <= victim_origin;
      job_entry <= pick;
      job_stash <= retry;
    end
  end

  // candidate rows; the bloom bits of the hash are not needed here
  // verilator lint_off UNUSEDSIGNAL
  wire [53:0] job_hash;
  // verilator lint_on UNUSEDSIGNAL

  lli_h3 u_hash (
    .address (job_address),
    .hash    (job_hash)
  );

  assign read_rows = job_hash[33:2];
  assign read_request = (state == READ) & job_live;

  wire avoid_origin = (kind == VICTIM) & (round_robin == origin);
  wire [1:0] next_evict_way = avoid_origin ? round_robin + 2'd1 : round_robin;

  always @(posedge clk) begin
    if (read_request & read_grant) begin
      rows <= read_rows;
      evict_way <= next_evict_way;
    end
  end

  // way results; a retirement kills the ways of its position
  reg [3:0] retired_way;
  reg [3:0] compare_retired;
  integer w;

  always @* begin
    for (w = 0; w < 4; w = w + 1) begin
      retired_way[w] = retire & (positions[w*3 +: 3] == retire_position);
      compare_retired[w] = retire & (way_positions[w*3 +: 3] == retire_position);
    end
  end

  always @(posedge clk) begin
    if (state == COMPARE) begin
      good <= way_good & ~compare_retired;
      match <= way_match & ~compare_retired;
      positions <= way_positions;
    end else if (acting) begin
      good <= good & ~retired_way;
      match <= match & ~retired_way;
    end
  end

  wire candidate_clk;

  lli_clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (state == COMPARE),
    .test_enable (scan_en),
    .gated_clk   (candidate_clk)
  );

  always @(posedge candidate_clk) begin
    candidate <= way_entries[evict_way * 57 +: 57];
  end

  // decision
  wire [3:0] dead = ~good;
  wire [2:0] place_low = (|match) ? match[2:0] : dead[2:0];
  wire [1:0] place_way = place_low[0] ? 2'd0 : (place_low[1] ? 2'd1 : (place_low[2] ? 2'd2 : 2'd3));
  wire place = (|match) | (|dead);

  wire [3:0] limit = (kick_limit == 4'd0) ? 4'd1 : kick_limit;
  wire can_evict = (kind == INSERT) | ((kind == VICTIM) & (kicks < limit));
  wire evict = ~place & can_evict;
  wire park = ~place & (kind == VICTIM) & ~can_evict;
  wire fail = ~place & (kind == STASH);

  // A victim or stash entry is dropped when a newer insert of its address
  // waits, and an evicted entry is not carried when one does.
  assign probe_address = evict ? candidate[41:0] : job_address;
  wire candidate_drop = evict & probe_match;
  wire job_drop = (kind != INSERT) & (place | park) & probe_match;

  wire [1:0] job_guard = (kind == VICTIM) ? victim_guard : ((({2{job_stash[0]}} & stash_guards[1:0]) | ({2{job_stash[1]}} & stash_guards[3:2])) | (({2{job_stash[2]}} & stash_guards[5:4]) | ({2{job_stash[3]}} & stash_guards[7:6])));
  wire guard_block = (kind != INSERT) & (job_guard != 2'd0);

  wire act_ready = acting & job_live & ~retire & ~job_update;
  wire write_needed = (place & ~job_drop) | evict;
  assign write_request = act_ready & write_needed & ~guard_block;
  wire write_fire = write_request & write_grant;

  assign write_way = place ? place_way : evict_way;
  assign write_row = rows[write_way * 8 +: 8];

  wire [57:0] stored = {1'b1, job_generation, job_slot, job_address};
  wire parity = (^stored) ^ parity_flip;
  assign write_data = {5'b0, parity, stored};

  wire dropping = act_ready & ~write_needed & job_drop;
  wire parking = act_ready & ~write_needed & ~job_drop & park;

  // oldest indexed position after the open one
  reg [2:0] oldest_position;
  reg       oldest_found;
  reg [2:0] ring_position;
  integer step;

  always @* begin
    oldest_position = open_position;
    oldest_found = 1'b0;
    ring_position = open_position;
    for (step = 7; step >= 1; step = step - 1) begin
      ring_position = open_position + step[2:0];
      if (indexed[ring_position]) begin
        oldest_position = ring_position;
        oldest_found = 1'b1;
      end
    end
  end

  // Retiring the oldest position helps only if it holds a blocking entry,
  // one of the four ways read for the victim or a stash entry.
  wire oldest_in_ways = (positions[2:0] == oldest_position) | (positions[5:3] == oldest_position) | (positions[8:6] == oldest_position) | (positions[11:9] == oldest_position);
  wire other_live = oldest_found & (oldest_in_ways | stash_positions[oldest_position]);

  assign stash_move = parking & stash_room;
  wire holding = parking & ~stash_room & other_live;
  assign drop = parking & ~stash_room & ~other_live;
  assign evict_request = holding & ~evict_sent;
  assign stash_failed = act_ready & fail;

  assign victim_load = write_fire & evict & ~candidate_drop;
  assign load_address = candidate[41:0];
  assign load_slot = candidate[52:42];
  assign load_generation = candidate[56:53];
  assign load_kicks = kicks + 4'd1;
  assign load_origin = evict_way;

  wire finished = write_fire | dropping | stash_move | drop;
  assign job_written = write_fire & (kind == INSERT);
  assign victim_release = (kind == VICTIM) & finished & ~victim_load;
  assign stash_release = (kind == STASH) & (write_fire | dropping);

  wire abort = ((state == READ) | (state == COMPARE) | acting | (state == HOLD)) & job_dead;
  assign job_abort = abort & (kind == INSERT);
  assign credit = window_discard | job_abort;

  // state
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= SELECT;
    end else begin
      case (state)
        SELECT: begin
          if (load) begin
            state <= READ;
          end
        end
        READ: begin
          if (abort) begin
            state <= SELECT;
          end else if (read_grant) begin
            state <= COMPARE;
          end
        end
        COMPARE: begin
          state <= abort ? SELECT : ACT;
        end
        ACT: begin
          if (abort | finished | stash_failed) begin
            state <= SELECT;
          end else if (holding) begin
            state <= HOLD;
          end
        end
        HOLD: begin
          if (abort | retire | ~victim_valid) begin
            state <= SELECT;
          end
        end
        default: begin
          state <= SELECT;
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      round_robin <= 2'd0;
    end else if (write_fire & evict) begin
      round_robin <= evict_way + 2'd1;
    end
  end

  // one early retirement request per retirement
  always @(posedge clk) begin
    if (!rst_n) begin
      evict_sent <= 1'b0;
    end else if (retire) begin
      evict_sent <= 1'b0;
    end else if (evict_request) begin
      evict_sent <= 1'b1;
    end
  end

  // bank wait; after 32 cycles the engine goes ahead of the scanner
  wire waiting = (read_request & ~read_grant) | (write_request & ~write_grant);

  assign starved_pulse = waiting & (wait_count == 5'd31);
  assign starved = starved_flag;

  always @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= 5'd0;
      starved_flag <= 1'b0;
    end else if (waiting) begin
      wait_count <= wait_count + 5'd1;
      starved_flag <= starved_flag | starved_pulse;
    end else begin
      wait_count <= 5'd0;
      starved_flag <= 1'b0;
    end
  end

endmodule
