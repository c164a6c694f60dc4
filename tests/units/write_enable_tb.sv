// Shard SRAM write enables against a reference model
//
// Bank grants depend on lookups, engine reads and the scanner, so after initialization the model
// takes the cycle of each bank write from the DUT and predicts only its bank, row and data, and
// that it comes at all. Bloom writes are predicted to the cycle, with the design's latencies as
// the constants below.
`timescale 1ns/1ps

module write_enable_tb;

  localparam real PERIOD = 1.0;
  localparam int  INSERT_DELAY = 2;    // insert at the pins to its bloom write
  localparam int  COMMAND_DELAY = 2;   // ring command at the pins to the ring state and clear queue
  localparam int  INIT_TIMEOUT = 1000;
  localparam int  JOB_LIMIT = 256;     // cycles an insert may wait for its bank write
  localparam int  TAIL_GAP = 8;        // no insert of an address this soon after its bank write
  localparam int  SETTLE = 1500;
  localparam int  QUIET = 500;
  localparam int  ERROR_PRINTS = 8;    // mismatch lines printed per group
  localparam int  BLOOM = 0;
  localparam int  BANK = 1;

  int segments = 40;
  int lines = 96;
  int cycle = -1;

  logic clk = 1'b0;
  always #(PERIOD / 2) clk = ~clk;

  // shard
  logic        rst_n = 1'b0;
  logic        lk_valid = 1'b0;
  logic [41:0] lk_addr = '0;
  logic        ins_valid = 1'b0;
  logic [41:0] ins_addr = '0;
  logic [10:0] ins_slot = '0;
  logic        ret_valid = 1'b0;
  logic        ret_open = 1'b0;
  logic [2:0]  ret_pos = '0;

  wire        res_valid, res_hit;
  wire [10:0] res_slot;
  wire        st_init_done, st_credit, st_evict_req, st_drop, st_parity_err, st_starved;
  wire [7:0]  st_clear_busy;
  wire        st_scan_behind;
  wire [1:0]  scan_out;

  lli_shard dut (
    .core_clk        (clk),
    .core_rst_n      (rst_n),
    .lk_valid        (lk_valid),
    .lk_addr         (lk_addr),
    .ins_valid       (ins_valid),
    .ins_addr        (ins_addr),
    .ins_slot        (ins_slot),
    .ins_kick_limit  (4'd4),
    .ins_parity_flip (1'b0),
    .ret_valid       (ret_valid),
    .ret_open        (ret_open),
    .ret_pos         (ret_pos),
    .res_valid       (res_valid),
    .res_hit         (res_hit),
    .res_slot        (res_slot),
    .st_init_done    (st_init_done),
    .st_credit       (st_credit),
    .st_evict_req    (st_evict_req),
    .st_drop         (st_drop),
    .st_parity_err   (st_parity_err),
    .st_starved      (st_starved),
    .st_clear_busy   (st_clear_busy),
    .st_scan_behind  (st_scan_behind),
    .scan_en         (1'b0),
    .scan_in         (2'b00),
    .scan_out        (scan_out)
  );

  // wrapper ports
  wire [1:0]   bloom_write_enable = {dut.u_bloom.u_regfile1.write_enable, dut.u_bloom.u_regfile0.write_enable};
  wire [1:0]   bloom_read_enable = {dut.u_bloom.u_regfile1.read_enable, dut.u_bloom.u_regfile0.read_enable};
  wire [13:0]  bloom_write_address = {dut.u_bloom.u_regfile1.write_address, dut.u_bloom.u_regfile0.write_address};
  wire [127:0] bloom_write_data = {dut.u_bloom.u_regfile1.write_data, dut.u_bloom.u_regfile0.write_data};
  wire [127:0] bloom_write_mask = {dut.u_bloom.u_regfile1.write_mask, dut.u_bloom.u_regfile0.write_mask};

  wire [3:0]   bank_enable = {dut.g_way[3].u_way.u_bank.enable, dut.g_way[2].u_way.u_bank.enable,
                              dut.g_way[1].u_way.u_bank.enable, dut.g_way[0].u_way.u_bank.enable};
  wire [3:0]   bank_write = {dut.g_way[3].u_way.u_bank.write, dut.g_way[2].u_way.u_bank.write,
                             dut.g_way[1].u_way.u_bank.write, dut.g_way[0].u_way.u_bank.write};
  wire [31:0]  bank_address = {dut.g_way[3].u_way.u_bank.address, dut.g_way[2].u_way.u_bank.address,
                               dut.g_way[1].u_way.u_bank.address, dut.g_way[0].u_way.u_bank.address};
  wire [255:0] bank_write_data = {dut.g_way[3].u_way.u_bank.write_data, dut.g_way[2].u_way.u_bank.write_data,
                                  dut.g_way[1].u_way.u_bank.write_data, dut.g_way[0].u_way.u_bank.write_data};

  // failures
  string group_name [2] = '{"bloom", "bank"};
  int    errors [2] = '{0, 0};
  string first_error [2] = '{"", ""};

  function automatic void fail(int group, string message);
    if (errors[group] == 0) first_error[group] = message;
    errors[group]++;
    if (errors[group] <= ERROR_PRINTS) $display("write_enable: error: %s: %s", group_name[group], message);
  endfunction

  // hash
  logic [41:0] hash_row [54];
  logic [41:0] file_row [54];

  // Row i is the low 42 bits of the (i + 1)-th output of splitmix64 seeded with 0x4C4C49.
  function automatic void make_hash_rows();
    logic [63:0] state, mixed;
    state = 64'h4C4C49;
    for (int i = 0; i < 54; i++) begin
      state = state + 64'h9E3779B97F4A7C15;
      mixed = state;
      mixed = (mixed ^ (mixed >> 30)) * 64'hBF58476D1CE4E5B9;
      mixed = (mixed ^ (mixed >> 27)) * 64'h94D049BB133111EB;
      mixed = mixed ^ (mixed >> 31);
      hash_row[i] = mixed[41:0];
    end
  endfunction

  function automatic logic [53:0] hash_of(logic [41:0] address);
    logic [53:0] hash;
    for (int i = 0; i < 54; i++) hash[i] = ^(address & hash_row[i]);
    return hash;
  endfunction

  function automatic logic [7:0] way_row(logic [53:0] hash, int way);
    return hash[2 + 8 * way +: 8];
  endfunction

  // ring state as the shard sees it
  logic [7:0] indexed = 8'h01;
  logic [3:0] generation [8] = '{default: 4'd0};

  typedef struct packed {
    int         at;
    logic       open;
    logic [2:0] position;
  } command_t;

  command_t commands [$];

  // bloom model
  typedef struct packed {
    int         at;
    logic [6:0] row0;
    logic [6:0] row1;
    logic [5:0] bit0;
    logic [5:0] bit1;
  } bloom_insert_t;

  bloom_insert_t bloom_inserts [$];
  logic [7:0]    waiting = 8'd0;
  logic [7:0]    pass_columns = 8'd0;
  bit            reset_pass = 1'b0;
  int            pass_writes = 0;
  logic [127:0]  pass_rows [2];
  int            passes = 0;
  int            shared_passes = 0;     // passes over two or more columns
  int            starts_on_insert = 0;  // passes started in a cycle with an insert write
  int            inserts_in_pass = 0;
  int            bloom_insert_writes [2] = '{0, 0};
  int            bloom_clear_writes [2] = '{0, 0};
  int            bloom_reset_writes [2] = '{0, 0};

  // bank model
  typedef struct packed {
    int          issued;
    logic [41:0] address;
    logic [31:0] rows;
    logic [1:0]  way;
    logic        update;
    logic [63:0] data;
  } job_t;

  typedef struct packed {
    int          at;
    logic [41:0] address;
  } written_t;

  logic [63:0]  bank_word [4][256];
  job_t         jobs [$];
  written_t     recent [$];
  int           init_start = -1;
  logic [255:0] init_rows [4];
  int           bank_init_writes [4] = '{0, 0, 0, 0};
  int           bank_new_writes [4] = '{0, 0, 0, 0};
  int           bank_update_writes [4] = '{0, 0, 0, 0};
  int           bank_invalidates [4] = '{0, 0, 0, 0};

  function automatic logic [63:0] make_entry(logic [41:0] address, logic [10:0] slot, logic [3:0] entry_generation);
    logic [57:0] body;
    body = {1'b1, entry_generation, slot, address};
    return {5'd0, ^body, body};
  endfunction

  function automatic bit live(logic [63:0] word);
    return word[57] === 1'b1 && ^word[58:0] === 1'b0 && indexed[word[52:50]]
           && word[56:53] === generation[word[52:50]];
  endfunction

  // Predicts where an insert goes, or refuses it when the engine would evict or when the
  // outcome would hang on another waiting insert or on the tail of its own last write.
  function automatic bit plan_insert(logic [41:0] address, logic [10:0] slot, output job_t job);
    logic [53:0] hash;
    int way;
    hash = hash_of(address);
    job.address = address;
    for (int w = 0; w < 4; w++) job.rows[w * 8 +: 8] = way_row(hash, w);

    foreach (jobs[j]) begin
      if (jobs[j].address == address) return 0;
      for (int w = 0; w < 4; w++)
        if (jobs[j].rows[w * 8 +: 8] == job.rows[w * 8 +: 8]) return 0;
    end
    foreach (recent[r])
      if (recent[r].address == address && cycle - recent[r].at < TAIL_GAP) return 0;

    way = -1;
    job.update = 1'b0;
    for (int w = 0; w < 4; w++)
      if (live(bank_word[w][job.rows[w * 8 +: 8]]) && bank_word[w][job.rows[w * 8 +: 8]][41:0] == address) begin
        way = w;
        job.update = 1'b1;
      end
    for (int w = 0; w < 4 && way < 0; w++)
      if (!live(bank_word[w][job.rows[w * 8 +: 8]])) way = w;
    if (way < 0) return 0;

    job.way = way[1:0];
    job.data = make_entry(address, slot, generation[slot[10:8]]);
    job.issued = cycle;
    return 1;
  endfunction

  // one cycle's check
  bit quiet_check = 1'b0;
  int credits = 0;

  task automatic apply_commands();
    while (commands.size() != 0 && commands[0].at == cycle) begin
      if (commands[0].open) begin
        indexed[commands[0].position] = 1'b1;
      end else begin
        indexed[commands[0].position] = 1'b0;
        generation[commands[0].position] = generation[commands[0].position] + 4'd1;
        waiting[commands[0].position] = 1'b1;
      end
      void'(commands.pop_front());
    end
  endtask

  task automatic check_bloom();
    bit insert_due, clear_due;
    bloom_insert_t insert;
    logic [63:0] column_mask, mask, data;
    logic [6:0] row;
    logic [5:0] bit_index;

    // A pass takes all waiting columns in the cycle it starts, and from the next cycle on it
    // writes one row in each cycle without an insert write.
    insert_due = bloom_inserts.size() != 0 && bloom_inserts[0].at == cycle;
    if (insert_due) insert = bloom_inserts.pop_front();
    clear_due = 1'b0;
    if (pass_columns != 0) begin
      clear_due = !insert_due;
    end else if (waiting != 0) begin
      pass_columns = waiting;
      waiting = 8'd0;
      pass_writes = 0;
      pass_rows[0] = '0;
      pass_rows[1] = '0;
      reset_pass = 1'b0;
      if (!$onehot(pass_columns)) shared_passes++;
      if (insert_due) starts_on_insert++;
    end
    if (insert_due && pass_columns != 0) inserts_in_pass++;

    for (int p = 0; p < 8; p++) column_mask[p * 8 +: 8] = {8{pass_columns[p]}};

    for (int k = 0; k < 2; k++) begin
      row = bloom_write_address[k * 7 +: 7];
      mask = bloom_write_mask[k * 64 +: 64];
      data = bloom_write_data[k * 64 +: 64];
      bit_index = k == 0 ? insert.bit0 : insert.bit1;
      if (insert_due) begin
        if (bloom_write_enable[k] !== 1'b1)
          fail(BLOOM, $sformatf("cycle %0d: regfile %0d write_enable %b, an insert write is due", cycle, k,
               bloom_write_enable[k]));
        else if (row !== (k == 0 ? insert.row0 : insert.row1) || mask !== 64'd1 << bit_index || data[bit_index] !== 1'b1)
          fail(BLOOM, $sformatf("cycle %0d: regfile %0d insert write row %0d mask %h data %h, expected row %0d bit %0d",
               cycle, k, row, mask, data, k == 0 ? insert.row0 : insert.row1, bit_index));
        else
          bloom_insert_writes[k]++;
      end else if (clear_due) begin
        if (bloom_write_enable[k] !== 1'b1)
          fail(BLOOM, $sformatf("cycle %0d: regfile %0d write_enable %b, write %0d of the pass over columns %b is due",
               cycle, k, bloom_write_enable[k], pass_writes, pass_columns));
        else if (mask !== column_mask || (data & mask) !== 64'd0 || $isunknown(row) || pass_rows[k][row])
          fail(BLOOM, $sformatf("cycle %0d: regfile %0d clear write row %0d mask %h data %h, pass over columns %b%s",
               cycle, k, row, mask, data, pass_columns, !$isunknown(row) && pass_rows[k][row] ? " wrote the row twice" : ""));
        else begin
          pass_rows[k][row] = 1'b1;
          if (reset_pass) bloom_reset_writes[k]++;
          else bloom_clear_writes[k]++;
        end
      end else if (bloom_write_enable[k] !== 1'b0) begin
        fail(BLOOM, $sformatf("cycle %0d: regfile %0d write_enable %b with no write due (row %0d mask %h)",
             cycle, k, bloom_write_enable[k], row, mask));
      end
      if (quiet_check && bloom_read_enable[k] !== 1'b0)
        fail(BLOOM, $sformatf("cycle %0d: regfile %0d read_enable %b in the quiet tail", cycle, k, bloom_read_enable[k]));
    end

    if (clear_due) begin
      pass_writes++;
      if (pass_writes == 128) begin
        pass_columns = 8'd0;
        passes++;
      end
    end
  endtask

  task automatic check_bank();
    logic        enable, write;
    logic [7:0]  row;
    logic [63:0] data;
    int          found;
    bit          init_due;

    init_due = init_start >= 0 && cycle >= init_start && cycle < init_start + 256;
    for (int w = 0; w < 4; w++) begin
      enable = bank_enable[w];
      write = bank_write[w];
      row = bank_address[w * 8 +: 8];
      data = bank_write_data[w * 64 +: 64];

      // The macro writes only in a cycle with both enable and write high.
      if ($isunknown({enable, write})) begin
        fail(BANK, $sformatf("cycle %0d: bank %0d enable %b write %b", cycle, w, enable, write));
        continue;
      end
      if (quiet_check && enable)
        fail(BANK, $sformatf("cycle %0d: bank %0d enabled in the quiet tail (write %b row %0d)", cycle, w, write, row));

      if (init_due) begin
        if (!(enable && write) || $isunknown(row) || data !== 64'd0 || init_rows[w][row])
          fail(BANK, $sformatf("cycle %0d: bank %0d enable %b write %b row %0d data %h, clear %0d of initialization is due",
               cycle, w, enable, write, row, data, cycle - init_start));
        else begin
          init_rows[w][row] = 1'b1;
          bank_init_writes[w]++;
          bank_word[w][row] = 64'd0;
        end
        continue;
      end
      if (!(enable && write)) continue;

      // The scanner may invalidate a dead entry while an insert for that row still waits.
      found = -1;
      foreach (jobs[j])
        if (found < 0 && int'(jobs[j].way) == w && jobs[j].rows[w * 8 +: 8] == row) found = j;
      if (found >= 0 && data === jobs[found].data) begin
        if (jobs[found].update) bank_update_writes[w]++;
        else bank_new_writes[w]++;
        bank_word[w][row] = data;
        recent.push_back('{cycle, jobs[found].address});
        jobs.delete(found);
      end else if (data[57] === 1'b0 && bank_word[w][row][57] === 1'b1 && !live(bank_word[w][row])) begin
        bank_word[w][row] = data;
        bank_invalidates[w]++;
      end else if (found >= 0) begin
        fail(BANK, $sformatf("cycle %0d: bank %0d row %0d written %h, the insert of %h is due there with %h",
             cycle, w, row, data, jobs[found].address, jobs[found].data));
        bank_word[w][row] = data;
        jobs.delete(found);
      end else begin
        fail(BANK, $sformatf("cycle %0d: bank %0d row %0d written %h over %h (%s) with no insert or invalidate due",
             cycle, w, row, data, bank_word[w][row], live(bank_word[w][row]) ? "live" :
             bank_word[w][row][57] === 1'b1 ? "dead" : "invalid"));
        bank_word[w][row] = data;
      end
    end

    while (recent.size() != 0 && cycle - recent[0].at >= TAIL_GAP) void'(recent.pop_front());
    foreach (jobs[j])
      if (cycle - jobs[j].issued > JOB_LIMIT) begin
        fail(BANK, $sformatf("cycle %0d: the insert of %h from cycle %0d was never written to bank %0d row %0d",
             cycle, jobs[j].address, jobs[j].issued, jobs[j].way, jobs[j].rows[jobs[j].way * 8 +: 8]));
        jobs.delete(j);
        break;
      end
  endtask

  // Cycles that end at an edge in reset are not compared. The reset pass and the bank clear
  // start in the cycle that ends at the first edge out of reset.
  task automatic check_cycle();
    if (!rst_n) begin
      bloom_inserts.delete();
      commands.delete();
      jobs.delete();
      waiting = 8'd0;
      pass_columns = 8'hff;
      pass_writes = 0;
      pass_rows[0] = '0;
      pass_rows[1] = '0;
      reset_pass = 1'b1;
      init_start = cycle + 1;
      for (int w = 0; w < 4; w++) init_rows[w] = '0;
      indexed = 8'h01;
      foreach (generation[p]) generation[p] = 4'd0;
      credits = 0;
    end else begin
      apply_commands();
      check_bloom();
      check_bank();
      if (st_credit === 1'b1) credits++;
    end
  endtask

  // stimulus
  logic [43:0] row_set_list [384];
  int          row_set_next [8] = '{default: 0};
  logic [41:0] issued [$];
  logic [7:0]  ring = 8'h01;
  logic [2:0]  open_position = 3'd0;
  int          last_insert = -100;
  int          last_command = -100;
  bit          stalled = 1'b0;     // the shard stopped taking work, so the stimulus ends early

  bit          reset_hold = 1'b1;

  // Inputs change at the falling edge, after the check of the cycle they are driven in, and the
  // shard takes them at the next rising edge.
  task automatic step();
    @(negedge clk);
    cycle++;
    rst_n = !reset_hold;
    check_cycle();
    ins_valid = 1'b0;
    lk_valid = 1'b0;
    ret_valid = 1'b0;
  endtask

  task automatic command(logic open, logic [2:0] position);
    step();
    ret_valid = 1'b1;
    ret_open = open;
    ret_pos = position;
    commands.push_back('{cycle + COMMAND_DELAY, open, position});
    ring[position] = open;
    if (open) open_position = position;
    last_command = cycle;
  endtask

  // No insert waits in the engine across a ring command, so every prediction is taken in a
  // settled ring.
  task automatic settle_engine();
    int start;
    start = cycle;
    while (jobs.size() != 0 || cycle - last_insert < 4) begin
      step();
      if (cycle - start > 4 * JOB_LIMIT) begin
        fail(BANK, $sformatf("cycle %0d: %0d inserts still unwritten", cycle, jobs.size()));
        jobs.delete();
        stalled = 1'b1;
      end
    end
  endtask

  // Retirement of the following position ahead of the open, as the segment ring does it
  task automatic open_next();
    logic [2:0] next, following;
    int start;
    next = open_position + 3'd1;
    following = next + 3'd1;
    start = cycle;
    while (st_clear_busy[next] !== 1'b0 || st_scan_behind !== 1'b0) begin
      step();
      if (cycle - start > 5000) begin
        fail(BLOOM, $sformatf("cycle %0d: position %0d still shown in st_clear_busy", cycle, next));
        stalled = 1'b1;
        break;
      end
    end
    settle_engine();
    if (ring[following]) command(1'b0, following);
    command(1'b1, next);
  endtask

  task automatic retire_oldest();
    logic [2:0] position;
    settle_engine();
    position = open_position + 3'd1;
    while (!ring[position] && position != open_position) position = position + 3'd1;
    if (position != open_position) command(1'b0, position);
  endtask

  function automatic logic [41:0] draw_address();
    int kind, set;
    kind = $urandom_range(99, 0);
    if (kind < 30) begin
      set = $urandom_range(7, 0);
      row_set_next[set] = (row_set_next[set] + 1) % 12;
      return row_set_list[set * 12 + row_set_next[set]][41:0];
    end
    if (kind < 55 && issued.size() != 0)
      return issued[$urandom_range(issued.size() - 1, issued.size() > 200 ? issued.size() - 200 : 0)];
    return 42'({$urandom, $urandom});
  endfunction

  task automatic insert_lines(int count);
    int line, start;
    job_t job;
    logic [41:0] address;
    logic [10:0] slot;
    logic [53:0] hash;
    line = 0;
    start = cycle;
    while (cycle - last_command < 4) step();
    while (line < count && !stalled) begin
      step();
      if ($urandom_range(99, 0) < 30) begin
        lk_valid = 1'b1;
        lk_addr = issued.size() != 0 && $urandom_range(1, 0) == 1 ? issued[$urandom_range(issued.size() - 1, 0)]
                                                               : 42'({$urandom, $urandom});
      end
      if (credits > 0 && cycle - last_insert >= 2 && $urandom_range(3, 0) != 0) begin
        address = draw_address();
        slot = {open_position, 8'(line)};
        if (plan_insert(address, slot, job)) begin
          hash = hash_of(address);
          ins_valid = 1'b1;
          ins_addr = address;
          ins_slot = slot;
          credits--;
          last_insert = cycle;
          jobs.push_back(job);
          bloom_inserts.push_back('{cycle + INSERT_DELAY, hash[40:34], hash[50:44],
                                    {slot[10:8], hash[43:41]}, {slot[10:8], hash[53:51]}});
          issued.push_back(address);
          line++;
        end
      end
      if (cycle - start > 5000) begin
        fail(BANK, $sformatf("cycle %0d: %0d of %0d lines inserted", cycle, line, count));
        stalled = 1'b1;
        break;
      end
    end
  endtask

  function automatic string bloom_counts(int k);
    return $sformatf("regfile %0d %0d insert %0d clear %0d reset", k, bloom_insert_writes[k],
                     bloom_clear_writes[k], bloom_reset_writes[k]);
  endfunction

  function automatic string bank_counts(int w);
    return $sformatf("bank %0d %0d new %0d update %0d invalidate %0d init", w, bank_new_writes[w],
                     bank_update_writes[w], bank_invalidates[w], bank_init_writes[w]);
  endfunction

  task automatic final_checks();
    int dead;
    foreach (jobs[j])
      fail(BANK, $sformatf("the insert of %h was never written to bank %0d", jobs[j].address, jobs[j].way));
    dead = 0;
    for (int w = 0; w < 4; w++)
      for (int row = 0; row < 256; row++)
        if (bank_word[w][row][57] === 1'b1 && !live(bank_word[w][row])) begin
          dead++;
          if (dead <= 4)
            fail(BANK, $sformatf("bank %0d row %0d still holds dead entry %h", w, row, bank_word[w][row]));
        end
    if (pass_columns != 0 || waiting != 0 || bloom_inserts.size() != 0)
      fail(BLOOM, $sformatf("writes still due at the end (pass over %b, waiting %b)", pass_columns, waiting));

    // a check that saw nothing must not pass
    for (int k = 0; k < 2; k++)
      if (bloom_insert_writes[k] == 0 || bloom_clear_writes[k] == 0 || bloom_reset_writes[k] != 128)
        fail(BLOOM, $sformatf("too few writes compared: %s", bloom_counts(k)));
    if (passes < 4 || shared_passes == 0 || starts_on_insert == 0 || inserts_in_pass == 0)
      fail(BLOOM, $sformatf("%0d clear passes, %0d over several columns, %0d started with an insert, %0d inserts within a pass",
           passes, shared_passes, starts_on_insert, inserts_in_pass));
    for (int w = 0; w < 4; w++)
      if (bank_new_writes[w] == 0 || bank_invalidates[w] == 0 || bank_init_writes[w] != 256)
        fail(BANK, $sformatf("too few writes compared: %s", bank_counts(w)));
    if (bank_update_writes.sum() == 0)
      fail(BANK, "no update in place compared");
  endtask

  initial begin
    int start;
    void'($value$plusargs("segments=%d", segments));
    void'($value$plusargs("lines=%d", lines));
    make_hash_rows();
    $readmemh("tests/cases/h3_rows.hex", file_row);
    foreach (hash_row[i])
      if (hash_row[i] !== file_row[i])
        fail(BLOOM, $sformatf("hash row %0d is %h, tests/cases/h3_rows.hex has %h", i, hash_row[i], file_row[i]));
    $readmemh("tests/cases/row_sets.hex", row_set_list);

    // reset and initialization
    repeat (40) step();
    reset_hold = 1'b0;
    start = cycle;
    while (st_init_done !== 1'b1) begin
      step();
      if (cycle - start > INIT_TIMEOUT) begin
        fail(BANK, $sformatf("cycle %0d: st_init_done still low", cycle));
        stalled = 1'b1;
        break;
      end
    end
    command(1'b1, 3'd0);

    // segments, with two early retirements in a clear pass every fourth one
    for (int segment = 1; segment <= segments && !stalled; segment++) begin
      insert_lines(lines);
      open_next();
      if (segment % 4 == 2) begin
        repeat (10) step();
        retire_oldest();
        repeat (5) step();
        retire_oldest();
      end
    end
    insert_lines(lines);

    // quiet tail
    if (!stalled) begin
      settle_engine();
      repeat (SETTLE) step();
      quiet_check = 1'b1;
      repeat (QUIET) step();
      quiet_check = 1'b0;
    end
    step();

    final_checks();
    $display("write_enable: %s bloom%s", errors[BLOOM] == 0 ? "PASS" : "FAIL",
             errors[BLOOM] == 0 ? $sformatf(" (%s, %s, %0d passes, %0d over several columns, %0d started with an insert, %0d inserts within a pass)",
                                           bloom_counts(0), bloom_counts(1), passes, shared_passes, starts_on_insert,
                                           inserts_in_pass)
                                : $sformatf(": %s (%0d mismatches)", first_error[BLOOM], errors[BLOOM]));
    $display("write_enable: %s bank%s", errors[BANK] == 0 ? "PASS" : "FAIL",
             errors[BANK] == 0 ? $sformatf(" (%s, %s, %s, %s)", bank_counts(0), bank_counts(1), bank_counts(2),
                                           bank_counts(3))
                               : $sformatf(": %s (%0d mismatches)", first_error[BANK], errors[BANK]));
    $display("write_enable: %0d cycles, %0d inserts, %0d segments", cycle, issued.size(), segments + 1);
    if (errors[BLOOM] + errors[BANK] != 0) $error("write_enable: %0d mismatches", errors[BLOOM] + errors[BANK]);
    $finish;
  end

endmodule
