// Lookups of a carried victim that a new append updates in place, checked at the ports of lli_top
`timescale 1ns/1ps

module victim_merge_tb;

  localparam int LATENCY = 10;
  localparam int RESET_CYCLES = 48;
  localparam int INIT_LIMIT = 400;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int LINES_PER_SEGMENT = 256;
  localparam int TRIALS = 48;
  localparam int GAPS = 16;
  localparam int FIRST_GAP = 2;
  localparam int LINE_SPACING = 4;     // cycles between segment 0 lines
  localparam int LEAD = 8;             // lookups of x before the evicting line
  localparam int TRAIL = 16;           // lookups of x after its new append
  localparam int SETTLE = 40;
  localparam int BOOK_SIZE = 512;
  localparam int APPENDS_KEPT = 4;
  localparam int ERROR_PRINTS = 10;

  // clocks and resets
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic core_reset_request_n = 1'b0;
  logic reg_reset_request_n = 1'b0;

  always #0.5 core_clk = ~core_clk;
  always #10.0 reg_clk = ~reg_clk;

  // The reset pins follow the request at their own clock's edge, as from a reset register.
  always @(posedge core_clk) core_rst_n <= core_reset_request_n;
  always @(posedge reg_clk) reg_rst_n <= reg_reset_request_n;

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
  wire [255:0]  drain_data;
  wire          drain_last;
  wire [2:0]    drain_seg;
  wire          cfg_ack;
  wire [31:0]   cfg_rdata;
  wire [8:0]    scan_out;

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
    .drain_ready  (1'b1),
    .drain_data   (drain_data),
    .drain_last   (drain_last),
    .drain_seg    (drain_seg),
    .cfg_req      (1'b0),
    .cfg_ack      (cfg_ack),
    .cfg_write    (1'b0),
    .cfg_addr     (8'd0),
    .cfg_wdata    (32'd0),
    .cfg_rdata    (cfg_rdata),
    .scan_en      (1'b0),
    .scan_in      (9'd0),
    .scan_out     (scan_out)
  );

  // failures
  int    errors = 0;
  string first_error = "";

  function automatic void fail(string message);
    if (errors == 0) first_error = message;
    errors++;
    if (errors <= ERROR_PRINTS) $display("victim_merge: error: %s", message);
  endfunction

  // appends seen at the port, by address
  typedef struct packed {
    int          at;
    logic [10:0] slot;
  } append_t;

  int          book_index [logic [41:0]];
  logic [41:0] book_address [BOOK_SIZE];
  int          book_count = 0;
  append_t     book_append [BOOK_SIZE][APPENDS_KEPT];
  int          book_appends [BOOK_SIZE];

  function automatic int book_entry(logic [41:0] address);
    if (book_index.exists(address)) return book_index[address];
    if (book_count == BOOK_SIZE) begin
      fail($sformatf("more than %0d addresses appended", BOOK_SIZE));
      return -1;
    end
    book_index[address] = book_count;
    book_address[book_count] = address;
    book_appends[book_count] = 0;
    book_count++;
    return book_count - 1;
  endfunction

  function automatic void record_append(logic [41:0] address, int at, logic [10:0] slot);
    int entry;
    entry = book_entry(address);
    if (entry < 0) return;
    if (book_appends[entry] == APPENDS_KEPT) begin
      fail($sformatf("address %h appended more than %0d times", address, APPENDS_KEPT));
      return;
    end
    book_append[entry][book_appends[entry]] = '{at, slot};
    book_appends[entry]++;
  endfunction

  function automatic int last_append_edge(logic [41:0] address);
    int entry;
    if (!book_index.exists(address)) return -1;
    entry = book_index[address];
    return book_appends[entry] == 0 ? -1 : book_append[entry][book_appends[entry] - 1].at;
  endfunction

  typedef struct packed {
    int          at;
    logic [41:0] address;
    logic [7:0]  tag;
  } lookup_t;

  function automatic string appends_text(logic [41:0] address);
    string text;
    int entry;
    if (!book_index.exists(address)) return "never appended";
    entry = book_index[address];
    text = "appended with";
    for (int i = 0; i < book_appends[entry]; i++)
      text = {text, $sformatf("%s slot %0h at edge %0d", i == 0 ? "" : ",", book_append[entry][i].slot,
                              book_append[entry][i].at)};
    return text;
  endfunction

  // Nothing retires here, so a lookup accepted at edge k must return the slot of the newest
  // append accepted before k, or of one accepted from k on and before the response. It may
  // miss only when no append came before k.
  function automatic bit lookup_allowed(lookup_t lookup, logic hit, logic [10:0] slot);
    int entry;
    int newest;
    bit slot_ok;
    newest = -1;
    slot_ok = 1'b0;
    if (book_index.exists(lookup.address)) begin
      entry = book_index[lookup.address];
      for (int i = 0; i < book_appends[entry]; i++) begin
        if (book_append[entry][i].at < lookup.at) newest = i;
        else if (book_append[entry][i].at < lookup.at + LATENCY && book_append[entry][i].slot == slot) slot_ok = 1'b1;
      end
      if (newest >= 0 && book_append[entry][newest].slot == slot) slot_ok = 1'b1;
    end
    if (!hit) return newest < 0 && slot == 11'd0;
    return slot_ok;
  endfunction

  // trial record, for the counts on x
  typedef struct packed {
    int   at;
    logic hit;
  } result_t;

  logic [41:0] trial_x = '0;
  int          trial_number = -1;
  int          trial_start = 0;
  int          trial_gap = 0;
  result_t     trial_results [$];

  int lookups_checked = 0;
  int misses_allowed = 0;
  int x_lookups = 0;
  int x_after = 0;
  int trials_near [2] = '{0, 0};   // trials with a lookup of x at a and at a + 1
  int trials_missed = 0;

  function automatic void check_response(lookup_t lookup, logic hit, logic [10:0] slot);
    bit of_x;
    of_x = trial_number >= 0 && lookup.address == trial_x && lookup.at >= trial_start;
    lookups_checked++;
    if (of_x) trial_results.push_back('{lookup.at, hit});
    if (lookup_allowed(lookup, hit, slot)) begin
      if (!hit) misses_allowed++;
    end else begin
      fail($sformatf("edge %0d: lookup of %h accepted at edge %0d (tag %0d)%s returned %s, %s",
                     lookup.at + LATENCY, lookup.address, lookup.at, lookup.tag,
                     of_x ? $sformatf(" in trial %0d (gap %0d)", trial_number, trial_gap) : "",
                     hit ? $sformatf("slot %0h", slot) : "a miss", appends_text(lookup.address)));
    end
  endfunction

  // monitor of every transfer, as sampled at each rising edge
  int          edge_number = 0;
  int          wr_accept_edge = -1;
  logic [41:0] line_address = '0;
  logic [2:0]  position = 3'd0;
  logic [7:0]  line = 8'd0;
  lookup_t     pending [$];

  always @(posedge core_clk) begin
    edge_number++;
    if (!core_rst_n) begin
      pending.delete();
    end else begin
      if (req_wr_valid && req_wr_ready) begin
        wr_accept_edge = edge_number;
        if (!req_wr_last) begin
          line_address = req_wr_addr;
        end else begin
          record_append(line_address, edge_number, {position, line});
          line = line + 8'd1;
          if (line == 8'd0) position = position + 3'd1;
        end
      end

      if (pending.size() != 0 && pending[0].at + LATENCY == edge_number) begin
        if (rsp_valid !== 1'b1 || rsp_tag !== pending[0].tag)
          fail($sformatf("edge %0d: response valid %b tag %0d, the lookup of %h (tag %0d) from edge %0d is due",
                         edge_number, rsp_valid, rsp_tag, pending[0].address, pending[0].tag, pending[0].at));
        else
          check_response(pending[0], rsp_hit, rsp_slot);
        void'(pending.pop_front());
      end else if (rsp_valid !== 1'b0) begin
        fail($sformatf("edge %0d: response valid %b with no lookup due", edge_number, rsp_valid));
      end

      if (req_rd_valid && req_rd_ready) pending.push_back('{edge_number, req_rd_addr, req_rd_tag});
    end
  end

  // driver; inputs change at the falling edge for the rising edge that follows
  typedef struct packed {
    int          earliest;
    logic [41:0] address;
  } line_t;

  typedef struct packed {
    int          at;
    logic [41:0] address;
  } plan_t;

  line_t lines [$];
  plan_t plan [$];
  int    beat = 0;
  int    line_wait = 0;
  int    random_percent = 0;
  logic [7:0] next_tag = 8'd0;

  function automatic logic [41:0] random_address();
    if (book_count != 0 && $urandom_range(1, 0) == 1) return book_address[$urandom_range(book_count - 1, 0)];
    return 42'({$urandom, $urandom});
  endfunction

  task automatic tick();
    int next;
    @(negedge core_clk);
    next = edge_number + 1;

    // append port
    if (beat != 0 && wr_accept_edge == edge_number) begin
      line_wait = 0;
      if (beat == 1) begin
        beat = 2;
      end else begin
        beat = 0;
        void'(lines.pop_front());
      end
    end
    if (beat == 0 && lines.size() != 0 && lines[0].earliest <= next) beat = 1;
    if (beat != 0) begin
      line_wait++;
      if (line_wait == 200) fail($sformatf("edge %0d: a beat of %h waited 200 cycles", next, lines[0].address));
    end
    req_wr_valid = beat != 0;
    req_wr_last = beat == 2;
    if (beat != 0) req_wr_addr = lines[0].address;
    req_wr_data = {8{$urandom}};

    // lookup port
    while (plan.size() != 0 && plan[0].at < next) void'(plan.pop_front());
    req_rd_valid = 1'b0;
    if (plan.size() != 0 && plan[0].at == next) begin
      req_rd_valid = 1'b1;
      req_rd_addr = plan[0].address;
    end else if (plan.size() == 0 && $urandom_range(99, 0) < random_percent) begin
      req_rd_valid = 1'b1;
      req_rd_addr = random_address();
    end
    if (req_rd_valid) begin
      req_rd_tag = next_tag;
      next_tag = next_tag + 8'd1;
    end
  endtask

  task automatic run_until_idle();
    while (lines.size() != 0 || beat != 0 || plan.size() != 0) tick();
  endtask

  // addresses
  logic [43:0] case_words [LINES_PER_SEGMENT + 2 * TRIALS];

  function automatic logic [41:0] evicted(int trial);
    return case_words[LINES_PER_SEGMENT + 2 * trial][41:0];
  endfunction

  function automatic logic [41:0] evicting(int trial);
    return case_words[LINES_PER_SEGMENT + 2 * trial + 1][41:0];
  endfunction

  // One trial: d evicts x, and x is appended again gap cycles after d, so that for some gaps
  // the new append updates x in place while the shard still carries it as its victim. A lookup
  // whose bloom read comes before the new append's bloom write can then find x only as the
  // victim, and misses if x has already been written to its bank and released.
  // Lookups of x come on every other cycle, because lookups in every cycle would hold the
  // engine off the banks. Phase 1 puts one at a + 1, phase 0 one at a.
  task automatic run_trial(int trial);
    int gap, phase, start, append_edge;
    int offset;
    bit near [2];
    string missed;
    gap = FIRST_GAP + trial % GAPS;
    phase = 1 - (trial / GAPS) % 2;
    start = edge_number + 1 + LEAD;
    append_edge = start + 1 + gap;

    trial_number = trial;
    trial_start = start - LEAD;
    trial_x = evicted(trial);
    trial_gap = gap;
    trial_results.delete();

    lines.push_back('{start, evicting(trial)});
    lines.push_back('{append_edge - 1, trial_x});
    for (int at = start - LEAD; at <= append_edge + TRAIL; at++)
      if (((at - append_edge) & 1) == phase) plan.push_back('{at, trial_x});
    run_until_idle();
    repeat (LATENCY + 2) tick();
    trial_number = -1;

    if (last_append_edge(trial_x) != append_edge)
      $display("victim_merge: trial %0d: x appended at edge %0d, planned for %0d", trial,
               last_append_edge(trial_x), append_edge);
    append_edge = last_append_edge(trial_x);
    near = '{1'b0, 1'b0};
    missed = "";
    foreach (trial_results[i]) begin
      offset = trial_results[i].at - append_edge;
      x_lookups++;
      if (offset > 0) x_after++;
      if (offset == 0 || offset == 1) near[offset] = 1'b1;
      if (!trial_results[i].hit)
        missed = {missed, $sformatf(" a %s %0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset)};
    end
    for (int i = 0; i < 2; i++) trials_near[i] += near[i];
    if (missed != "") begin
      trials_missed++;
      $display("victim_merge: trial %0d in shard %0d, gap %0d, lookups at %s offsets: x missed at%s", trial,
               trial % 4, gap, phase == 1 ? "odd" : "even", missed);
    end
  endtask

  initial begin
    int start;

    $readmemh("tests/cases/victim_merge.hex", case_words);
    for (int i = 0; i < LINES_PER_SEGMENT + 2 * TRIALS; i++)
      if ($isunknown(case_words[i])) fail($sformatf("tests/cases/victim_merge.hex: word %0d missing", i));

    // reset and initialization
    repeat (RESET_CYCLES) tick();
    core_reset_request_n = 1'b1;
    reg_reset_request_n = 1'b1;
    start = edge_number;
    while (req_wr_ready !== 1'b1 || req_rd_ready !== 1'b1) begin
      tick();
      if (edge_number - start > INIT_LIMIT) begin
        fail($sformatf("edge %0d: ready still low %0d cycles after reset", edge_number, INIT_LIMIT));
        break;
      end
    end

    // segment 0, with random lookups
    random_percent = 25;
    for (int i = 0; i < LINES_PER_SEGMENT; i++)
      lines.push_back('{edge_number + 1 + LINE_SPACING * i, case_words[i][41:0]});
    run_until_idle();
    repeat (SETTLE) tick();
    random_percent = 0;

    // segment 1, one trial at a time
    for (int trial = 0; trial < TRIALS; trial++) begin
      run_trial(trial);
      random_percent = 30;
      repeat (SETTLE) tick();
      random_percent = 0;
    end

    // every address once more, between random ones that were never appended
    start = edge_number + 1;
    for (int i = 0; i < book_count; i++) begin
      plan.push_back('{start + 2 * i, book_address[i]});
      plan.push_back('{start + 2 * i + 1, 42'({$urandom, $urandom})});
    end
    run_until_idle();
    repeat (LATENCY + 2) tick();
    if (pending.size() != 0) fail($sformatf("%0d lookups never answered", pending.size()));

    // a run that checked too little must not pass
    if (trials_near[0] < TRIALS / 4 || trials_near[1] < TRIALS / 4 || x_after < TRIALS * TRAIL / 4)
      fail($sformatf("too few lookups of x: %0d trials with one at a, %0d at a + 1, %0d lookups after a",
                     trials_near[0], trials_near[1], x_after));
    if (position != 3'd1)
      fail($sformatf("segment 1 was not reached (open position %0d, line %0d)", position, line));

    $display("victim_merge: %0d lookups checked, %0d of x in %0d trials, %0d of them after its new append at edge a; %0d trials with a lookup at a, %0d at a + 1; %0d misses allowed",
             lookups_checked, x_lookups, TRIALS, x_after, trials_near[0], trials_near[1], misses_allowed);
    if (errors == 0)
      $display("victim_merge: PASS (%0d trials, gaps %0d to %0d, %0d cycles)", TRIALS, FIRST_GAP, FIRST_GAP + GAPS - 1,
               edge_number);
    else
      $display("victim_merge: FAIL: %s (%0d mismatches, %0d trials with a miss of x)", first_error, errors, trials_missed);
    if (errors != 0) $error("victim_merge: %0d mismatches", errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(1.0 * WATCHDOG_CYCLES);
    $display("victim_merge: FAIL: watchdog after %0d cycles", WATCHDOG_CYCLES);
    $error("victim_merge: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
