// Line log index shard: bloom prefilter, four-way cuckoo table, displacement
// engine with victim stash, in-flight match window and scanner. Every input
// goes to a register at its pin and every output comes from one.
module lli_shard #(
  parameter WINDOW_DEPTH = 24
) (
  input             core_clk,
  input             core_rst_n,

  input             lk_valid,
  input      [41:0] lk_addr,

  input             ins_valid,
  input      [41:0] ins_addr,
  input      [10:0] ins_slot,
  input      [3:0]  ins_kick_limit,
  input             ins_parity_flip,

  input             ret_valid,
  input             ret_open,
  input      [2:0]  ret_pos,

  output reg        res_valid,
  output reg        res_hit,
  output reg [10:0] res_slot,

  output reg        st_init_done,
  output reg        st_credit,
  output reg        st_evict_req,
  output reg        st_drop,
  output reg        st_parity_err,
  output reg        st_starved,
  output reg [7:0]  st_clear_busy,
  output reg        st_scan_behind,

  input             scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input      [1:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output     [1:0]  scan_out
);

  // One window entry is kept for the carried victim.
  localparam ENTRIES = WINDOW_DEPTH - 1;

  wire clk = core_clk;
  wire rst_n = core_rst_n;

  // scan chains are stitched in layout
  assign scan_out = 2'b00;

  // input registers
  reg        lookup_valid;
  reg [41:0] lookup_address;
  reg        arrival_valid;
  reg [41:0] arrival_address;
  reg [10:0] arrival_slot;
  reg [3:0]  kick_limit;
  reg        parity_flip;
  reg        command_valid;
  reg        command_open;
  reg [2:0]  command_position;

  always @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      arrival_valid <= 1'b0;
      command_valid <= 1'b0;
      kick_limit <= 4'd4;
      parity_flip <= 1'b0;
    end else begin
      lookup_valid <= lk_valid;
      arrival_valid <= ins_valid;
      command_valid <= ret_valid;
      kick_limit <= ins_kick_limit;
      parity_flip <= ins_parity_flip;
    end
  end

  always @(posedge clk) begin
    lookup_address <= lk_addr;
    arrival_address <= ins_addr;
    arrival_slot <= ins_slot;
    command_open <= ret_open;
    command_position <= ret_pos;
  end

  // ring: indexed positions, open position and generations
  reg [7:0]  indexed;
  reg [31:0] generations;
  reg [2:0]  open_position;

  wire retire = command_valid & ~command_open;
  wire open = command_valid & command_open;
  integer p;

  always @(posedge clk) begin
    if (!rst_n) begin
      indexed <= 8'h01;
      open_position <= 3'd0;
      generations <= 32'd0;
    end else begin
      if (open) begin
        open_position <= command_position;
      end
      for (p = 0; p < 8; p = p + 1) begin
        if (open & (command_position == p[2:0])) begin
          indexed[p] <= 1'b1;
        end
        if (retire & (command_position == p[2:0])) begin
          indexed[p] <= 1'b0;
          generations[p*4 +: 4] <= generations[p*4 +: 4] + 4'd1;
        end
      end
    end
  end

  wire [3:0] arrival_generation = generations[arrival_slot[10:8] * 4 +: 4];

  // arrival hash for the bloom write
  // verilator lint_off UNUSEDSIGNAL
  wire [53:0] arrival_hash;
  // verilator lint_on UNUSEDSIGNAL

  lli_h3 u_arrival_hash (
    .address (arrival_address),
    .hash    (arrival_hash)
  );

  // lookup pipeline
  wire        bloom_read;
  wire [6:0]  bloom_row0;
  wire [6:0]  bloom_row1;
  wire [63:0] bloom_word0;
  wire [63:0] bloom_word1;
  wire        lookup_bank_read;
  wire [31:0] lookup_rows;
  wire [41:0] match_address;
  wire [41:0] check_address;
  wire        window_hit;
  wire [10:0] window_slot;
  wire        stash_hit;
  wire [10:0] stash_slot;
  wire [3:0]  way_by_lookup;
  wire [3:0]  way_by_scan;
  wire [3:0]  way_valid;
  wire [3:0]  way_parity_ok;
  wire [3:0]  way_good;
  wire [3:0]  way_match;
  wire [11:0] way_positions;
  wire [43:0] way_slots;
  wire [227:0] way_entries;
  wire        result_valid;
  wire        result_hit;
  wire [10:0] result_slot;
  wire        parity_error;

  lli_shard_lookup u_lookup (
    .clk            (clk),
    .rst_n          (rst_n),
    .indexed        (indexed),
    .lookup_valid   (lookup_valid),
    .lookup_address (lookup_address),
    .bloom_read     (bloom_read),
    .bloom_row0     (bloom_row0),
    .bloom_row1     (bloom_row1),
    .bloom_word0    (bloom_word0),
    .bloom_word1    (bloom_word1),
    .bank_read      (lookup_bank_read),
    .bank_rows      (lookup_rows),
    .match_address  (match_address),
    .window_hit     (window_hit),
    .window_slot    (window_slot),
    .stash_hit      (stash_hit),
    .stash_slot     (stash_slot),
    .check_address  (check_address),
    .way_read       (way_by_lookup),
    .way_match      (way_match),
    .way_error      (way_valid & ~way_parity_ok),
    .way_positions  (way_positions),
    .way_slots      (way_slots),
    .result_valid   (result_valid),
    .result_hit     (result_hit),
    .result_slot    (result_slot),
    .parity_error   (parity_error)
  );

  // bloom prefilter
  wire [7:0] clear_busy;
  wire       bloom_cleared;

  lli_shard_bloom u_bloom (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .read_enable     (bloom_read),
    .read_row0       (bloom_row0),
    .read_row1       (bloom_row1),
    .word0           (bloom_word0),
    .word1           (bloom_word1),
    .insert_valid    (arrival_valid),
    .insert_hash     (arrival_hash[53:34]),
    .insert_position (arrival_slot[10:8]),
    .retire          (retire),
    .retire_position (command_position),
    .clear_busy      (clear_busy),
    .cleared         (bloom_cleared)
  );

  // window, stash and engine
  wire [ENTRIES-1:0] entry_merge;
  wire               victim_merge;
  wire [3:0]         stash_merge;
  wire [41:0]        probe_address;
  wire               probe_match;
  wire               pick_valid;
  wire [ENTRIES-1:0] pick;
  wire [41:0]        pick_address;
  wire [10:0]        pick_slot;
  wire [3:0]         pick_generation;
  wire               pick_live;
  wire               window_take;
  wire               window_discard;
  wire [ENTRIES-1:0] job_entry;
  wire               job_written;
  wire               job_abort;
  wire               tail_leave;
  wire               victim_valid;
  wire               victim_live;
  wire [41:0]        victim_address;
  wire [10:0]        victim_slot;
  wire [3:0]         victim_generation;
  wire [3:0]         victim_kicks;
  wire [1:0]         victim_origin;
  wire [1:0]         victim_guard;
  wire               victim_load;
  wire [41:0]        load_address;
  wire [10:0]        load_slot;
  wire [3:0]         load_generation;
  wire [3:0]         load_kicks;
  wire [1:0]         load_origin;
  wire               victim_release;

  lli_shard_window #(
    .ENTRIES (ENTRIES)
  ) u_window (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .indexed            (indexed),
    .generations        (generations),
    .arrival_valid      (arrival_valid),
    .arrival_address    (arrival_address),
    .arrival_slot       (arrival_slot),
    .arrival_generation (arrival_generation),
    .stash_merge        (|stash_merge),
    .entry_merge        (entry_merge),
    .victim_merge       (victim_merge),
    .lookup_address     (match_address),
    .lookup_hit         (window_hit),
    .lookup_slot        (window_slot),
    .probe_address      (probe_address),
    .probe_match        (probe_match),
    .pick_valid         (pick_valid),
    .pick               (pick),
    .pick_address       (pick_address),
    .pick_slot          (pick_slot),
    .pick_generation    (pick_generation),
    .pick_live          (pick_live),
    .take               (window_take),
    .discard            (window_discard),
    .job_entry          (job_entry),
    .job_written        (job_written),
    .job_abort          (job_abort),
    .tail_leave         (tail_leave),
    .victim_valid       (victim_valid),
    .victim_live        (victim_live),
    .victim_address     (victim_address),
    .victim_slot        (victim_slot),
    .victim_generation  (victim_generation),
    .victim_kicks       (victim_kicks),
    .victim_origin      (victim_origin),
    .victim_guard       (victim_guard),
    .victim_load        (victim_load),
    .load_address       (load_address),
    .load_slot          (load_slot),
    .load_generation    (load_generation),
    .load_kicks         (load_kicks),
    .load_origin        (load_origin),
    .victim_release     (victim_release)
  );

  wire        stash_move;
  wire        stash_room;
  wire        retry_valid;
  wire [3:0]  retry;
  wire [41:0] retry_address;
  wire [10:0] retry_slot;
  wire [3:0]  retry_generation;
  wire [7:0]  stash_guards;
  wire [7:0]  stash_positions;
  wire [3:0]  job_stash;
  wire        stash_release;
  wire        stash_failed;

  lli_shard_stash u_stash (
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
    .merge              (stash_merge),
    .lookup_address     (match_address),
    .lookup_hit         (stash_hit),
    .lookup_slot        (stash_slot),
    .move               (stash_move),
    .move_address       (victim_address),
    .move_slot          (victim_slot),
    .move_generation    (victim_generation),
    .move_guard         (victim_guard),
    .room               (stash_room),
    .retry_valid        (retry_valid),
    .retry              (retry),
    .retry_address      (retry_address),
    .retry_slot         (retry_slot),
    .retry_generation   (retry_generation),
    .guards             (stash_guards),
    .held_positions     (stash_positions),
    .job_entry          (job_stash),
    .job_release        (stash_release),
    .job_failed         (stash_failed)
  );

  wire        banks_ready;
  wire [41:0] job_address;
  wire        read_request;
  wire [31:0] read_rows;
  wire        engine_read_grant;
  wire        write_request;
  wire [1:0]  write_way;
  wire [7:0]  write_row;
  wire [63:0] write_data;
  wire        engine_write_grant;
  wire        evict_request;
  wire        engine_drop;
  wire        engine_credit;
  wire        engine_starved;
  wire        engine_starved_pulse;

  lli_shard_engine #(
    .ENTRIES (ENTRIES)
  ) u_engine (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .init_done          (banks_ready),
    .indexed            (indexed),
    .generations        (generations),
    .open_position      (open_position),
    .kick_limit         (kick_limit),
    .parity_flip        (parity_flip),
    .retire             (retire),
    .retire_position    (command_position),
    .arrival_slot       (arrival_slot),
    .arrival_generation (arrival_generation),
    .entry_merge        (entry_merge),
    .victim_merge       (victim_merge),
    .stash_merge        (stash_merge),
    .pick_valid         (pick_valid),
    .pick               (pick),
    .pick_address       (pick_address),
    .pick_slot          (pick_slot),
    .pick_generation    (pick_generation),
    .pick_live          (pick_live),
    .window_take        (window_take),
    .window_discard     (window_discard),
    .job_entry          (job_entry),
    .job_written        (job_written),
    .job_abort          (job_abort),
    .victim_valid       (victim_valid),
    .victim_live        (victim_live),
    .victim_address     (victim_address),
    .victim_slot        (victim_slot),
    .victim_generation  (victim_generation),
    .victim_kicks       (victim_kicks),
    .victim_origin      (victim_origin),
    .victim_guard       (victim_guard),
    .victim_load        (victim_load),
    .load_address       (load_address),
    .load_slot          (load_slot),
    .load_generation    (load_generation),
    .load_kicks         (load_kicks),
    .load_origin        (load_origin),
    .victim_release     (victim_release),
    .retry_valid        (retry_valid),
    .retry              (retry),
    .retry_address      (retry_address),
    .retry_slot         (retry_slot),
    .retry_generation   (retry_generation),
    .stash_guards       (stash_guards),
    .stash_room         (stash_room),
    .stash_positions    (stash_positions),
    .stash_move         (stash_move),
    .job_stash          (job_stash),
    .stash_release      (stash_release),
    .stash_failed       (stash_failed),
    .probe_address      (probe_address),
    .probe_match        (probe_match),
    .job_address        (job_address),
    .read_request       (read_request),
    .read_rows          (read_rows),
    .read_grant         (engine_read_grant),
    .write_request      (write_request),
    .write_way          (write_way),
    .write_row          (write_row),
    .write_data         (write_data),
    .write_grant        (engine_write_grant),
    .way_good           (way_good),
    .way_match          (way_match),
    .way_positions      (way_positions),
    .way_entries        (way_entries),
    .evict_request      (evict_request),
    .drop               (engine_drop),
    .credit             (engine_credit),
    .starved            (engine_starved),
    .starved_pulse      (engine_starved_pulse)
  );

  // scanner
  wire        init_write;
  wire [7:0]  init_row;
  wire [3:0]  scan_request;
  wire [3:0]  scan_request_write;
  wire [31:0] scan_rows;
  wire [3:0]  scan_grant;
  wire [3:0]  scan_starved;
  wire        scan_starved_pulse;
  wire        scan_behind;
  wire        engine_write_fire = write_request & engine_write_grant;

  lli_shard_scanner u_scanner (
    .clk           (clk),
    .rst_n         (rst_n),
    .retire        (retire),
    .init_write    (init_write),
    .init_row      (init_row),
    .banks_ready   (banks_ready),
    .request       (scan_request),
    .request_write (scan_request_write),
    .rows          (scan_rows),
    .grant         (scan_grant),
    .checking      (way_by_scan),
    .dead          (way_valid & ~way_good),
    .engine_write  (engine_write_fire),
    .engine_way    (write_way),
    .engine_row    (write_row),
    .starved       (scan_starved),
    .starved_pulse (scan_starved_pulse),
    .scan_behind   (scan_behind)
  );

  // bank arbitration: lookup, then a starved engine, then a starved
  // scanner, then the engine, then the scanner
  wire idle_cycle = banks_ready & ~lookup_bank_read;

  assign engine_read_grant = idle_cycle & (engine_starved | ~(|scan_starved));
  assign engine_write_grant = idle_cycle & (engine_starved | ~scan_starved[write_way]);

  wire       engine_reads = read_request & engine_read_grant;
  wire [3:0] engine_writes = {4{engine_write_fire}} & (4'b0001 << write_way);

  assign scan_grant = {4{idle_cycle}} & scan_request & ~({4{engine_reads}} | engine_writes);

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_way
      lli_shard_way u_way (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .indexed           (indexed),
        .generations       (generations),
        .init_write        (init_write),
        .init_row          (init_row),
        .lookup_read       (lookup_bank_read),
        .lookup_row        (lookup_rows[i*8 +: 8]),
        .engine_read       (engine_reads),
        .engine_read_row   (read_rows[i*8 +: 8]),
        .engine_write      (engine_writes[i]),
        .engine_write_row  (write_row),
        .engine_write_data (write_data),
        .scan_read         (scan_grant[i] & ~scan_request_write[i]),
        .scan_write        (scan_grant[i] & scan_request_write[i]),
        .scan_row          (scan_rows[i*8 +: 8]),
        .lookup_address    (check_address),
        .engine_address    (job_address),
        .read_by_lookup    (way_by_lookup[i]),
        .read_by_scan      (way_by_scan[i]),
        .valid             (way_valid[i]),
        .parity_ok         (way_parity_ok[i]),
        .good              (way_good[i]),
        .match             (way_match[i]),
        .position          (way_positions[i*3 +: 3]),
        .slot              (way_slots[i*11 +: 11]),
        .entry             (way_entries[i*57 +: 57])
      );
    end
  endgenerate

  // credits: an insert leaves after its tail, is discarded dead, or is
  // merged into a live entry and never takes one
  reg  [4:0] credits_owed;
  wire       arrival_merged = arrival_valid & ((|entry_merge) | victim_merge | (|stash_merge));
  wire [4:0] credits_due = credits_owed + {4'd0, arrival_merged} + {4'd0, tail_leave} + {4'd0, engine_credit};
  wire       credit_now = (credits_due != 5'd0);
  wire [4:0] credits_left = credits_due - {4'd0, credit_now};

  // The window's insert entries are handed to the top as credits after
  // reset, so the top never needs to know WINDOW_DEPTH.
  always @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= ENTRIES;
    end else begin
      credits_owed <= credits_left;
    end
  end

  // output registers
  always @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_hit <= 1'b0;
      res_slot <= 11'd0;
      st_init_done <= 1'b0;
      st_credit <= 1'b0;
      st_evict_req <= 1'b0;
      st_drop <= 1'b0;
      st_parity_err <= 1'b0;
      st_starved <= 1'b0;
      st_clear_busy <= 8'd0;
      st_scan_behind <= 1'b0;
    end else begin
      res_valid <= result_valid;
      res_hit <= result_hit;
      res_slot <= result_slot;
      st_init_done <= banks_ready & bloom_cleared;
      st_credit <= credit_now;
      st_evict_req <= evict_request;
      st_drop <= engine_drop;
      st_parity_err <= parity_error;
      st_starved <= engine_starved_pulse | scan_starved_pulse;
      st_clear_busy <= clear_busy;
      st_scan_behind <= scan_behind;
    end
  end

endmodule
