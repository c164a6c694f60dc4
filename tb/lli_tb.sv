// Self-checking testbench of lli_top
`timescale 1ns/1ps

module lli_tb;

  localparam int LATENCY = 10;
  localparam int LATENCY_LIMIT = 14;
  localparam int RESET_CYCLES = 36;
  localparam int REG_RESET_CYCLES = 2;
  localparam int INIT_LIMIT = 300;
  localparam int RETIRE_WINDOW = 16;
  localparam int SETTLE_CYCLES = 100;
  localparam int LINES_PER_SEGMENT = 256;
  localparam int LINE_CAPACITY = 1 << 18;
  localparam int SEGMENT_CAPACITY = 1 << 12;
  localparam int RECENT = 4096;
  localparam int FOLLOW_LINES = 1000;
  localparam int REG_TIMEOUT = 60;
  localparam int ERROR_LIMIT = 20;
  // DRAIN_STALLS is exact once the drain has been steady this many cycles
  // before a read: the event register and the counter take two core_clk
  // edges, and the bench settles as long after traffic as before its other
  // counter reads (LATENCY_LIMIT + 2).
  localparam int DRAIN_QUIET = LATENCY_LIMIT + 2;
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  localparam logic [31:0] ID_VALUE = 32'h4C4C4931;
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_SEGMENTS = 8'h03;
  localparam logic [7:0] REG_LINES = 8'h04;
  localparam logic [7:0] REG_LOOKUPS = 8'h05;
  localparam logic [7:0] REG_HITS = 8'h06;
  localparam logic [7:0] REG_MISFRAMED = 8'h07;
  localparam logic [7:0] REG_EARLY_RETIRE = 8'h08;
  localparam logic [7:0] REG_DROPPED = 8'h09;
  localparam logic [7:0] REG_DROP_SHARD = 8'h0A;
  localparam logic [7:0] REG_PARITY_ERR = 8'h0B;
  localparam logic [7:0] REG_RD_STALLS = 8'h0C;
  localparam logic [7:0] REG_SCRATCH = 8'h0D;
  localparam logic [7:0] REG_ERRORS = 8'h0E;
  localparam logic [7:0] REG_DRAIN_STALLS = 8'h0F;

  localparam int HIT = 0;
  localparam int EITHER = 1;
  localparam int MISS = 2;

  // clocks and resets
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  // The runs ask for a reset level, and the pins follow it at the next rising
  // edge of their own clock, as from a reset register. Driving the pins
  // straight from the run tasks between edges left combinational logic on
  // them stale for one edge in some simulator builds.
  logic core_reset_request_n = 1'b0;
  logic reg_reset_request_n = 1'b0;

  always @(posedge core_clk)
    core_rst_n <= core_reset_request_n;

  always @(posedge reg_clk)
    reg_rst_n <= reg_reset_request_n;
  real core_period;
  real core_high;
  real reg_phase;

  // ports
  logic         req_wr_valid = 1'b0;
  wire          req_wr_ready;
  logic [41:0]  req_wr_addr = '0;
  logic [255:0] req_wr_data = '0;
  logic         req_wr_last = 1'b0;
  logic         req_rd_valid = 1'b0;
  wire          req_rd_ready;
  logic [41:0]  req_rd_addr = '0;
  logic [7:0]   req_rd_tag = '0;
  wire          rsp_valid;
  wire          rsp_hit;
  wire [10:0]   rsp_slot;
  wire [7:0]    rsp_tag;
  wire          drain_valid;
  logic         drain_ready = 1'b1;
  wire [255:0]  drain_data;
  wire          drain_last;
  wire [2:0]    drain_seg;
  logic         cfg_req = 1'b0;
  wire          cfg_ack;
  logic         cfg_write = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  wire [31:0]   cfg_rdata;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  wire [7:0]    scan_out;

  lli_top dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .req_wr_valid (req_wr_valid),
    .req_wr_ready (req_wr_ready),
    .req_wr_addr  (req_wr_addr),
    .req_wr_data  (req_wr_data),
    .req_wr_last  (req_wr_last),
    .req_rd_valid (req_rd_valid),
    .req_rd_ready (req_rd_ready),
    .req_rd_addr  (req_rd_addr),
    .req_rd_tag   (req_rd_tag),
    .rsp_valid    (rsp_valid),
    .rsp_hit      (rsp_hit),
    .rsp_slot     (rsp_slot),
    .rsp_tag      (rsp_tag),
    .drain_valid  (drain_valid),
    .drain_ready  (drain_ready),
    .drain_data   (drain_data),
    .drain_last   (drain_last),
    .drain_seg    (drain_seg),
    .cfg_req      (cfg_req),
    .cfg_ack      (cfg_ack),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // run options
  string test_name;
  int unsigned seed;
  bit verbose;
  longint unsigned random_state;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.111;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) << 17) ^ longint'(seed);
    // whole picoseconds, so both phases of the period add up
    core_high = real'(int'(core_period * 500.0)) / 1000.0;
    reg_phase = 3.0 + real'(seed % 11) * 1.37;
  end

  // core_clk starts low and rises after its first high phase
  initial begin
    #(0.1);
    forever begin
      #(core_period - core_high) core_clk = 1'b1;
      #(core_high) core_clk = 1'b0;
    end
  end

  // reg_clk 20 ns at a phase that depends on the seed
  initial begin
    #(0.2);
    #(reg_phase);
    forever begin
      reg_clk = 1'b1;
      #(10.0) reg_clk = 1'b0;
      #(10.0);
    end
  end

  // random numbers (xorshift), the same in every simulator
  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % int'(limit));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [41:0] random_address();
    return {random32(), random32()};
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] value;
    for (int word = 0; word < 8; word++)
      value[32 * word +: 32] = random32();
    return value;
  endfunction

  // errors
  int error_count = 0;
  string first_error = "";
  longint cycle = 0;

  function automatic void error(input string message);
    error_count++;
    if (error_count == 1)
      first_error = message;
    if (error_count <= ERROR_LIMIT)
      $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
    if (error_count == ERROR_LIMIT)
      finish_run();
  endfunction

  function automatic void finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s, first: %s", error_count, test_name, first_error);
      $error("bench failed");
    end
    $finish;
  endfunction

  // address sets from the case files
  logic [43:0] one_shard_list [0:1999];
  logic [43:0] same_rows_list [0:63];
  logic [63:0] framing_list [0:96];
  localparam int ROW_SETS = 8;
  localparam int ROW_SET_COUNT = 12;
  localparam int CHAINS = 18;
  localparam int CHAIN_LENGTH = 5;
  logic [43:0] row_set_list [0:4 * ROW_SETS * ROW_SET_COUNT - 1];
  logic [43:0] chain_list [0:4 * CHAINS * CHAIN_LENGTH - 1];
  logic [43:0] twin_list [0:4 * CHAINS * CHAIN_LENGTH - 1];
  logic [41:0] hash_row [0:53];

  initial begin
    $readmemh("tests/cases/one_shard.hex", one_shard_list);
    $readmemh("tests/cases/same_rows.hex", same_rows_list);
    $readmemh("tests/cases/framing.hex", framing_list);
    $readmemh("tests/cases/row_sets.hex", row_set_list);
    $readmemh("tests/cases/chains.hex", chain_list);
    $readmemh("tests/cases/bloom_twins.hex", twin_list);
    $readmemh("tests/cases/h3_rows.hex", hash_row);
  end

  // shard in [1:0] and way rows in [33:2], as the reference model hashes
  function automatic logic [33:0] hash_of(logic [41:0] address);
    logic [33:0] value;
    for (int bit_index = 0; bit_index < 34; bit_index++)
      value[bit_index] = ^(address & hash_row[bit_index]);
    return value;
  endfunction

  // bloom bits in [19:0]: row and bit of regfile 0, then of regfile 1
  function automatic logic [19:0] bloom_of(logic [41:0] address);
    logic [19:0] value;
    for (int bit_index = 0; bit_index < 20; bit_index++)
      value[bit_index] = ^(address & hash_row[34 + bit_index]);
    return value;
  endfunction

  // true if the address shares its shard and a way row with one of the hashes
  function automatic bit shares_row(logic [41:0] address, logic [33:0] reserved [$]);
    logic [33:0] value;
    value = hash_of(address);
    foreach (reserved[index])
      if (value[1:0] == reserved[index][1:0])
        for (int way = 0; way < 4; way++)
          if (value[2 + 8 * way +: 8] == reserved[index][2 + 8 * way +: 8])
            return 1'b1;
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------------
  // reference state, cleared by a core reset

  // lines given a slot
  logic [41:0] line_addr [LINE_CAPACITY];
  logic [10:0] line_slot [LINE_CAPACITY];
  int          line_segment [LINE_CAPACITY];
  longint      line_edge [LINE_CAPACITY];
  int          line_prev [LINE_CAPACITY];
  longint      line_lost [LINE_CAPACITY];
  bit          line_injected [LINE_CAPACITY];
  int          line_count = 0;
  int          newest [logic [41:0]];

  // segments by global number; segment_base is segment 0 of the latest reset
  longint segment_sealed [SEGMENT_CAPACITY];
  longint segment_first [SEGMENT_CAPACITY];
  longint segment_early [SEGMENT_CAPACITY];
  int segment_line [SEGMENT_CAPACITY];
  int segment_base = 0;
  int open_segment = 0;
  int open_line = 0;

  // framing
  bit          frame_second = 1'b0;
  logic [41:0] frame_addr;
  logic [255:0] frame_data;

  // beats awaiting the drain
  logic [255:0] expect_data [$];
  int           expect_segment [$];
  int           expect_beat [$];

  // lookups awaiting their response
  longint      pending_edge [$];
  logic [41:0] pending_addr [$];
  logic [7:0]  pending_tag [$];

  // counters since the latest core reset
  int model_lines = 0;
  int model_lookups = 0;
  int model_hits = 0;
  int model_misframed = 0;
  int model_stalls = 0;
  // core_clk edges with drain_valid 1 and drain_ready 0, and the latest of them
  int model_drain_stalls = 0;
  longint last_drain_stall = -1;
  // ERRORS bit 4 as the bench expects it
  bit model_drain_stalled = 1'b0;
  int inferred_early = 0;
  int inferred_drops = 0;
  int injected_misses = 0;
  bit injection_used = 1'b0;

  // what the current run tolerates
  bit allow_early = 1'b0;
  bit allow_drop = 1'b0;
  // lines that a run expects may be dropped outside the open segment
  bit drop_candidate [int];
  bit inject_active = 1'b0;

  // readiness after reset
  int core_reset_edges = 0;
  longint since_reset = 0;
  bit rd_ready_seen = 1'b0;
  bit wr_ready_seen = 1'b0;

  // lifetime totals and figures
  longint total_lines = 0;
  longint total_lookups = 0;
  longint last_line_edge = -1;
  int max_latency = 0;
  int responses = 0;

  // per-address results for directed runs
  bit record_lookups = 1'b0;
  longint last_lookup_edge [logic [41:0]];
  bit response_hit [logic [41:0]];
  logic [10:0] response_slot [logic [41:0]];

  // recent addresses for lookups and re-appends
  logic [41:0] recent_addr [RECENT];
  longint recent_count = 0;

  function automatic int position_of(int segment);
    return (segment - segment_base) % 8;
  endfunction

  function automatic void start_segment(int segment);
    if (segment >= SEGMENT_CAPACITY) begin
      $display("BENCH FAIL: segment records exhausted");
      $finish;
    end
    segment_sealed[segment] = -1;
    segment_first[segment] = -1;
    segment_early[segment] = -1;
  endfunction

  function automatic void clear_model();
    newest.delete();
    segment_base = open_segment + 1;
    open_segment = segment_base;
    open_line = 0;
    start_segment(open_segment);
    frame_second = 1'b0;
    expect_data.delete();
    expect_segment.delete();
    expect_beat.delete();
    pending_edge.delete();
    pending_addr.delete();
    pending_tag.delete();
    model_lines = 0;
    model_lookups = 0;
    model_hits = 0;
    model_misframed = 0;
    model_stalls = 0;
    model_drain_stalls = 0;
    model_drain_stalled = 1'b0;
    inferred_early = 0;
    inferred_drops = 0;
    injected_misses = 0;
    injection_used = 1'b0;
  endfunction

  // retirement of a segment starts when segment + 7 opens, which is no earlier
  // than the 256th line of segment + 6 and no later than the first line of segment + 7
  function automatic longint retire_earliest(int segment);
    if (segment + 6 < open_segment)
      return segment_sealed[segment + 6];
    return NEVER;
  endfunction

  function automatic longint retire_latest(int segment);
    if (segment + 7 <= open_segment && segment_first[segment + 7] >= 0)
      return segment_first[segment + 7];
    return NEVER;
  endfunction

  function automatic int segment_status(int segment, longint accepted);
    int status;
    status = HIT;
    if (accepted > retire_latest(segment))
      return MISS;
    if (accepted >= retire_earliest(segment) - RETIRE_WINDOW)
      status = EITHER;
    if (segment_early[segment] >= 0) begin
      if (accepted > segment_early[segment])
        return MISS;
      status = EITHER;
    end
    return status;
  endfunction

  function automatic int line_status(int line, longint accepted);
    int status;
    if (line_lost[line] >= 0 && accepted > line_lost[line])
      return MISS;
    status = segment_status(line_segment[line], accepted);
    // an entry with injected parity may hit from the window until it is stored
    if (line_injected[line] && status != MISS) begin
      if (accepted > line_edge[line] + SETTLE_CYCLES)
        return MISS;
      status = EITHER;
    end
    return status;
  endfunction

  // A miss where the rules promise a hit is allowed only as an early
  // retirement or a dropped entry, and only in runs that provoke them. The
  // inferred events are later held against EARLY_RETIRE and DROPPED.
  function automatic bit explain_miss(int line, longint accepted);
    int segment;
    int oldest;
    segment = line_segment[line];
    oldest = segment - 7 > segment_base ? segment - 7 : segment_base;
    if (drop_candidate.exists(line)) begin
      line_lost[line] = accepted;
      inferred_drops++;
      return 1'b1;
    end
    if (segment == open_segment) begin
      if (!allow_drop)
        return 1'b0;
      for (int older = oldest; older < segment; older++) begin
        if (segment_status(older, accepted) == HIT) begin
          if (!allow_early)
            return 1'b0;
          segment_early[older] = accepted + RETIRE_WINDOW;
          inferred_early++;
        end
      end
      line_lost[line] = accepted;
      inferred_drops++;
      return 1'b1;
    end
    if (!allow_early)
      return 1'b0;
    for (int older = oldest; older <= segment; older++) begin
      if (segment_status(older, accepted) == HIT) begin
        segment_early[older] = accepted + RETIRE_WINDOW;
        inferred_early++;
      end
    end
    return 1'b1;
  endfunction

  function automatic void check_response(longint accepted, logic [41:0] address, logic hit, logic [10:0] slot);
    int line;
    int status;
    bit allowed;
    string expected;
    line = newest.exists(address) ? newest[address] : -1;
    allowed = 1'b0;
    expected = "";
    // appends accepted at or after the lookup may or may not be seen
    while (line >= 0 && line_edge[line] >= accepted) begin
      if (line_edge[line] <= accepted + LATENCY) begin
        expected = {expected, $sformatf(" or %h", line_slot[line])};
        if (hit && slot == line_slot[line])
          allowed = 1'b1;
      end
      line = line_prev[line];
    end
    status = line < 0 ? MISS : line_status(line, accepted);
    if (line >= 0 && status != MISS)
      expected = {$sformatf("%h%s", line_slot[line], status == EITHER ? " or miss" : ""), expected};
    else
      expected = {"miss", expected};
    if (hit) begin
      if (line >= 0 && status != MISS && slot == line_slot[line])
        allowed = 1'b1;
      if (!allowed)
        error($sformatf("lookup of %h accepted at %0d returned slot %h, expected %s",
                        address, accepted, slot, expected));
    end else begin
      if (line >= 0 && line_injected[line] && accepted > line_edge[line] + SETTLE_CYCLES)
        injected_misses++;
      if (line >= 0 && status == HIT && !explain_miss(line, accepted))
        error($sformatf("lookup of %h accepted at %0d missed, expected slot %h (line %0d of segment %0d)",
                        address, accepted, line_slot[line], line, line_segment[line] - segment_base));
    end
  endfunction

  function automatic void give_slot(logic [41:0] address, logic [255:0] beat0, logic [255:0] beat1);
    int line;
    int beat;
    if (line_count >= LINE_CAPACITY) begin
      $display("BENCH FAIL: line records exhausted");
      $finish;
    end
    line = line_count;
    line_count++;
    line_addr[line] = address;
    line_slot[line] = {3'(position_of(open_segment)), 8'(open_line)};
    line_segment[line] = open_segment;
    line_edge[line] = cycle;
    line_prev[line] = newest.exists(address) ? newest[address] : -1;
    line_lost[line] = -1;
    line_injected[line] = inject_active;
    newest[address] = line;
    if (verbose)
      $display("%0d: line %0d address %h slot %h", cycle, line, address, line_slot[line]);
    if (inject_active)
      injection_used = 1'b1;
    if (open_line == 0) begin
      segment_first[open_segment] = cycle;
      segment_line[open_segment] = line;
    end
    beat = 2 * open_line;
    expect_data.push_back(beat0);
    expect_segment.push_back(open_segment);
    expect_beat.push_back(beat);
    expect_data.push_back(beat1);
    expect_segment.push_back(open_segment);
    expect_beat.push_back(beat + 1);
    recent_addr[recent_count % RECENT] = address;
    recent_count++;
    model_lines++;
    total_lines++;
    last_line_edge = cycle;
    open_line++;
    if (open_line == LINES_PER_SEGMENT) begin
      segment_sealed[open_segment] = cycle;
      open_segment++;
      open_line = 0;
      start_segment(open_segment);
    end
  endfunction

  function automatic void take_beat(logic [41:0] address, logic [255:0] data, logic last);
    if (!frame_second) begin
      if (last) begin
        model_misframed++;
      end else begin
        frame_second = 1'b1;
        frame_addr = address;
        frame_data = data;
      end
    end else if (!last) begin
      model_misframed++;
      frame_addr = address;
      frame_data = data;
    end else begin
      frame_second = 1'b0;
      give_slot(frame_addr, frame_data, data);
    end
  endfunction

  function automatic bit drainable();
    int segment;
    if (expect_data.size() == 0)
      return 1'b0;
    segment = expect_segment[0];
    return segment_sealed[segment] >= 0 && segment_sealed[segment] < cycle;
  endfunction

  function automatic int sealed_beats();
    int count;
    count = 0;
    for (int index = 0; index < expect_data.size(); index++)
      if (segment_sealed[expect_segment[index]] >= 0)
        count++;
    return count;
  endfunction

  // ---------------------------------------------------------------------
  // port monitor and scoreboard, at each core_clk edge

  task automatic observe();
    longint accepted;
    int latency;
    accepted = cycle;

    if ($isunknown({req_wr_ready, req_rd_ready, rsp_valid, drain_valid}))
      error("unknown value on a ready or valid output");

    // readiness
    if (req_rd_ready === 1'b1)
      rd_ready_seen = 1'b1;
    else if (rd_ready_seen)
      model_stalls++;
    if (req_wr_ready === 1'b1)
      wr_ready_seen = 1'b1;
    if (since_reset == INIT_LIMIT + 1 && !(rd_ready_seen && wr_ready_seen))
      error($sformatf("request ports not ready %0d cycles after reset", INIT_LIMIT));

    // append and lookup requests
    if (req_wr_valid && req_wr_ready === 1'b1)
      take_beat(req_wr_addr, req_wr_data, req_wr_last);
    if (req_rd_valid && req_rd_ready === 1'b1) begin
      pending_edge.push_back(accepted);
      pending_addr.push_back(req_rd_addr);
      pending_tag.push_back(req_rd_tag);
      model_lookups++;
      total_lookups++;
      if (record_lookups)
        last_lookup_edge[req_rd_addr] = accepted;
    end

    // responses, in order
    if (rsp_valid === 1'b1) begin
      if (pending_edge.size() == 0) begin
        error("response with no lookup outstanding");
      end else begin
        latency = int'(accepted - pending_edge[0]);
        if (verbose)
          $display("%0d: lookup of %h accepted at %0d: hit %b slot %h", accepted, pending_addr[0],
                   pending_edge[0], rsp_hit, rsp_slot);
        responses++;
        if (latency > max_latency)
          max_latency = latency;
        if (latency != LATENCY)
          error($sformatf("lookup accepted at %0d answered after %0d cycles", pending_edge[0], latency));
        if ($isunknown({rsp_hit, rsp_slot, rsp_tag}))
          error("unknown value in a response");
        else if (rsp_tag != pending_tag[0])
          error($sformatf("response tag %h, expected %h", rsp_tag, pending_tag[0]));
        else if (!rsp_hit && rsp_slot != 0)
          error($sformatf("miss with slot %h", rsp_slot));
        else
          check_response(pending_edge[0], pending_addr[0], rsp_hit, rsp_slot);
        if (rsp_hit === 1'b1)
          model_hits++;
        if (record_lookups) begin
          response_hit[pending_addr[0]] = rsp_hit;
          response_slot[pending_addr[0]] = rsp_slot;
        end
        void'(pending_edge.pop_front());
        void'(pending_addr.pop_front());
        void'(pending_tag.pop_front());
      end
    end else if ({rsp_hit, rsp_slot, rsp_tag} !== '0) begin
      error("response fields not 0 while rsp_valid is 0");
    end
    if (pending_edge.size() > 0 && accepted - pending_edge[0] > LATENCY_LIMIT) begin
      error($sformatf("lookup accepted at %0d got no response", pending_edge[0]));
      void'(pending_edge.pop_front());
      void'(pending_addr.pop_front());
      void'(pending_tag.pop_front());
    end

    // drain; a beat offered and not taken is a stall cycle
    if (drain_valid === 1'b1 && drain_ready === 1'b0) begin
      model_drain_stalls++;
      model_drain_stalled = 1'b1;
      last_drain_stall = accepted;
    end
    if (drain_valid === 1'b1) begin
      if (!drainable()) begin
        error("drain beat offered with no sealed segment waiting");
      end else begin
        if ($isunknown({drain_data, drain_last, drain_seg}) || drain_data != expect_data[0])
          error($sformatf("drain beat %0d of segment %0d carries wrong data",
                          expect_beat[0], expect_segment[0] - segment_base));
        if (drain_last !== (expect_beat[0] == 2 * LINES_PER_SEGMENT - 1))
          error($sformatf("drain_last %b on beat %0d", drain_last, expect_beat[0]));
        if (drain_seg !== 3'(position_of(expect_segment[0])))
          error($sformatf("drain_seg %0d, expected %0d", drain_seg, position_of(expect_segment[0])));
        if (drain_ready) begin
          void'(expect_data.pop_front());
          void'(expect_segment.pop_front());
          void'(expect_beat.pop_front());
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // request drivers

  // append host: beats wait in a queue, each not before a given edge
  logic [41:0]  wr_queue_addr [$];
  logic         wr_queue_last [$];
  longint       wr_queue_time [$];
  bit wr_busy = 1'b0;
  bit wr_auto = 1'b0;
  int wr_percent = 100;
  int wr_reuse_percent = 0;
  int wr_pool = 0;
  int wr_pool_next = 0;
  int wr_pool_end = 0;

  // lookup host
  logic [41:0] rd_queue_addr [$];
  longint      rd_queue_time [$];
  bit rd_busy = 1'b0;
  bit rd_auto = 1'b0;
  int rd_percent = 100;
  int rd_recent_percent = 50;
  int rd_newest_percent = 10;
  int rd_old_percent = 0;
  int rd_follow_percent = 0;
  longint follow_next = 0;
  int rd_pool = 0;
  int rd_pool_low = 0;
  int rd_pool_percent = 0;
  int rd_ring_percent = 0;
  logic [7:0] next_tag = '0;

  // drain_ready: 0 high, 1 random low, 2 low
  int drain_mode = 0;
  int drain_low_percent = 10;

  int same_rows_set = 1;

  // new random appends keep out of the way rows of these hashes, and out of
  // one shard when wr_skip_shard is 0 to 3
  logic [33:0] wr_avoid [$];
  int wr_skip_shard = -1;

  localparam int POOL_NONE = 0;
  localparam int POOL_ONE_SHARD = 1;
  localparam int POOL_SAME_ROWS = 2;

  function automatic logic [41:0] pool_address(int pool, int index);
    if (pool == POOL_ONE_SHARD)
      return one_shard_list[index % 2000][41:0];
    return same_rows_list[16 * same_rows_set + index % 16][41:0];
  endfunction

  function automatic void queue_beat(logic [41:0] address, logic last, longint not_before);
    wr_queue_addr.push_back(address);
    wr_queue_last.push_back(last);
    wr_queue_time.push_back(not_before);
  endfunction

  function automatic void queue_line(logic [41:0] address, longint not_before);
    queue_beat(address, 1'b0, not_before);
    queue_beat(random_address(), 1'b1, not_before);
  endfunction

  function automatic void queue_lookup(logic [41:0] address, longint not_before);
    rd_queue_addr.push_back(address);
    rd_queue_time.push_back(not_before);
  endfunction

  function automatic logic [41:0] recent_pick(int back_min, int back_span);
    longint back;
    back = back_min + random_below(back_span);
    if (back >= recent_count)
      back = random_below(int'(recent_count));
    if (back >= RECENT)
      back = RECENT - 1;
    return recent_addr[(recent_count - 1 - back) % RECENT];
  endfunction

  function automatic logic [41:0] auto_append_address();
    logic [41:0] address;
    if (wr_pool != POOL_NONE) begin
      if (recent_count > 0 && chance(wr_reuse_percent))
        return recent_pick(0, 8);
      return pool_address(wr_pool, wr_pool_next++);
    end
    if (recent_count > 0 && chance(wr_reuse_percent))
      return recent_pick(0, 1024);
    address = random_address();
    while (shares_row(address, wr_avoid) ||
           (wr_skip_shard >= 0 && int'(hash_of(address)[1:0]) == wr_skip_shard))
      address = random_address();
    return address;
  endfunction

  function automatic logic [41:0] address_in_shard(int shard);
    logic [41:0] address;
    address = random_address();
    while (int'(hash_of(address)[1:0]) != shard || shares_row(address, wr_avoid))
      address = random_address();
    return address;
  endfunction

  // A line of an earlier turn of the ring. Half of them come from 16 turns
  // back, where the generation counter of their position has wrapped to the
  // value their entries were written with.
  function automatic logic [41:0] ring_pick();
    int segment;
    segment = open_segment - 128 - random_below(7);
    if (segment < segment_base || chance(50)) begin
      if (open_segment - 8 <= segment_base)
        return random_address();
      segment = segment_base + random_below(open_segment - 8 - segment_base);
    end
    return line_addr[segment_line[segment] + random_below(LINES_PER_SEGMENT)];
  endfunction

  function automatic logic [41:0] auto_lookup_address();
    int choice;
    choice = random_below(100);
    // every line in turn once it is FOLLOW_LINES old, so that a lost entry is found
    if (choice < rd_follow_percent) begin
      if (follow_next < recent_count - RECENT + FOLLOW_LINES)
        follow_next = recent_count - RECENT + FOLLOW_LINES;
      if (follow_next < recent_count - FOLLOW_LINES)
        return recent_addr[(follow_next++) % RECENT];
    end
    choice = random_below(100);
    if (choice < rd_ring_percent)
      return ring_pick();
    choice -= rd_ring_percent;
    if (recent_count == 0 || choice >= rd_recent_percent + rd_old_percent + rd_pool_percent)
      return random_address();
    if (choice < rd_pool_percent) begin
      if (rd_pool == POOL_SAME_ROWS)
        return pool_address(rd_pool, random_below(16));
      if (wr_pool_next > rd_pool_low)
        return pool_address(rd_pool, rd_pool_low + random_below(wr_pool_next - rd_pool_low));
      return random_address();
    end
    choice -= rd_pool_percent;
    // lines near the ring's retiring end, six to eight segments back
    if (choice < rd_old_percent)
      return recent_pick(1500, 600);
    if (chance(rd_newest_percent))
      return recent_pick(0, 4);
    return recent_pick(0, 1800);
  endfunction

  task automatic drive();
    logic [41:0] address;
    // append port
    if (req_wr_valid && req_wr_ready === 1'b1)
      wr_busy = 1'b0;
    if (!wr_busy) begin
      if (wr_queue_addr.size() == 0 && wr_auto && (wr_pool == POOL_NONE || wr_pool_next < wr_pool_end))
        queue_line(auto_append_address(), 0);
      if (wr_queue_addr.size() > 0 && wr_queue_time[0] <= cycle + 1 && chance(wr_percent)) begin
        req_wr_valid <= 1'b1;
        req_wr_addr <= wr_queue_addr.pop_front();
        req_wr_data <= random_beat();
        req_wr_last <= wr_queue_last.pop_front();
        void'(wr_queue_time.pop_front());
        wr_busy = 1'b1;
      end else begin
        req_wr_valid <= 1'b0;
        req_wr_addr <= random_address();
        req_wr_last <= random32() & 1;
      end
    end

    // lookup port
    if (req_rd_valid && req_rd_ready === 1'b1)
      rd_busy = 1'b0;
    if (!rd_busy) begin
      if (rd_queue_addr.size() == 0 && rd_auto)
        queue_lookup(auto_lookup_address(), 0);
      if (rd_queue_addr.size() > 0 && rd_queue_time[0] <= cycle + 1 && chance(rd_percent)) begin
        address = rd_queue_addr.pop_front();
        void'(rd_queue_time.pop_front());
        req_rd_valid <= 1'b1;
        req_rd_addr <= address;
        req_rd_tag <= next_tag;
        next_tag = next_tag + 1;
        rd_busy = 1'b1;
      end else begin
        req_rd_valid <= 1'b0;
        req_rd_addr <= random_address();
        req_rd_tag <= 8'(random32());
      end
    end

    // drain
    case (drain_mode)
      0: drain_ready <= 1'b1;
      1: drain_ready <= !chance(drain_low_percent);
      default: drain_ready <= 1'b0;
    endcase
  endtask

  always @(posedge core_clk) begin
    cycle++;
    if (core_rst_n !== 1'b1) begin
      core_reset_edges++;
      // The first edge in reset still shows outputs from before it. The
      // readies and the valids must be low from the second edge on.
      if (core_reset_edges == 1)
        clear_model();
      if (core_reset_edges >= 2 && {req_wr_ready, req_rd_ready} !== 2'b00)
        error($sformatf("ready not 0 in edge %0d of a core reset: wr_ready %b rd_ready %b",
                        core_reset_edges, req_wr_ready, req_rd_ready));
      if (core_reset_edges >= 2 && {rsp_valid, drain_valid, rsp_hit, rsp_slot, rsp_tag} !== '0)
        error($sformatf("response or drain output not 0 in edge %0d of a core reset: rsp_valid %b drain_valid %b",
                        core_reset_edges, rsp_valid, drain_valid));
      since_reset = 0;
      rd_ready_seen = 1'b0;
      wr_ready_seen = 1'b0;
    end else begin
      core_reset_edges = 0;
      since_reset++;
      observe();
    end
    drive();
  end

  // ---------------------------------------------------------------------
  // register port

  int reg_reset_edges = 0;
  logic ack_before = 1'b0;
  logic req_before = 1'b0;
  logic [31:0] rdata_before;

  // four-phase rules at the port
  always @(posedge reg_clk) begin
    if (reg_rst_n !== 1'b1) begin
      reg_reset_edges++;
      if (reg_reset_edges >= 2 && cfg_ack !== 1'b0)
        error("cfg_ack not 0 during register reset");
      ack_before = 1'b0;
    end else begin
      reg_reset_edges = 0;
      if ($isunknown(cfg_ack))
        error("cfg_ack unknown");
      if (cfg_ack && !ack_before && !req_before)
        error("cfg_ack rose with no request");
      if (!cfg_ack && ack_before && req_before)
        error("cfg_ack fell while the request was high");
      if (cfg_ack && ack_before && cfg_rdata !== rdata_before)
        error("cfg_rdata changed while cfg_ack was high");
      ack_before = cfg_ack;
    end
    req_before = cfg_req;
    rdata_before = cfg_rdata;
  end

  logic [31:0] reg_data;
  bit reg_done;
  bit reg_abandon_on_reset = 1'b1;
  bit reg_start_now = 1'b0;
  realtime reg_ack_time;

  // Time in whole picoseconds. $realtime goes through a variable, because
  // the simulator takes whole nanoseconds where it stands in an expression.
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // The master runs as one process, so that its body is built once.
  // A register reset abandons the access: the master drops its request as
  // well, because it sits in the same reset domain.
  bit reg_command = 1'b0;
  bit reg_command_write;
  logic [7:0] reg_command_index;
  logic [31:0] reg_command_value;

  initial begin
    int waited;
    forever begin
      wait (reg_command);
      reg_done = 1'b0;
      reg_data = 'x;
      if (!reg_start_now)
        @(negedge reg_clk);
      reg_start_now = 1'b0;
      cfg_write <= reg_command_write;
      cfg_addr <= reg_command_index;
      cfg_wdata <= reg_command_value;
      cfg_req <= 1'b1;
      waited = 0;
      forever begin
        @(posedge reg_clk);
        if ((reg_abandon_on_reset && reg_rst_n !== 1'b1) || cfg_ack === 1'b1 || waited > REG_TIMEOUT)
          break;
        waited++;
      end
      if (reg_rst_n !== 1'b1 && reg_abandon_on_reset) begin
        @(negedge reg_clk);
        cfg_req <= 1'b0;
      end else if (cfg_ack !== 1'b1) begin
        error($sformatf("no cfg_ack for register %h", reg_command_index));
        cfg_req <= 1'b0;
      end else begin
        reg_data = cfg_rdata;
        reg_ack_time = $realtime;
        @(negedge reg_clk);
        cfg_req <= 1'b0;
        waited = 0;
        forever begin
          @(posedge reg_clk);
          if (cfg_ack === 1'b0 || reg_rst_n !== 1'b1 || waited > REG_TIMEOUT)
            break;
          waited++;
        end
        if (cfg_ack !== 1'b0 && reg_rst_n === 1'b1)
          error($sformatf("cfg_ack for register %h never fell", reg_command_index));
        else
          reg_done = 1'b1;
      end
      reg_command = 1'b0;
    end
  end

  realtime core_reset_time;
  longint watchdog_limit = 400000;

  localparam logic [7:0] checked_index [8] = '{REG_ID, REG_SEGMENTS, REG_LINES, REG_LOOKUPS,
                                               REG_HITS, REG_MISFRAMED, REG_RD_STALLS, REG_DRAIN_STALLS};
  localparam string checked_name [8] = '{"ID", "SEGMENTS", "LINES", "LOOKUPS", "HITS", "MISFRAMED", "RD_STALLS",
                                         "DRAIN_STALLS"};

  // The sequences live in a class because Verilator builds class methods
  // once, where it would copy a module task into every place that calls it.
  class Bench;

    static task reg_access(input bit write, input logic [7:0] index, input logic [31:0] value);
      reg_command_write = write;
      reg_command_index = index;
      reg_command_value = value;
      reg_command = 1'b1;
      wait (!reg_command);
    endtask

    static task reg_read(input logic [7:0] index, output logic [31:0] value);
      reg_access(1'b0, index, '0);
      if (!reg_done)
        error($sformatf("read of register %h not completed", index));
      value = reg_data;
    endtask

    static task reg_write(input logic [7:0] index, input logic [31:0] value);
      int stalls_before;
      stalls_before = model_drain_stalls;
      reg_access(1'b1, index, value);
      if (!reg_done)
        error($sformatf("write of register %h not completed", index));
      else if (index == REG_ERRORS && value[4])
        drain_stalled_cleared(stalls_before);
    endtask

    // The write to ERRORS takes effect in a core_clk cycle well inside the
    // access, and a stall in that cycle stays logged. Bit 4 is therefore
    // known to be clear when the drain did not stall during the access, and
    // known to be set when it still stalls at the end of it. Any other case
    // has no expectation, so it fails.
    static function void drain_stalled_cleared(input int stalls_before);
      if (model_drain_stalls == stalls_before)
        model_drain_stalled = 1'b0;
      else if (cycle - last_drain_stall > 2)
        error("ERRORS bit 4 cleared while the drain stalled and then ran again: no expected value");
    endfunction

    static task expect_register(input logic [7:0] index, input logic [31:0] expected, input string name);
      logic [31:0] value;
      reg_read(index, value);
      if (value !== expected)
        error($sformatf("%s reads %h, expected %h", name, value, expected));
    endtask

    // ---------------------------------------------------------------------
    // common steps of the runs

    static task wait_cycles(input int count);
      repeat (count) @(negedge core_clk);
    endtask

    static task core_reset_pulse(input int length);
      @(negedge core_clk);
      core_reset_request_n <= 1'b0;
      core_reset_time = $realtime;
      repeat (length) @(negedge core_clk);
      core_reset_request_n <= 1'b1;
      wait (core_rst_n === 1'b1);
    endtask

    static task reg_reset_pulse(input int length);
      @(negedge reg_clk);
      reg_reset_request_n <= 1'b0;
      repeat (length) @(negedge reg_clk);
      reg_reset_request_n <= 1'b1;
      wait (reg_rst_n === 1'b1);
    endtask

    static task wait_ready();
      int waited;
      waited = 0;
      while (!(rd_ready_seen && wr_ready_seen && core_rst_n)) begin
        @(negedge core_clk);
        waited++;
        if (waited > 2000) begin
          error("request ports never became ready");
          finish_run();
        end
      end
    endtask

    static task power_on();
      core_reset_request_n <= 1'b0;
      reg_reset_request_n <= 1'b0;
      repeat (3) @(negedge reg_clk);
      reg_reset_request_n <= 1'b1;
      wait (reg_rst_n === 1'b1);
      @(negedge core_clk);
      core_reset_request_n <= 1'b1;
      wait_ready();
    endtask

    // Stops new requests and waits until every response is back.
    static task stop_traffic();
      int waited;
      wr_auto = 1'b0;
      rd_auto = 1'b0;
      waited = 0;
      while (wr_queue_addr.size() > 0 || rd_queue_addr.size() > 0 || wr_busy || rd_busy) begin
        @(negedge core_clk);
        waited++;
        if (waited > 50000) begin
          error("requests still waiting after 50,000 cycles");
          finish_run();
        end
      end
      wait_cycles(LATENCY_LIMIT + 2);
    endtask

    static task drain_sealed();
      int waited;
      drain_mode = 0;
      waited = 0;
      while (sealed_beats() > 0) begin
        @(negedge core_clk);
        waited++;
        if (waited > 4000) begin
          error($sformatf("%0d sealed beats not drained", sealed_beats()));
          return;
        end
      end
    endtask

    static task wait_lines(input longint count, input int limit);
      longint target;
      longint start;
      target = total_lines + count;
      start = cycle;
      while (total_lines < target) begin
        @(negedge core_clk);
        if (cycle - start > limit) begin
          error($sformatf("only %0d of %0d lines accepted in %0d cycles", count - (target - total_lines), count, limit));
          finish_run();
        end
      end
    endtask

    // Register check at a quiet point: no requests, every sealed segment drained.
    // Reads STATUS and holds its indexed positions to the ring rules. Both
    // kinds of retirement take the oldest position first, so the indexed
    // positions run back from the open one without a gap. A position found
    // retired early counts as seen, and its lines must miss from now on.
    static task sync_status(input string where, output logic [31:0] status);
      int open_before;
      int count;
      logic [7:0] indexed;
      logic [7:0] run;
      open_before = open_segment;
      reg_read(REG_STATUS, status);
      if (!reg_done || status[0] !== 1'b1)
        return;
      indexed = status[11:4];
      count = $countones(indexed);
      run = '0;
      for (int back = 0; back < count; back++)
        run[(int'(status[3:1]) - back + 8) % 8] = 1'b1;
      if (count < 1 || count > 7 || indexed !== run)
        error($sformatf("%s: STATUS %h indexed positions do not run back from the open one", where, status));
      if (open_segment != open_before || status[3:1] !== 3'(position_of(open_segment)))
        return;
      for (int segment = open_segment - 6; segment < open_segment; segment++) begin
        if (segment < segment_base)
          continue;
        if (indexed[position_of(segment)] && segment_early[segment] >= 0 && segment_early[segment] < cycle - 400)
          error($sformatf("%s: STATUS %h shows position %0d indexed after its lines missed", where, status,
                          position_of(segment)));
        if (!indexed[position_of(segment)] && segment_status(segment, cycle) == HIT) begin
          if (!allow_early)
            error($sformatf("%s: STATUS %h shows position %0d retired early", where, status, position_of(segment)));
          segment_early[segment] = cycle;
          inferred_early++;
        end
      end
    endtask

    static task check_registers(input string where);
      logic [31:0] status;
      logic [31:0] early;
      logic [31:0] dropped;
      logic [31:0] parity;
      logic [7:0] candidates;
      logic [31:0] expected [8];
      string label;
      int segments;
      stop_traffic();
      drain_sealed();
      wait_cycles(400);

      sync_status(where, status);
      candidates = '0;
      for (int segment = open_segment - 6; segment <= open_segment; segment++)
        if (segment >= segment_base && (segment_early[segment] < 0 || segment == open_segment))
          candidates[position_of(segment)] = 1'b1;
      if (status[0] !== 1'b1)
        error($sformatf("%s: STATUS %h not initialized", where, status));
      if (status[3:1] !== 3'(position_of(open_segment)))
        error($sformatf("%s: STATUS %h open position, expected %0d", where, status, position_of(open_segment)));
      if (status[11:4] !== candidates)
        error($sformatf("%s: STATUS %h indexed positions, expected %b", where, status, candidates));
      if (status[12] !== 1'b0)
        error($sformatf("%s: STATUS %h drain busy with nothing sealed", where, status));
      if (status[31:13] !== '0)
        error($sformatf("%s: STATUS %h unused bits set", where, status));

      segments = open_segment - segment_base;
      expected[0] = ID_VALUE;
      expected[1] = 32'(segments);
      expected[2] = 32'(model_lines);
      expected[3] = 32'(model_lookups);
      expected[4] = 32'(model_hits);
      expected[5] = 32'(model_misframed);
      expected[6] = 32'(model_stalls);
      // drain_sealed above holds drain_ready high, so the drain is steady
      expected[7] = 32'(model_drain_stalls);
      // Labels are built in a variable first, because a string temporary
      // passed to a task that waits is freed too early in Verilator.
      foreach (expected[item]) begin
        label = {where, ": ", checked_name[item]};
        expect_register(checked_index[item], expected[item], label);
      end

      reg_read(REG_EARLY_RETIRE, early);
      if (!allow_early && early != 0)
        error($sformatf("%s: EARLY_RETIRE %0d in a run that should not retire early", where, early));
      if (early < inferred_early)
        error($sformatf("%s: EARLY_RETIRE %0d does not explain %0d early retirements seen", where, early, inferred_early));
      reg_read(REG_DROPPED, dropped);
      if (!allow_drop && dropped != 0)
        error($sformatf("%s: DROPPED %0d in a run that should drop nothing", where, dropped));
      if (dropped < inferred_drops)
        error($sformatf("%s: DROPPED %0d does not explain %0d lost lines", where, dropped, inferred_drops));
      reg_read(REG_PARITY_ERR, parity);
      if (!injection_used && parity != 0)
        error($sformatf("%s: PARITY_ERR %0d with no injection", where, parity));
      if (parity < injected_misses)
        error($sformatf("%s: PARITY_ERR %0d below %0d misses of injected lines", where, parity, injected_misses));
      $display("%s: %0d lines, %0d lookups, %0d hits, %0d segments, early retirements %0d (seen %0d), dropped %0d (seen %0d), parity errors %0d, stalls %0d, drain stalls %0d",
               where, model_lines, model_lookups, model_hits, segments, early, inferred_early,
               dropped, inferred_drops, parity, model_stalls, model_drain_stalls);
    endtask

    // Bits 3:0 as the run gives them, bit 4 from the bench's own stall count.
    // A first stall during the read may or may not be logged by then.
    static task check_errors(input logic [3:0] expected, input string where);
      logic [31:0] value;
      logic [31:0] at_start;
      at_start = {27'b0, model_drain_stalled, expected};
      reg_read(REG_ERRORS, value);
      if (value !== {27'b0, model_drain_stalled, expected} && value !== at_start)
        error($sformatf("%s: ERRORS reads %h, expected %h", where, value, {27'b0, model_drain_stalled, expected}));
    endtask

    // drain_ready high from the next edge on, until DRAIN_QUIET edges have
    // passed with no stall
    static task hold_drain_ready();
      drain_mode = 0;
      @(negedge core_clk);
      while (last_drain_stall >= 0 && cycle - last_drain_stall < DRAIN_QUIET)
        @(negedge core_clk);
    endtask

    // DRAIN_STALLS at a point where the run has held the drain steady
    // (drain_ready high, or no beat offered) for DRAIN_QUIET cycles and keeps
    // it so during the read: the value must equal the bench's count. A read
    // whose precondition does not hold fails, and checks nothing.
    static task check_drain_stalls(input string where);
      logic [31:0] value;
      int count_before;
      count_before = model_drain_stalls;
      if (last_drain_stall >= 0 && cycle - last_drain_stall < DRAIN_QUIET) begin
        error($sformatf("%s: DRAIN_STALLS read only %0d cycles after a stall", where, cycle - last_drain_stall));
        return;
      end
      reg_read(REG_DRAIN_STALLS, value);
      if (model_drain_stalls != count_before)
        error($sformatf("%s: the drain stalled during the read of DRAIN_STALLS", where));
      else if (reg_done && value !== 32'(count_before))
        error($sformatf("%s: DRAIN_STALLS reads %0d (%h), expected %0d", where, value, value, count_before));
    endtask

    // DRAIN_STALLS while the drain may stall: the access is performed in
    // core_clk after it starts and before it ends, and counts the stalls up
    // to a couple of cycles before that, so the value lies between the
    // bench's counts at the start and at the end of the read.
    static task check_drain_stalls_between(input string where);
      logic [31:0] value;
      int count_before;
      count_before = model_drain_stalls;
      reg_read(REG_DRAIN_STALLS, value);
      if (reg_done && ($isunknown(value) || value < 32'(count_before) || value > 32'(model_drain_stalls)))
        error($sformatf("%s: DRAIN_STALLS reads %0d (%h) during stalls, expected %0d to %0d",
                        where, value, value, count_before, model_drain_stalls));
    endtask

    `include "lli_tb_runs.svh"

  endclass

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    #(0.5);
    fork
      begin
        wait (cycle >= watchdog_limit);
        error($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_limit));
        finish_run();
      end
    join_none
    $display("run %s, seed %0d, core_clk %0.3f ns", test_name, seed, core_period);
    case (test_name)
      "workload":       Bench::run_workload();
      "random_traffic": Bench::run_random_traffic();
      "drain_stall":    Bench::run_drain_stall();
      "ordering":       Bench::run_ordering();
      "stash":          Bench::run_stash();
      "retire":         Bench::run_retire();
      "one_shard":      Bench::run_one_shard();
      "core_reset":     Bench::run_core_reset();
      "reg_reset":      Bench::run_reg_reset();
      "registers":      Bench::run_registers();
      "placement":      Bench::run_placement();
      "early_retire":   Bench::run_early_retire();
      default:          error({"unknown run ", test_name});
    endcase
    $display("FIGURE cycles %0d", cycle);
    finish_run();
  end

endmodule
