// Runs of the testbench, one task each

    // same_rows.hex holds one set for each shard
    static function logic [41:0] same_rows_in(int shard, int index);
      return same_rows_list[16 * shard + index][41:0];
    endfunction

    static function logic [41:0] same_rows(int index);
      return same_rows_in(same_rows_set, index);
    endfunction

    static function int same_rows_shard();
      return int'(same_rows_list[16 * same_rows_set][43:42]);
    endfunction

    static function int one_shard_shard();
      return int'(one_shard_list[0][43:42]);
    endfunction

    static task set_traffic(input int write_percent, input int read_percent, input int drain_low);
      wr_auto = 1'b1;
      rd_auto = 1'b1;
      wr_percent = write_percent;
      rd_percent = read_percent;
      drain_low_percent = drain_low;
      drain_mode = drain_low > 0 ? 1 : 0;
    endtask

    static task wait_queues_empty(input int limit);
      longint start;
      start = cycle;
      // a host in automatic mode always has a request of its own waiting
      while ((!wr_auto && (wr_queue_addr.size() > 0 || wr_busy)) ||
             (!rd_auto && (rd_queue_addr.size() > 0 || rd_busy))) begin
        @(negedge core_clk);
        if (cycle - start > limit) begin
          error($sformatf("requests not accepted in %0d cycles: %0d beats and %0d lookups waiting, ready %b %b",
                          limit, wr_queue_addr.size() + wr_busy, rd_queue_addr.size() + rd_busy,
                          req_wr_ready, req_rd_ready));
          finish_run();
        end
      end
    endtask

    // -----------------------------------------------------------------------
    // sustained uniform traffic at full rate, three times round the ring

    static task run_workload();
      localparam int WINDOW = 12000;
      longint start_edge;
      longint start_lines;
      longint start_lookups;
      longint stalls_before;
      real lookup_rate;
      real append_rate;
      watchdog_limit = 60000;
      power_on();
      wr_reuse_percent = 5;
      rd_follow_percent = 50;
      rd_recent_percent = 50;
      rd_old_percent = 10;
      set_traffic(100, 100, 0);
      wait_cycles(600);

      // the window opens at an edge that accepted a line
      while (last_line_edge != cycle)
        @(negedge core_clk);
      start_edge = cycle;
      start_lines = total_lines;
      start_lookups = total_lookups;
      stalls_before = model_stalls;
      while (cycle < start_edge + WINDOW)
        @(negedge core_clk);
      lookup_rate = real'(total_lookups - start_lookups) / real'(WINDOW);
      append_rate = real'(total_lines - start_lines) / real'(WINDOW);
      if (model_stalls != stalls_before)
        error($sformatf("req_rd_ready low in %0d cycles of uniform traffic", model_stalls - stalls_before));
      // every shard must keep up with 12 and more retirements in its scan
      if (model_lines < 24 * LINES_PER_SEGMENT)
        error($sformatf("only %0d lines, the ring did not wrap three times", model_lines));

      check_registers("workload");
      check_errors(4'b0000, "workload");
      $display("FIGURE lookup_rate %0.4f", lookup_rate);
      $display("FIGURE append_rate %0.4f", append_rate);
      $display("FIGURE lookup_latency %0d", max_latency);
      if (lookup_rate < 1.0)
        error($sformatf("lookup rate %0.4f below 1.0", lookup_rate));
      if (append_rate < 0.5)
        error($sformatf("append rate %0.4f below 0.5", append_rate));
      if (max_latency > LATENCY_LIMIT || responses == 0)
        error($sformatf("lookup latency %0d over %0d", max_latency, LATENCY_LIMIT));
    endtask

    // -----------------------------------------------------------------------
    // random valid patterns on both request ports and drain_ready low 10% of cycles

    static task run_random_traffic();
      watchdog_limit = 80000;
      power_on();
      wr_reuse_percent = 10;
      rd_follow_percent = 50;
      rd_recent_percent = 50;
      rd_old_percent = 10;
      set_traffic(60, 75, 10);
      wait_lines(1300, 20000);
      if (model_drain_stalls == 0)
        error("random traffic: no drain stall in 1,300 lines with drain_ready low 10% of cycles");
      check_drain_stalls_between("random traffic, drain_ready low 10%");

      // the drain held ready for a while in traffic: DRAIN_STALLS exact
      hold_drain_ready();
      check_drain_stalls("random traffic, drain_ready held high");
      set_traffic(100, 100, 10);
      wait_lines(3000, 20000);
      check_registers("random traffic");
      check_errors(4'b0000, "random traffic");
    endtask

    // Exactly one stall cycle: drain_ready falls while the drain is idle and
    // rises at the edge where the next sealed segment offers its first beat.
    static task stall_drain_once();
      int stalls_before;
      stop_traffic();
      drain_sealed();
      stalls_before = model_drain_stalls;
      set_traffic(100, 100, 0);
      drain_mode = 2;
      while (drain_valid !== 1'b1)
        @(negedge core_clk);
      drain_mode = 0;
      hold_drain_ready();
      if (model_drain_stalls - stalls_before != 1)
        error($sformatf("%0d stall cycles where one was meant", model_drain_stalls - stalls_before));
    endtask

    // Offset of a core_clk edge from a register access, in core_clk edges.
    // Offset 0 is the first edge after the reg_clk edge that raises
    // access_request.
    static function int edge_offset(input longint edge_ps, input longint raise_ps);
      longint period_ps;
      period_ps = longint'(core_period * 1000.0);
      if (edge_ps > raise_ps)
        return int'((edge_ps - raise_ps + period_ps - 1) / period_ps) - 1;
      return -int'((raise_ps - edge_ps) / period_ps) - 1;
    endfunction

    // A register access with one stall cycle at the given offset. The access
    // starts at a falling edge of reg_clk, and the port raises access_request
    // at the second rising edge after it, 30 ns later. The offset is counted
    // afresh for every access, because reg_clk drifts against core_clk by
    // 2 ps a period.
    static task access_with_stall(input bit write, input logic [7:0] index, input logic [31:0] value,
                                  input int offset, output logic [31:0] data);
      longint raise_ps;
      longint edge_ps;
      int stalls_before;
      hold_drain_ready();
      while (drain_valid !== 1'b1)
        @(negedge core_clk);
      @(negedge reg_clk);
      stalls_before = model_drain_stalls;
      raise_ps = now_ps() + 30000;
      reg_start_now = 1'b1;
      fork
        reg_access(write, index, value);
        // drain_ready at an edge is set by drive() at the edge before it
        forever begin
          @(negedge core_clk);
          edge_ps = now_ps() + longint'((2.0 * core_period - core_high) * 1000.0);
          if (edge_offset(edge_ps, raise_ps) > offset) begin
            error($sformatf("offset %0d already passed at the start of the access", offset));
            break;
          end
          if (edge_offset(edge_ps, raise_ps) == offset) begin
            drain_mode = 2;
            @(negedge core_clk);
            drain_mode = 0;
            break;
          end
        end
      join
      data = reg_data;
      if (!reg_done)
        error($sformatf("access to register %h not completed", index));
      if (model_drain_stalls - stalls_before != 1)
        error($sformatf("%0d stall cycles at offset %0d where one was meant", model_drain_stalls - stalls_before, offset));
    endtask

    // Set against clear of ERRORS bit 4. Reads of DRAIN_STALLS with a stall
    // at each offset find the cycle of the access, in which a stall is not
    // yet counted, and writes of 0x10 at the same offsets must leave bit 4
    // clear before that cycle and set from it on.
    static task errors_set_against_clear();
      localparam int FIRST = -1;
      localparam int LAST = 4;
      bit counted [FIRST:LAST];
      bit logged [FIRST:LAST];
      logic [31:0] value;
      int stalls_before;
      int same_cycle;
      int steps;
      string counts;
      string bits;

      // sweep
      for (int offset = FIRST; offset <= LAST; offset++) begin
        stalls_before = model_drain_stalls;
        access_with_stall(1'b0, REG_DRAIN_STALLS, '0, offset, value);
        if (value !== 32'(stalls_before) && value !== 32'(stalls_before + 1))
          error($sformatf("DRAIN_STALLS reads %0d with a stall at offset %0d, expected %0d or %0d",
                          value, offset, stalls_before, stalls_before + 1));
        counted[offset] = value === 32'(stalls_before + 1);
        access_with_stall(1'b1, REG_ERRORS, 32'h10, offset, value);
        hold_drain_ready();
        reg_read(REG_ERRORS, value);
        logged[offset] = value[4];
      end

      // the cycle of the access
      same_cycle = LAST + 1;
      steps = 0;
      counts = "";
      bits = "";
      for (int offset = FIRST; offset <= LAST; offset++) begin
        counts = {counts, counted[offset] ? "1" : "0"};
        bits = {bits, logged[offset] ? "1" : "0"};
        if (offset > FIRST && counted[offset] != counted[offset - 1])
          steps++;
        if (!counted[offset] && same_cycle > LAST)
          same_cycle = offset;
      end
      if (steps != 1 || !counted[FIRST]) begin
        error($sformatf("no single offset in %0d to %0d with the stall in the cycle of the access (stall counted %s)",
                        FIRST, LAST, counts));
        return;
      end
      $display("ERRORS bit 4: stall in the cycle of the access at offset %0d of %0d to %0d (stall counted %s, bit 4 %s)",
               same_cycle, FIRST, LAST, counts, bits);

      // set wins
      for (int offset = FIRST; offset <= LAST; offset++) begin
        if (offset < same_cycle && logged[offset])
          error($sformatf("ERRORS bit 4 is 1 after a write of 0x10 with the stall %0d cycles before it, expected 0",
                          same_cycle - offset));
        else if (offset == same_cycle && !logged[offset])
          error("ERRORS bit 4 is 0 after a write of 0x10 in the cycle of a stall event, expected 1");
        else if (offset > same_cycle && !logged[offset])
          error($sformatf("ERRORS bit 4 is 0 after a write of 0x10 with the stall %0d cycles after it, expected 1",
                          offset - same_cycle));
      end
      reg_write(REG_ERRORS, 32'h10);
      expect_register(REG_ERRORS, 32'h0, "ERRORS after the offsets");
    endtask

    // -----------------------------------------------------------------------
    // drain_ready low for 1,000 cycles after a seal, at the full append rate

    static task run_drain_stall();
      longint start_lines;
      longint stall_start;
      int stalls_before;
      int segment;
      logic [31:0] status;
      watchdog_limit = 60000;
      power_on();
      rd_follow_percent = 50;
      rd_recent_percent = 60;
      set_traffic(100, 100, 0);
      while (open_segment - segment_base < 2)
        @(negedge core_clk);

      // ERRORS bit 4 over one stall cycle
      if (model_drain_stalls != 0)
        error("the drain stalled with drain_ready high");
      expect_register(REG_ERRORS, 32'h0, "ERRORS with no drain stall");
      stall_drain_once();
      check_drain_stalls("after one stall cycle");
      expect_register(REG_ERRORS, 32'h10, "ERRORS after one stall cycle");
      wait_cycles(300);
      expect_register(REG_ERRORS, 32'h10, "ERRORS 300 cycles after one stall cycle");
      reg_write(REG_ERRORS, 32'h0);
      expect_register(REG_ERRORS, 32'h10, "ERRORS after writing 0");
      reg_write(REG_ERRORS, 32'hF);
      expect_register(REG_ERRORS, 32'h10, "ERRORS after writing 1 to bits 3:0");
      reg_write(REG_ERRORS, 32'h10);
      expect_register(REG_ERRORS, 32'h0, "ERRORS after writing 1 to bit 4");
      errors_set_against_clear();

      // a fresh seal, so that a segment waits through the stall
      segment = open_segment;
      while (open_segment == segment)
        @(negedge core_clk);
      drain_mode = 2;
      stall_start = cycle;
      start_lines = total_lines;
      stalls_before = model_drain_stalls;
      wait_cycles(300);
      reg_read(REG_STATUS, status);
      if (status[12] !== 1'b1)
        error($sformatf("STATUS %h not drain busy with a sealed segment waiting", status));
      check_drain_stalls_between("drain_ready low");

      // a clearing write while every cycle carries a stall event
      reg_write(REG_ERRORS, 32'h10);
      expect_register(REG_ERRORS, 32'h10, "ERRORS after writing 1 to bit 4 during a stall");
      while (cycle < stall_start + 1000)
        @(negedge core_clk);

      // The open segment may fill its own buffer, plus one line whose row the
      // skid buffer has already read, and no more.
      $display("drain_ready low for 1000 cycles: %0d lines accepted", total_lines - start_lines);
      if (total_lines - start_lines > LINES_PER_SEGMENT + 1)
        error($sformatf("%0d lines accepted while the drain was stopped", total_lines - start_lines));
      if (req_wr_ready !== 1'b0)
        error("req_wr_ready high with both buffers full");
      // a sealed segment waited through the stall, so nearly every cycle of it
      // offered a beat that was not taken
      $display("drain_ready low for 1000 cycles: %0d stall cycles", model_drain_stalls - stalls_before);
      if (model_drain_stalls - stalls_before < 990)
        error($sformatf("only %0d stall cycles in 1,000 cycles of drain_ready low", model_drain_stalls - stalls_before));
      hold_drain_ready();
      check_drain_stalls("after 1,000 cycles of drain_ready low");
      expect_register(REG_ERRORS, 32'h10, "ERRORS after the stall");
      reg_write(REG_ERRORS, 32'h10);
      expect_register(REG_ERRORS, 32'h0, "ERRORS cleared after the stall");
      wait_lines(800, 4000);
      drain_mode = 1;
      drain_low_percent = 50;
      wait_lines(300, 4000);
      check_drain_stalls_between("drain_ready low 50%");

      // drain_ready low again until the count passes 2^14, so that every
      // bit of DRAIN_STALLS up to bit 14 has been set
      drain_mode = 2;
      while (model_drain_stalls < 32'h4000 + 64)
        @(negedge core_clk);
      check_drain_stalls_between("drain_ready low past 16,384 stall cycles");
      hold_drain_ready();
      check_drain_stalls("after drain_ready low past 16,384 stall cycles");
      check_registers("drain stall");
      check_errors(4'b0000, "drain stall");
      core_reset_pulse(RESET_CYCLES);
      wait_ready();
      expect_register(REG_ERRORS, 32'h0, "ERRORS after a core reset");
    endtask

    // -----------------------------------------------------------------------
    // lookups at every offset around an append of their address

    static bit offset_seen [-4:12];

    static task probe(input logic [41:0] address, input int offset, input longint start);
      queue_beat(address, 1'b0, start);
      queue_beat(random_address(), 1'b1, start + 1);
      queue_lookup(address, start + 1 + offset);
    endtask

    static task note_offsets(input logic [41:0] probes [$]);
      int offset;
      foreach (probes[index]) begin
        if (!newest.exists(probes[index]) || !last_lookup_edge.exists(probes[index]))
          continue;
        offset = int'(last_lookup_edge[probes[index]] - line_edge[newest[probes[index]]]);
        if (offset >= -4 && offset <= 12)
          offset_seen[offset] = 1'b1;
      end
    endtask

    static task run_ordering();
      logic [41:0] probes [$];
      logic [41:0] address;
      longint start;
      watchdog_limit = 40000;
      power_on();
      record_lookups = 1'b1;
      foreach (offset_seen[offset])
        offset_seen[offset] = 1'b0;

      // new addresses, one isolated lookup each
      start = cycle + 10;
      for (int offset = -4; offset <= 12; offset++) begin
        address = random_address();
        probes.push_back(address);
        probe(address, offset, start);
        start += 30;
      end
      wait_queues_empty(2000);
      wait_cycles(20);
      note_offsets(probes);

      // addresses appended before, so the lookup can see the old slot
      probes.delete();
      for (int offset = -4; offset <= 12; offset++) begin
        address = random_address();
        probes.push_back(address);
        queue_line(address, 0);
      end
      wait_queues_empty(2000);
      wait_cycles(40);
      start = cycle + 10;
      for (int offset = -4; offset <= 12; offset++) begin
        probe(probes[offset + 4], offset, start);
        start += 30;
      end
      wait_queues_empty(2000);
      wait_cycles(20);
      note_offsets(probes);

      // a lookup in every cycle around one append, new and repeated
      for (int repeat_count = 0; repeat_count < 3; repeat_count++) begin
        address = random_address();
        for (int round = 0; round < 3; round++) begin
          start = cycle + 10;
          queue_beat(address, 1'b0, start + 4);
          queue_beat(random_address(), 1'b1, start + 5);
          for (int step = 0; step < 24; step++)
            queue_lookup(address, start + step);
          wait_queues_empty(2000);
          wait_cycles(10);
        end
      end

      // two and more appends of one address, back to back and spaced
      for (int spacing = 0; spacing <= 8; spacing++) begin
        address = random_address();
        start = cycle + 10;
        queue_line(address, start);
        for (int filler = 0; filler < spacing; filler++)
          queue_line(random_address(), 0);
        queue_line(address, 0);
        for (int step = 0; step < 2 * spacing + 24; step++)
          queue_lookup(address, start + step);
        wait_queues_empty(2000);
        wait_cycles(10);
      end
      address = random_address();
      start = cycle + 10;
      for (int count = 0; count < 6; count++)
        queue_line(address, start);
      for (int step = 0; step < 40; step++)
        queue_lookup(address, start + step);
      wait_queues_empty(2000);

      // the same probes behind background appends and lookups
      wr_reuse_percent = 20;
      rd_recent_percent = 80;
      rd_newest_percent = 40;
      set_traffic(100, 100, 0);
      for (int round = 0; round < 4; round++) begin
        probes.delete();
        wr_auto = 1'b0;
        rd_auto = 1'b0;
        wait_queues_empty(2000);
        start = cycle + 12;
        for (int offset = -4; offset <= 12; offset++) begin
          address = random_address();
          probes.push_back(address);
          for (int filler = 0; filler < 2; filler++)
            queue_line(random_address(), 0);
          probe(address, offset, start);
          start += 12;
        end
        wait_queues_empty(4000);
        wait_cycles(20);
        note_offsets(probes);
        wr_auto = 1'b1;
        rd_auto = 1'b1;
        wait_lines(300, 2000);
      end
      for (int offset = -4; offset <= 12; offset++)
        if (!offset_seen[offset])
          error($sformatf("no lookup at offset %0d from an append of its address", offset));
      record_lookups = 1'b0;
      check_registers("ordering");
      check_errors(4'b0000, "ordering");
    endtask

    // -----------------------------------------------------------------------
    // addresses that share every way row: stale victims, a full stash, drops,
    // a forced early retirement, and stashed lines written back after a
    // retirement

    static task run_stash();
      logic [31:0] value;
      logic [31:0] dropped;
      longint hits_before;
      watchdog_limit = 60000;
      power_on();
      allow_drop = 1'b1;

      // kick limit 1 and the stale-victim sequence, in each shard
      reg_write(REG_CTRL, 32'h1);
      expect_register(REG_CTRL, 32'h1, "CTRL");
      rd_pool = POOL_SAME_ROWS;
      rd_pool_percent = 70;
      rd_recent_percent = 30;
      for (int filler = 0; filler < 37; filler++)
        queue_line(random_address(), 0);
      dropped = 0;
      for (int set = 0; set < 4; set++) begin
        same_rows_set = set;
        rd_auto = 1'b1;
        for (int index = 0; index < 4; index++)
          queue_line(same_rows(index), 0);
        wait_queues_empty(2000);
        wait_cycles(60);
        for (int index = 0; index < 4; index++) begin
          queue_line(same_rows(4 + index), 0);
          queue_line(same_rows(index), 0);
          wait_queues_empty(2000);
          wait_cycles(60);
        end

        // new copies of addresses whose victims sit in the stash
        for (int index = 4; index < 8; index++)
          queue_line(same_rows(index), 0);
        wait_queues_empty(2000);
        wait_cycles(100);

        // more addresses than ways and stash hold, with only the open position indexed
        for (int index = 8; index < 12; index++)
          queue_line(same_rows(index), 0);
        wait_queues_empty(2000);
        wait_cycles(300);
        rd_auto = 1'b0;
        wait_queues_empty(200);
        wait_cycles(LATENCY_LIMIT + 2);
        hits_before = model_hits;
        for (int index = 0; index < 12; index++)
          queue_lookup(same_rows(index), 0);
        wait_queues_empty(200);
        wait_cycles(LATENCY_LIMIT + 2);
        reg_read(REG_DROPPED, value);
        $display("stash of shard %0d: %0d of 12 addresses hit, %0d dropped", same_rows_shard(),
                 model_hits - hits_before, value - dropped);
        if (model_hits - hits_before != 12 - (value - dropped) || value - dropped < 4)
          error($sformatf("%0d of 12 same-row addresses of shard %0d hit with %0d dropped: four ways and four stash entries hold 8",
                          model_hits - hits_before, same_rows_shard(), value - dropped));
        dropped = value;
        expect_register(REG_DROP_SHARD, 32'(same_rows_shard()), "DROP_SHARD");
      end
      same_rows_set = 1;
      check_registers("full stash");
      check_errors(4'b0010, "full stash");

      // the early retirement that a stuck insert forces
      core_reset_pulse(RESET_CYCLES);
      wait_ready();
      allow_drop = 1'b0;
      allow_early = 1'b1;
      rd_pool_percent = 20;
      rd_recent_percent = 70;
      rd_auto = 1'b1;
      for (int index = 0; index < 8; index++)
        queue_line(same_rows(index), 0);
      for (int filler = 8; filler < LINES_PER_SEGMENT + 10; filler++)
        queue_line(random_address(), 0);
      wait_queues_empty(4000);
      wait_cycles(100);
      queue_line(same_rows(8), 0);
      wait_queues_empty(2000);
      wait_cycles(200);
      sync_status("early retirement", value);
      rd_auto = 1'b0;
      wait_queues_empty(200);
      for (int index = 0; index < 9; index++)
        for (int round = 0; round < 4; round++)
          queue_lookup(same_rows(index), 0);
      wait_queues_empty(200);
      wait_cycles(20);
      if (inferred_early == 0)
        error("no early retirement seen after an insert found no room");
      reg_read(REG_STATUS, value);
      if (value[11:4] !== 8'b0000_0010)
        error($sformatf("STATUS %h after the early retirement of position 0", value));
      check_registers("early retirement");
      check_errors(4'b1000, "early retirement");

      // stash entries written back to the banks after a retirement
      core_reset_pulse(RESET_CYCLES);
      wait_ready();
      allow_early = 1'b0;
      rd_pool_percent = 0;
      rd_recent_percent = 70;
      wr_skip_shard = 0;
      stash_retry(1, 1'b0);
      stash_retry(4, 1'b0);
      stash_retry(2, 1'b1);
      stash_retry(5, 1'b1);
      wr_skip_shard = -1;
      check_registers("stash retries");
      check_errors(4'b0000, "stash retries");
    endtask

    // Shard 0, one row set: two lines fill ways 0 and 1 at one position, two
    // more fill ways 2 and 3 at the next, and two more evict a pair of
    // neighbouring ways into the stash. When the first position retires,
    // stashed lines of the second are written back to the freed ways and
    // must hit. Which pair is evicted depends on the round-robin way, so the
    // rounds come in pairs with the same bit 25. Other lines keep out of
    // shard 0 meanwhile. The kick limit is 1 only while the last four lines
    // go in, because at that limit the other three shards, each taking a
    // third more lines, fill their stashes and drop entries.
    static task stash_retry(input int set, input bit high);
      logic [41:0] lines [$];
      logic [41:0] older [$];
      logic [41:0] newer [$];
      logic [41:0] address;
      string label;
      int first;
      int hits;
      for (int index = 0; index < ROW_SET_COUNT && lines.size() < 6; index++) begin
        address = row_set(0, set, index);
        if (address[25] == high)
          lines.push_back(address);
      end
      if (lines.size() < 6) begin
        error($sformatf("row set %0d of shard 0 has fewer than six lines with bit 25 at %b", set, high));
        return;
      end
      label = $sformatf("stash retry, row set %0d", set);
      first = open_segment;
      for (int index = 0; index < 2; index++) begin
        older.push_back(lines[index]);
        queue_line(lines[index], 0);
      end
      settle(50);
      wr_auto = 1'b1;
      rd_auto = 1'b1;
      while (open_segment == first)
        @(negedge core_clk);
      wr_auto = 1'b0;
      rd_auto = 1'b0;
      settle(LATENCY_LIMIT + 2);
      reg_write(REG_CTRL, 32'h1);
      for (int index = 2; index < 6; index++) begin
        newer.push_back(lines[index]);
        queue_line(lines[index], 0);
      end
      settle(100);
      reg_write(REG_CTRL, 32'h4);
      count_hits(lines, hits);
      if (hits != 6)
        error($sformatf("%s: %0d of 6 lines hit with four ways and the stash holding them", label, hits));

      wr_auto = 1'b1;
      rd_auto = 1'b1;
      while (open_segment < first + 7)
        @(negedge core_clk);
      wr_auto = 1'b0;
      rd_auto = 1'b0;
      settle(200);
      count_hits(older, hits);
      if (hits != 0)
        error($sformatf("%s: %0d of 2 lines of the retired position hit", label, hits));
      count_hits(newer, hits);
      if (hits != 4)
        error($sformatf("%s: %0d of 4 lines hit after the retirement freed two ways", label, hits));
    endtask

    localparam int RING_CHAINS = 4;

    // -----------------------------------------------------------------------
    // the ring over more than eight segments, with stash entries of a position
    // at its retirement and lookups of a line as its position retires, then
    // seventeen turns of it

    static task run_retire();
      logic [41:0] probe_address;
      logic [41:0] filler;
      longint probe_start;
      longint probe_end;
      watchdog_limit = 60000;
      power_on();
      // way rows of the chains that the ring turns below leave to the scanner
      for (int shard = 0; shard < 4; shard++)
        for (int group = 0; group < RING_CHAINS; group++)
          wr_avoid.push_back(hash_of(chain(shard, group, 4)));
      same_rows_set = 2;
      rd_pool = POOL_SAME_ROWS;
      rd_follow_percent = 40;
      rd_pool_percent = 20;
      rd_old_percent = 30;
      rd_recent_percent = 40;
      rd_auto = 1'b1;

      // lines ahead of the same-row ones, so that their slots differ in more bits
      for (int filler = 0; filler < 45; filler++)
        queue_line(random_address(), 0);

      // eight same-row lines at position 0: four in the ways, four in the stash
      for (int index = 0; index < 8; index++) begin
        queue_line(same_rows(index), 0);
        filler = random_address();
        if (index == 0)
          probe_address = filler;
        queue_line(filler, 0);
      end
      set_traffic(100, 100, 0);

      // a lookup in every cycle of one line of segment 0 as position 0 retires
      while (!(open_segment - segment_base == 6 && open_line >= LINES_PER_SEGMENT - 20))
        @(negedge core_clk);
      rd_auto = 1'b0;
      wait_queues_empty(200);
      probe_start = cycle + 2;
      for (int step = 0; step < 120; step++)
        queue_lookup(probe_address, 0);
      wait_queues_empty(1000);
      probe_end = cycle;
      rd_auto = 1'b1;
      if (!(probe_start < retire_earliest(segment_base) - RETIRE_WINDOW && probe_end > retire_latest(segment_base)))
        error($sformatf("lookups from %0d to %0d do not span the retirement of position 0 (%0d to %0d)",
                        probe_start, probe_end, retire_earliest(segment_base), retire_latest(segment_base)));

      // past the reopening of position 0, then new copies of the same-row lines
      while (open_segment - segment_base < 9)
        @(negedge core_clk);
      for (int index = 0; index < 4; index++)
        queue_line(same_rows(index), 0);
      wait_lines(300, 2000);
      check_registers("retire");
      check_errors(4'b0000, "retire");
      ring_turns(17);
    endtask

    // Lines of one shard among the latest appends, all still indexed.
    static task recent_in_shard(input int shard, output logic [41:0] found [$]);
      logic [41:0] address;
      found.delete();
      for (longint back = 0; back < 1200 && back < recent_count; back++) begin
        address = recent_addr[(recent_count - 1 - back) % RECENT];
        if (int'(hash_of(address)[1:0]) == shard)
          found.push_back(address);
      end
    endtask

    // A burst of lines to one shard while lookups of the shard's older lines
    // take nearly every bank cycle, so that the engine starves and the
    // shard's window fills up with the burst.
    static task shard_burst(input int shard, input int lines);
      logic [41:0] busy [$];
      logic [41:0] burst [$];
      wr_auto = 1'b0;
      rd_auto = 1'b0;
      wait_queues_empty(2000);
      wait_cycles(LATENCY_LIMIT + 2);
      recent_in_shard(shard, busy);
      if (busy.size() == 0)
        busy.push_back(address_in_shard(shard));
      for (int index = 0; index < lines; index++) begin
        burst.push_back(address_in_shard(shard));
        queue_line(burst[index], 0);
      end
      for (int step = 0; step < 6 * lines; step++)
        queue_lookup(step % 4 == 3 ? burst[step / 6] : busy[step % busy.size()], 0);
      wait_queues_empty(4000);
      wait_cycles(100);
      foreach (burst[index])
        queue_lookup(burst[index], 0);
      wait_queues_empty(2000);

      // new copies, into window entries that still hold the first ones
      foreach (burst[index])
        queue_line(burst[index], 0);
      wait_queues_empty(2000);
      wait_cycles(100);
      foreach (burst[index])
        queue_lookup(burst[index], 0);
      wait_queues_empty(2000);
      wr_auto = 1'b1;
      rd_auto = 1'b1;
    endtask

    // The ring turned past the wrap of every generation counter. A victim
    // of one position sits in shard 0's stash when that position retires,
    // and is looked up after each of its retirements. Every turn has a
    // burst into shard 0, and lookups reach back to lines of every earlier
    // turn, half of them to lines whose generation has just come round.
    //
    // Four kick chains in every shard put a line of that position in each
    // way, on rows that no later line uses, so nothing but the scanner
    // clears them. Sixteen turns later their position has the same generation
    // again. The bloom twins of the chain lines are then appended, so that
    // lookups of the chain lines read the banks, and the chain lines must
    // miss.
    static task ring_turns(input int turns);
      logic [41:0] stashed [$];
      logic [41:0] chained [$];
      int first;
      int segment;
      int bursts;
      watchdog_limit = cycle + 6400 * turns;

      // start at the beginning of a segment, so that the lines below share one position
      wr_auto = 1'b1;
      while (open_line != 0)
        @(negedge core_clk);
      wr_auto = 1'b0;
      wait_queues_empty(200);

      // five lines of one row set at kick limit 1: four ways and a victim in the stash
      reg_write(REG_CTRL, 32'h1);
      first = open_segment;
      for (int index = 0; index < 5; index++) begin
        stashed.push_back(same_rows_in(0, index));
        queue_line(stashed[index], 0);
      end
      wait_queues_empty(2000);
      wait_cycles(100);
      reg_write(REG_CTRL, 32'h4);
      foreach (stashed[index])
        queue_lookup(stashed[index], 0);
      wait_queues_empty(200);

      // chain lines of the same position in every shard, on rows kept clear since reset
      for (int shard = 0; shard < 4; shard++)
        for (int group = 0; group < RING_CHAINS; group++)
          for (int index = 0; index < 4; index++) begin
            chained.push_back(chain(shard, group, index));
            queue_line(chain(shard, group, index), 0);
          end
      wait_queues_empty(2000);
      wait_cycles(100);
      foreach (chained[index])
        queue_lookup(chained[index], 0);
      wait_queues_empty(200);

      wr_reuse_percent = 0;
      rd_pool_percent = 0;
      rd_follow_percent = 20;
      rd_ring_percent = 30;
      rd_recent_percent = 40;
      rd_old_percent = 10;
      rd_newest_percent = 10;
      set_traffic(100, 100, 0);
      bursts = 0;
      while (open_segment < first + 8 * turns) begin
        segment = open_segment;
        while (open_segment == segment)
          @(negedge core_clk);
        // the position of the stashed lines retires as first + 7 + 8k opens
        if ((open_segment - first) % 8 == 7) begin
          wr_reuse_percent = 5;
          foreach (stashed[index])
            queue_lookup(stashed[index], cycle + 4);
        end
        if ((open_segment - first) % 8 == 3 && open_segment - first > 8) begin
          shard_burst(0, 32);
          bursts++;
        end
        if (open_segment == first + 128)
          for (int shard = 0; shard < 4; shard++)
            for (int group = 0; group < RING_CHAINS; group++)
              for (int index = 0; index < 4; index++)
                queue_line(twin(shard, group, index), 0);
        if (open_segment == first + 129 || open_segment == first + 133)
          foreach (chained[index])
            queue_lookup(chained[index], 0);
      end
      wr_avoid.delete();
      $display("%0d turns of the ring: %0d segments, %0d bursts into shard 0", turns,
               open_segment - first, bursts);
      rd_ring_percent = 0;
      check_registers("ring turns");
      check_errors(4'b0000, "ring turns");
    endtask

    // -----------------------------------------------------------------------
    // address streams that all go to one shard

    static task wait_pool(input int limit);
      longint lines_before;
      logic [31:0] status;
      while (wr_pool_next < wr_pool_end || wr_queue_addr.size() > 0 || wr_busy) begin
        lines_before = total_lines;
        sync_status("one-shard stream", status);
        wait_cycles(limit);
        if (total_lines == lines_before) begin
          error($sformatf("appends hung after line %0d of the one-shard stream", wr_pool_next));
          finish_run();
        end
      end
    endtask

    static task run_one_shard();
      logic [31:0] early;
      logic [31:0] dropped;
      longint start_lookups;
      longint lines_before;
      longint lines_after;
      watchdog_limit = 120000;
      power_on();
      allow_early = 1'b1;
      allow_drop = 1'b1;

      // 1,100 lines to one shard
      wr_pool = POOL_ONE_SHARD;
      wr_pool_next = 0;
      wr_pool_end = 1100;
      rd_pool = POOL_ONE_SHARD;
      rd_pool_low = 0;
      rd_pool_percent = 60;
      rd_recent_percent = 30;
      set_traffic(100, 100, 0);
      wait_pool(2000);
      wait_cycles(200);
      rd_auto = 1'b0;
      wait_queues_empty(200);
      for (int index = 0; index < 1100; index += 5)
        queue_lookup(pool_address(POOL_ONE_SHARD, index), 0);
      wait_queues_empty(2000);
      reg_read(REG_EARLY_RETIRE, early);
      reg_read(REG_DROPPED, dropped);
      if (early + dropped == 0)
        error("1,100 lines fit in one shard of 1,024 entries with no early retirement or drop");
      if (dropped != 0)
        expect_register(REG_DROP_SHARD, 32'(one_shard_shard()), "DROP_SHARD");
      check_registers("1,100 lines to one shard");

      // lookups to one shard in every cycle while uniform lines append
      core_reset_pulse(RESET_CYCLES);
      wait_ready();
      wr_pool_next = 1100;
      wr_pool_end = 1400;
      rd_pool_low = 1100;
      rd_pool_percent = 0;
      set_traffic(100, 100, 0);
      wait_pool(2000);
      wr_pool = POOL_NONE;
      rd_pool_percent = 100;
      start_lookups = total_lookups;
      lines_before = total_lines;
      while (total_lookups - start_lookups < 5000) begin
        lines_after = total_lines;
        wait_cycles(1000);
        if (total_lines == lines_after)
          error("no line accepted in 1,000 cycles of one-shard lookups");
      end
      $display("5,000 one-shard lookups: %0d lines accepted meanwhile, %0d stall cycles",
               total_lines - lines_before, model_stalls);
      rd_pool_percent = 0;
      lines_after = total_lines;
      wait_cycles(1000);
      if (total_lines - lines_after < 100)
        error($sformatf("only %0d lines in 1,000 cycles after the one-shard lookups", total_lines - lines_after));
      check_registers("5,000 lookups to one shard");

      // a burst into each other shard, with repeated addresses, fills its window
      wr_reuse_percent = 20;
      rd_newest_percent = 50;
      rd_recent_percent = 30;
      rd_pool_percent = 60;
      for (int burst = 0; burst < 3; burst++) begin
        wr_pool = POOL_ONE_SHARD;
        wr_pool_next = 1400 + 200 * burst;
        wr_pool_end = wr_pool_next + 200;
        rd_pool_low = wr_pool_next;
        set_traffic(100, 100, 0);
        wait_pool(2000);
      end
      wr_pool = POOL_NONE;
      check_registers("bursts to each other shard");

      filtered_lookups();
      check_registers("lookups turned away by the bloom filter");
    endtask

    // A lookup in every cycle of one address that shard 0 does not hold.
    // Its bit in bloom regfile 0 is set by a line of the shard and its bit
    // in regfile 1 by none, so the filter turns it away and the banks stay
    // free. Lines to shard 0 meanwhile must then be placed with no stall.
    static task filtered_lookups();
      logic [41:0] placed [$];
      logic [41:0] fresh [$];
      logic [41:0] absent;
      logic [19:0] bloom;
      bit first_set [int];
      bit second_set [int];
      int stalls_before;
      int hits;
      core_reset_pulse(RESET_CYCLES);
      wait_ready();

      // all of them at position 0
      for (int index = 0; index < 64; index++) begin
        placed.push_back(address_in_shard(0));
        queue_line(placed[index], 0);
      end
      for (int index = 0; index < 16; index++)
        fresh.push_back(address_in_shard(0));
      foreach (placed[index]) begin
        bloom = bloom_of(placed[index]);
        first_set[int'(bloom[9:0])] = 1'b1;
        second_set[int'(bloom[19:10])] = 1'b1;
      end
      foreach (fresh[index])
        second_set[int'(bloom_of(fresh[index])[19:10])] = 1'b1;
      do begin
        absent = address_in_shard(0);
        bloom = bloom_of(absent);
      end while (!first_set.exists(int'(bloom[9:0])) || second_set.exists(int'(bloom[19:10])) ||
                 newest.exists(absent));
      settle(100);

      stalls_before = model_stalls;
      for (int step = 0; step < 200; step++)
        queue_lookup(absent, 0);
      wait_cycles(40);
      foreach (fresh[index])
        queue_line(fresh[index], 0);
      settle(LATENCY_LIMIT + 2);
      if (model_stalls != stalls_before)
        error($sformatf("req_rd_ready low in %0d cycles of lookups that the bloom filter turns away",
                        model_stalls - stalls_before));
      count_hits(fresh, hits);
      if (hits != fresh.size())
        error($sformatf("%0d of %0d lines of shard 0 hit after lookups the bloom filter turned away", hits, fresh.size()));
    endtask

    // -----------------------------------------------------------------------
    // core reset: in mid-traffic, between two beats, and across register accesses

    // Starts a core reset a given number of core cycles after the request
    // rises, or before it for a negative offset.
    static task access_across_core_reset(input bit write, input logic [7:0] index,
                                            input logic [31:0] value, input int offset);
      if (offset >= 0) begin
        fork
          reg_access(write, index, value);
          begin
            @(posedge cfg_req);
            repeat (offset) @(negedge core_clk);
            core_reset_pulse(RESET_CYCLES);
          end
        join
      end else begin
        fork
          core_reset_pulse(RESET_CYCLES);
          begin
            repeat (-offset) @(negedge core_clk);
            reg_access(write, index, value);
          end
        join
      end
    endtask

    static task run_core_reset();
      logic [31:0] value;
      logic [31:0] written;
      logic [41:0] address;
      bit must_hold;
      int earlier;
      int later;
      watchdog_limit = 400000;
      power_on();

      // alone in mid-traffic; the hosts keep their requests valid throughout
      wr_reuse_percent = 10;
      rd_recent_percent = 60;
      for (int round = 0; round < 3; round++) begin
        set_traffic(90, 95, 10);
        wait_cycles(600 + random_below(1200));
        // DRAIN_STALLS has counted before the reset, so that its clearing shows
        while (model_drain_stalls == 0 && cycle < watchdog_limit)
          @(negedge core_clk);
        wr_percent = 100;
        rd_percent = 100;
        core_reset_pulse(RESET_CYCLES);

        // a register access and a lookup in the first cycle that can take them
        fork
          begin
            reg_start_now = 1'b1;
            expect_register(REG_SCRATCH, 32'h0, "SCRATCH right after a core reset");
          end
          begin
            while (!rd_ready_seen)
              @(negedge core_clk);
            if (model_lookups != 1)
              error($sformatf("%0d lookups accepted in the first cycle of req_rd_ready after a core reset", model_lookups));
          end
        join
        wait_ready();
        // no segment sealed yet, so no beat offered: DRAIN_STALLS is 0 again
        check_drain_stalls("after a core reset in traffic");
        wait_cycles(400);
      end
      check_registers("after resets in traffic");

      // a reset between the beats of a line, the host holding beat 1 valid
      address = random_address();
      queue_beat(address, 1'b0, 0);
      while (!frame_second)
        @(negedge core_clk);
      core_reset_request_n <= 1'b0;
      wait (core_rst_n === 1'b0);
      queue_beat(random_address(), 1'b1, 0);
      repeat (RESET_CYCLES) @(negedge core_clk);
      core_reset_request_n <= 1'b1;
      wait_ready();
      wait_queues_empty(400);
      if (model_misframed != 1)
        error("the held second beat was not taken as a misframed beat");
      for (int line = 0; line < LINES_PER_SEGMENT + 40; line++)
        queue_line(random_address(), 0);
      queue_lookup(address, 0);
      wait_queues_empty(2000);
      check_registers("misframed beat across a reset");
      check_errors(4'b0001, "misframed beat across a reset");

      // reads of ID with a reset in every core cycle of the access
      for (int offset = -40; offset <= 200; offset++) begin
        access_across_core_reset(1'b0, REG_ID, '0, offset);
        if (!reg_done || reg_data !== ID_VALUE)
          error($sformatf("ID read across a core reset at %0d returned %h", offset, reg_data));
      end

      // reads of CTRL: the value from before the reset or the reset value
      earlier = 0;
      later = 0;
      for (int offset = -40; offset <= 200; offset += 3) begin
        reg_write(REG_CTRL, 32'h3);
        access_across_core_reset(1'b0, REG_CTRL, '0, offset);
        if (!reg_done || (reg_data !== 32'h3 && reg_data !== 32'h4))
          error($sformatf("CTRL read across a core reset at %0d returned %h", offset, reg_data));
        if (reg_data === 32'h3)
          earlier++;
        else
          later++;
      end
      $display("CTRL reads across a core reset: %0d with data from before it, %0d after it", earlier, later);
      earlier = 0;
      later = 0;

      // writes of SCRATCH: lost only if acknowledged before the reset could act
      for (int offset = -40; offset <= 200; offset++) begin
        written = 32'h5A00_0000 | 32'(offset + 1000);
        access_across_core_reset(1'b1, REG_SCRATCH, written, offset);
        must_hold = reg_ack_time > core_reset_time + 100.0;
        reg_read(REG_SCRATCH, value);
        if (!(value === written || (!must_hold && value === 32'h0)))
          error($sformatf("SCRATCH %h after a write of %h across a core reset at %0d (acknowledged %0.1f ns after it began)",
                          value, written, offset, reg_ack_time - core_reset_time));
        if (value === written)
          later++;
        else
          earlier++;
      end
      $display("SCRATCH writes across a core reset: %0d kept, %0d lost to it", later, earlier);
      wait_ready();
      set_traffic(100, 100, 0);
      wait_lines(200, 1000);
      check_registers("register accesses across core resets");
    endtask

    // -----------------------------------------------------------------------
    // register reset alone and with the core reset

    static task both_resets();
      @(negedge reg_clk);
      reg_reset_request_n <= 1'b0;
      @(negedge core_clk);
      core_reset_request_n <= 1'b0;
      core_reset_time = $realtime;
      fork
        begin
          repeat (REG_RESET_CYCLES) @(negedge reg_clk);
          reg_reset_request_n <= 1'b1;
          wait (reg_rst_n === 1'b1);
        end
        begin
          repeat (RESET_CYCLES) @(negedge core_clk);
          core_reset_request_n <= 1'b1;
          wait (core_rst_n === 1'b1);
        end
      join
    endtask

    static task run_reg_reset();
      logic [31:0] value;
      logic [31:0] old;
      logic [31:0] written;
      bit acknowledged;
      watchdog_limit = 300000;
      power_on();
      wr_reuse_percent = 10;
      rd_recent_percent = 60;
      set_traffic(70, 80, 10);

      // a register reset in each reg_clk cycle of a read and of a write
      old = 32'h0000_1111;
      reg_write(REG_SCRATCH, old);
      for (int offset = 0; offset < 12; offset++) begin
        fork
          reg_access(1'b0, REG_ID, '0);
          begin
            @(posedge cfg_req);
            repeat (offset) @(negedge reg_clk);
            reg_reset_pulse(REG_RESET_CYCLES);
          end
        join
        if (reg_done && reg_data !== ID_VALUE)
          error($sformatf("ID read with a register reset at %0d returned %h", offset, reg_data));
        // the first access starts in the first cycle after the reset
        reg_start_now = 1'b1;
        expect_register(REG_ID, ID_VALUE, "ID right after a register reset");

        written = 32'hC0DE_0000 | 32'(offset);
        fork
          reg_access(1'b1, REG_SCRATCH, written);
          begin
            @(posedge cfg_req);
            repeat (offset) @(negedge reg_clk);
            reg_reset_pulse(REG_RESET_CYCLES);
          end
        join
        acknowledged = reg_done;
        reg_start_now = 1'b1;
        reg_read(REG_SCRATCH, value);
        if (value !== written && (acknowledged || value !== old))
          error($sformatf("SCRATCH %h after a write of %h with a register reset at %0d (was %h)",
                          value, written, offset, old));
        old = value;
        repeat (10) @(negedge reg_clk);
        expect_register(REG_SCRATCH, old, "SCRATCH some time after a register reset");
      end

      // a request raised during a register reset waits for its end
      fork
        reg_reset_pulse(4);
        begin
          @(negedge reg_rst_n);
          reg_abandon_on_reset = 1'b0;
          reg_access(1'b0, REG_ID, '0);
          reg_abandon_on_reset = 1'b1;
          if (!reg_done || reg_data !== ID_VALUE)
            error($sformatf("ID read raised in a register reset returned %h", reg_data));
        end
      join
      check_registers("register resets in traffic");

      // both resets at minimum length, together, in each cycle of a write
      set_traffic(70, 80, 10);
      for (int offset = 0; offset < 12; offset++) begin
        reg_write(REG_CTRL, 32'h3);
        written = 32'hB0B0_0000 | 32'(offset);
        fork
          reg_access(1'b1, REG_SCRATCH, written);
          begin
            @(posedge cfg_req);
            repeat (offset) @(negedge reg_clk);
            both_resets();
          end
        join
        reg_start_now = 1'b1;
        expect_register(REG_SCRATCH, 32'h0, "SCRATCH after both resets");
        expect_register(REG_CTRL, 32'h4, "CTRL after both resets");
        wait_ready();
        wait_cycles(random_below(600));
      end

      // both resets from random starts, in traffic and during a write
      for (int round = 0; round < 6; round++) begin
        written = 32'hFACE_0000 | 32'(round);
        fork
          reg_access(1'b1, REG_SCRATCH, written);
          begin
            @(posedge cfg_req);
            repeat (random_below(300)) @(negedge core_clk);
            core_reset_pulse(RESET_CYCLES + random_below(20));
          end
          begin
            @(posedge cfg_req);
            repeat (random_below(16)) @(negedge reg_clk);
            reg_reset_pulse(REG_RESET_CYCLES + random_below(3));
          end
        join
        reg_read(REG_SCRATCH, value);
        if (value !== written && value !== 32'h0)
          error($sformatf("SCRATCH %h after a write of %h and both resets", value, written));
        expect_register(REG_CTRL, 32'h4, "CTRL after both resets");
        wait_ready();
        wait_cycles(200 + random_below(600));
      end
      check_registers("both resets");
    endtask

    // -----------------------------------------------------------------------
    // every register, framing faults and parity injection

    static task run_registers();
      logic [31:0] value;
      logic [31:0] patterns [6];
      logic [41:0] injected [$];
      logic [63:0] record;
      string label;
      int beats;
      watchdog_limit = 150000;
      power_on();

      // reset values
      expect_register(REG_ID, ID_VALUE, "ID");
      expect_register(REG_CTRL, 32'h4, "CTRL");
      expect_register(REG_STATUS, 32'h011, "STATUS");
      for (logic [7:0] index = REG_SEGMENTS; index <= REG_RD_STALLS; index++) begin
        label = $sformatf("register %h after reset", index);
        expect_register(index, 32'h0, label);
      end
      expect_register(REG_SCRATCH, 32'h0, "SCRATCH");
      expect_register(REG_ERRORS, 32'h0, "ERRORS");
      expect_register(REG_DRAIN_STALLS, 32'h0, "DRAIN_STALLS after reset");
      for (int index = 8'h10; index <= 8'hFF; index++) begin
        label = $sformatf("unlisted register %h", index);
        expect_register(8'(index), 32'h0, label);
      end

      // writes to read-only and unlisted indexes change nothing
      for (logic [7:0] index = REG_ID; index <= REG_RD_STALLS; index++)
        if (index != REG_CTRL)
          reg_write(index, 32'hFFFF_FFFF);
      reg_write(REG_DRAIN_STALLS, 32'hFFFF_FFFF);
      reg_write(8'h10, 32'hFFFF_FFFF);
      reg_write(8'h80, 32'hFFFF_FFFF);
      reg_write(8'hFF, 32'hFFFF_FFFF);
      expect_register(REG_ID, ID_VALUE, "ID after a write");
      expect_register(REG_STATUS, 32'h011, "STATUS after a write");
      for (logic [7:0] index = REG_SEGMENTS; index <= REG_RD_STALLS; index++) begin
        label = $sformatf("read-only register %h after a write", index);
        expect_register(index, 32'h0, label);
      end
      expect_register(REG_DRAIN_STALLS, 32'h0, "DRAIN_STALLS after a write");
      expect_register(8'h10, 32'h0, "unlisted register 10 after a write");
      expect_register(8'h80, 32'h0, "unlisted register 80 after a write");
      expect_register(8'hFF, 32'h0, "unlisted register FF after a write");
      expect_register(REG_SCRATCH, 32'h0, "SCRATCH after writes elsewhere");
      expect_register(REG_CTRL, 32'h4, "CTRL after writes elsewhere");

      // read-write registers
      reg_write(REG_CTRL, 32'hFFFF_FFFF);
      expect_register(REG_CTRL, 32'h1F, "CTRL after writing ones");
      reg_write(REG_CTRL, 32'h0);
      expect_register(REG_CTRL, 32'h0, "CTRL after writing zeros");
      reg_write(REG_CTRL, 32'hA);
      expect_register(REG_CTRL, 32'hA, "CTRL");
      reg_write(REG_CTRL, 32'h4);
      foreach (patterns[index])
        patterns[index] = random32();
      patterns[0] = 32'hFFFF_FFFF;
      patterns[1] = 32'hA5A5_A5A5;
      patterns[2] = 32'h5A5A_5A5A;
      foreach (patterns[index]) begin
        reg_write(REG_SCRATCH, patterns[index]);
        expect_register(REG_SCRATCH, patterns[index], "SCRATCH");
      end
      reg_write(REG_SCRATCH, 32'h0);

      // framing faults, replayed from the reference model's vectors
      record_lookups = 1'b1;
      beats = 0;
      while (!framing_list[beats][63]) begin
        record = framing_list[beats];
        queue_beat(record[41:0], record[48], 0);
        beats++;
      end
      wait_queues_empty(2000);
      wait_cycles(40);
      for (int index = 0; index < beats; index++)
        queue_lookup(framing_list[index][41:0], 0);
      wait_queues_empty(2000);
      wait_cycles(20);
      for (int index = 0; index < beats; index++) begin
        record = framing_list[index];
        if (!response_hit.exists(record[41:0]))
          error($sformatf("no response for framing beat %0d", index));
        else if (response_hit[record[41:0]] != record[62] ||
                 (record[62] && response_slot[record[41:0]] != record[60:50]))
          error($sformatf("framing beat %0d: hit %b slot %h, the reference model gives hit %b slot %h",
                          index, response_hit[record[41:0]], response_slot[record[41:0]], record[62], record[60:50]));
      end
      if (model_misframed != int'(framing_list[beats][31:0]) || model_lines != int'(framing_list[beats][47:32]))
        error("the testbench framing disagrees with the reference model");
      expect_register(REG_MISFRAMED, framing_list[beats][31:0], "MISFRAMED after the framing vectors");
      expect_register(REG_LINES, 32'(framing_list[beats][47:32]), "LINES after the framing vectors");

      // sticky error bits, cleared by writing 1
      check_errors(4'b0001, "framing");
      reg_write(REG_ERRORS, 32'h0);
      check_errors(4'b0001, "ERRORS after writing 0");
      reg_write(REG_ERRORS, 32'hE);
      check_errors(4'b0001, "ERRORS after writing 1 to other bits");
      reg_write(REG_ERRORS, 32'h1);
      check_errors(4'b0000, "ERRORS after clearing");
      queue_beat(random_address(), 1'b0, 0);
      queue_beat(random_address(), 1'b0, 0);
      queue_beat(random_address(), 1'b1, 0);
      wait_queues_empty(200);
      wait_cycles(10);
      check_errors(4'b0001, "ERRORS after one more misframed beat");
      reg_write(REG_ERRORS, 32'hFFFF_FFFF);
      check_errors(4'b0000, "ERRORS after writing ones");
      expect_register(REG_MISFRAMED, 32'(model_misframed), "MISFRAMED after clearing ERRORS");

      // parity injection: new entries are stored with inverted parity
      reg_write(REG_CTRL, 32'h14);
      expect_register(REG_CTRL, 32'h14, "CTRL with parity injection");
      inject_active = 1'b1;
      for (int index = 0; index < 16; index++) begin
        injected.push_back(random_address());
        queue_line(injected[index], 0);
      end
      foreach (injected[index])
        queue_lookup(injected[index], 0);
      wait_queues_empty(2000);
      inject_active = 1'b0;
      reg_write(REG_CTRL, 32'h4);
      wait_cycles(SETTLE_CYCLES);
      foreach (injected[index])
        queue_lookup(injected[index], 0);
      wait_queues_empty(2000);
      wait_cycles(20);
      if (injected_misses < 16)
        error($sformatf("only %0d misses of 16 lines stored with injected parity", injected_misses));
      check_errors(4'b0100, "parity injection");
      foreach (injected[index])
        queue_line(injected[index], 0);
      wait_queues_empty(2000);
      foreach (injected[index])
        queue_lookup(injected[index], 0);
      wait_queues_empty(2000);
      record_lookups = 1'b0;

      // counters and status over a segment and more of traffic
      wr_reuse_percent = 10;
      rd_recent_percent = 60;
      set_traffic(100, 100, 0);
      wait_lines(400, 2000);
      check_registers("registers");
      check_errors(4'b0100, "registers");

      // DRAIN_STALLS over a drained segment with drain_ready low 30% of
      // cycles; writes to it change nothing
      set_traffic(100, 100, 30);
      wait_lines(600, 4000);
      check_registers("registers with drain stalls");
      if (model_drain_stalls == 0)
        error("registers: no drain stall with drain_ready low 30% of cycles");
      value = 32'(model_drain_stalls);
      reg_write(REG_DRAIN_STALLS, 32'h0);
      reg_write(REG_DRAIN_STALLS, ~value);
      reg_write(REG_DRAIN_STALLS, 32'hFFFF_FFFF);
      check_drain_stalls("registers, after writes to DRAIN_STALLS");
      check_errors(4'b0100, "registers with drain stalls");
    endtask

    // -----------------------------------------------------------------------
    // kick limits 2 to 4: full stashes, kick chains and drops in every shard

    static function logic [41:0] row_set(int shard, int set, int index);
      return row_set_list[(ROW_SETS * shard + set) * ROW_SET_COUNT + index][41:0];
    endfunction

    static function logic [41:0] chain(int shard, int group, int index);
      return chain_list[(CHAINS * shard + group) * CHAIN_LENGTH + index][41:0];
    endfunction

    static function logic [41:0] twin(int shard, int group, int index);
      return twin_list[(CHAINS * shard + group) * CHAIN_LENGTH + index][41:0];
    endfunction

    static task settle(input int cycles);
      wait_queues_empty(4000);
      wait_cycles(cycles);
    endtask

    // Looks every address up once, after any appends have settled.
    static task count_hits(input logic [41:0] addresses [$], output int hits);
      record_lookups = 1'b1;
      foreach (addresses[index])
        queue_lookup(addresses[index], 0);
      wait_queues_empty(4000);
      wait_cycles(LATENCY_LIMIT + 2);
      hits = 0;
      foreach (addresses[index])
        if (response_hit.exists(addresses[index]) && response_hit[addresses[index]])
          hits++;
      record_lookups = 1'b0;
    endtask

    static task run_placement();
      localparam int GROUPS = 6;
      logic [41:0] stashed [$];
      logic [41:0] chained [$];
      logic [41:0] colliding [$];
      logic [31:0] dropped_before;
      logic [31:0] dropped_after;
      string label;
      int limit;
      int hits;
      watchdog_limit = 60000;
      power_on();
      for (int round = 0; round < 3; round++) begin
        limit = round + 2;
        if (round > 0) begin
          core_reset_pulse(RESET_CYCLES);
          wait_ready();
        end
        allow_drop = 1'b0;
        reg_write(REG_CTRL, 32'(limit));
        label = $sformatf("CTRL with kick limit %0d", limit);
        expect_register(REG_CTRL, 32'(limit), label);

        // four ways and four stash entries of one row set in every shard
        stashed.delete();
        for (int index = 0; index < 8; index++)
          for (int shard = 0; shard < 4; shard++) begin
            stashed.push_back(row_set(shard, round, index));
            queue_line(row_set(shard, round, index), 0);
          end
        settle(100);

        // chains that fit only if a victim from way 3 is kicked on
        chained.delete();
        for (int group = GROUPS * round; group < GROUPS * (round + 1); group++)
          for (int shard = 0; shard < 4; shard++)
            for (int index = 0; index < CHAIN_LENGTH; index++) begin
              chained.push_back(chain(shard, group, index));
              queue_line(chain(shard, group, index), 0);
            end
        settle(100);
        count_hits(stashed, hits);
        if (hits != stashed.size())
          error($sformatf("kick limit %0d: %0d of %0d same-row lines hit with room for all", limit, hits, stashed.size()));
        count_hits(chained, hits);
        if (hits != chained.size())
          error($sformatf("kick limit %0d: %0d of %0d chain lines hit", limit, hits, chained.size()));

        // the stash entries again, after a long wait in the stash
        wait_cycles(600);
        count_hits(stashed, hits);
        if (hits != stashed.size())
          error($sformatf("kick limit %0d: %0d of %0d same-row lines hit after 600 cycles", limit, hits, stashed.size()));
        expect_register(REG_DROPPED, 32'h0, "DROPPED with room for every line");

        // new copies update the ways and the stash in place
        foreach (stashed[index])
          queue_line(stashed[index], 0);
        settle(100);
        count_hits(stashed, hits);
        if (hits != stashed.size())
          error($sformatf("kick limit %0d: %0d of %0d new copies of same-row lines hit", limit, hits, stashed.size()));
        wait_cycles(300);
        count_hits(stashed, hits);
        if (hits != stashed.size())
          error($sformatf("kick limit %0d: %0d of %0d new copies of same-row lines hit 300 cycles later", limit, hits, stashed.size()));
        expect_register(REG_DROPPED, 32'h0, "DROPPED after new copies");

        // four more lines of each row set: exactly four entries dropped per shard
        allow_drop = 1'b1;
        for (int shard = 0; shard < 4; shard++) begin
          reg_read(REG_DROPPED, dropped_before);
          colliding.delete();
          for (int index = 0; index < 12; index++)
            colliding.push_back(row_set(shard, round, index));
          for (int index = 8; index < 12; index++)
            queue_line(row_set(shard, round, index), 0);
          settle(200);
          reg_read(REG_DROPPED, dropped_after);
          count_hits(colliding, hits);
          if (dropped_after - dropped_before != 4 || hits != 8)
            error($sformatf("kick limit %0d, shard %0d: 12 same-row lines gave %0d hits and %0d drops, expected 8 and 4",
                            limit, shard, hits, dropped_after - dropped_before));
          label = $sformatf("DROP_SHARD after drops in shard %0d", shard);
          expect_register(REG_DROP_SHARD, 32'(shard), label);
        end
        count_hits(chained, hits);
        if (hits != chained.size())
          error($sformatf("kick limit %0d: %0d of %0d chain lines hit after the drops", limit, hits, chained.size()));
        label = $sformatf("kick limit %0d", limit);
        check_registers(label);
        check_errors(4'b0010, label);
      end

      eviction_order();
      check_registers("eviction order");
      check_errors(4'b0010, "eviction order");
    endtask

    // At kick limit 1 an evicted line goes straight to the stash. Once four
    // lines of a row set fill the ways, lines 5 to 8 evict the four ways in
    // round-robin order and fill the stash. Line 9 then evicts line 5 again,
    // which is dropped whichever way the order starts from.
    static task eviction_order();
      logic [41:0] lines [$];
      logic [31:0] dropped_before;
      logic [31:0] dropped_after;
      string label;
      int hits;
      core_reset_pulse(RESET_CYCLES);
      wait_ready();
      allow_drop = 1'b1;
      reg_write(REG_CTRL, 32'h1);
      for (int shard = 0; shard < 4; shard++) begin
        label = $sformatf("eviction order in shard %0d", shard);
        lines.delete();
        for (int index = 0; index < 9; index++)
          lines.push_back(row_set(shard, 3, index));
        reg_read(REG_DROPPED, dropped_before);

        // one at a time, so that the engine takes them in order
        foreach (lines[index]) begin
          queue_line(lines[index], 0);
          settle(60);
        end
        reg_read(REG_DROPPED, dropped_after);
        if (dropped_after != dropped_before + 1)
          error($sformatf("%s: DROPPED went from %0d to %0d, expected one drop", label, dropped_before, dropped_after));
        expect_register(REG_DROP_SHARD, 32'(shard), label);
        count_hits(lines, hits);
        if (hits != 8 || response_hit[lines[4]] !== 1'b0)
          error($sformatf("%s: %0d of 9 lines hit, fifth line hit %b, expected 8 hits with the fifth line dropped",
                          label, hits, response_hit[lines[4]]));
      end
      reg_write(REG_CTRL, 32'h4);
    endtask

    // -----------------------------------------------------------------------
    // early retirement in every shard, with one to seven positions indexed

    // Fills the ways and stash of one shard's row set in the open segment,
    // runs the ring on for some segments, and then appends one more line of
    // the set, which can only be placed if that segment retires early.
    static task early_step(input int shard, input int set, input int segments);
      logic [41:0] blocked [$];
      logic [41:0] sample [$];
      logic [31:0] early_before;
      logic [31:0] early_after;
      logic [31:0] status;
      logic [7:0] expected_mask;
      string label;
      int first;
      int hits;
      first = open_segment;
      for (int index = 0; index < 8; index++) begin
        blocked.push_back(row_set(shard, set, index));
        queue_line(row_set(shard, set, index), 0);
      end
      settle(100);

      wr_avoid.push_back(hash_of(row_set(shard, set, 0)));
      wr_auto = 1'b1;
      rd_auto = 1'b1;
      while (open_segment < first + segments)
        @(negedge core_clk);
      wr_auto = 1'b0;
      rd_auto = 1'b0;
      settle(100);

      reg_read(REG_EARLY_RETIRE, early_before);
      queue_line(row_set(shard, set, 8), 0);
      settle(300);
      reg_read(REG_EARLY_RETIRE, early_after);
      if (early_after != early_before + 1)
        error($sformatf("shard %0d, %0d positions indexed: EARLY_RETIRE went from %0d to %0d, expected one early retirement",
                        shard, segments + 1, early_before, early_after));
      expect_register(REG_DROPPED, 32'h0, "DROPPED after an early retirement");
      label = $sformatf("early retirement in shard %0d", shard);
      check_errors(4'b1000, label);
      reg_write(REG_ERRORS, 32'h8);
      check_errors(4'b0000, label);

      // the oldest position is gone and the newer ones stay
      sync_status(label, status);
      expected_mask = '0;
      for (int segment = first + 1; segment <= open_segment; segment++)
        expected_mask[position_of(segment)] = 1'b1;
      if (status[11:4] !== expected_mask)
        error($sformatf("%s: STATUS %h indexed positions, expected %b", label, status, expected_mask));

      // lines of the retired segment miss, the others hit
      for (int line = line_count - 1; line >= 0 && line_segment[line] >= first; line -= 5)
        if (newest[line_addr[line]] == line && line_segment[line] == first)
          blocked.push_back(line_addr[line]);
        else if (newest[line_addr[line]] == line)
          sample.push_back(line_addr[line]);
      sample.push_back(row_set(shard, set, 8));
      count_hits(blocked, hits);
      if (hits != 0)
        error($sformatf("%s: %0d of %0d lines of the retired segment hit", label, hits, blocked.size()));
      count_hits(sample, hits);
      if (hits != sample.size())
        error($sformatf("%s: %0d of %0d lines of newer segments hit", label, hits, sample.size()));
      wr_avoid.delete();
    endtask

    // The same, but with an older position indexed that blocks nothing, so
    // the line that finds no room is dropped instead.
    static task drop_step(input int shard, input int set);
      logic [41:0] colliding [$];
      logic [31:0] early_before;
      logic [31:0] dropped_before;
      logic [31:0] value;
      logic [31:0] status;
      string label;
      int first;
      int hits;
      label = $sformatf("drop in shard %0d", shard);
      first = open_segment;
      for (int index = 0; index < 9; index++)
        colliding.push_back(row_set(shard, set, index));
      for (int index = 0; index < 8; index++)
        queue_line(row_set(shard, set, index), 0);
      settle(100);
      wr_auto = 1'b1;
      rd_auto = 1'b1;
      while (open_segment < first + 1)
        @(negedge core_clk);
      wr_auto = 1'b0;
      rd_auto = 1'b0;
      settle(100);

      reg_read(REG_EARLY_RETIRE, early_before);
      reg_read(REG_DROPPED, dropped_before);
      queue_line(row_set(shard, set, 8), 0);
      settle(300);
      foreach (colliding[index])
        drop_candidate[newest[colliding[index]]] = 1'b1;
      expect_register(REG_EARLY_RETIRE, early_before, label);
      reg_read(REG_DROPPED, value);
      if (value != dropped_before + 1)
        error($sformatf("%s: DROPPED went from %0d to %0d, expected one drop", label, dropped_before, value));
      expect_register(REG_DROP_SHARD, 32'(shard), label);
      check_errors(4'b0010, label);
      reg_write(REG_ERRORS, 32'h2);
      sync_status(label, status);
      count_hits(colliding, hits);
      if (hits != 8)
        error($sformatf("%s: %0d of 9 same-row lines hit, expected 8", label, hits));
      drop_candidate.delete();
    endtask

    static task run_early_retire();
      int shard;
      int segment;
      watchdog_limit = 200000;
      power_on();
      allow_early = 1'b1;
      rd_follow_percent = 30;
      rd_recent_percent = 60;
      rd_old_percent = 20;

      // two positions indexed, round the ring once
      for (int step = 0; step < 8; step++)
        early_step(step % 4, step / 4, 1);
      check_registers("early retirement with two positions");

      // the oldest position blocks nothing: drops
      allow_drop = 1'b1;
      for (int shard = 0; shard < 4; shard++)
        wr_avoid.push_back(hash_of(row_set(shard, 7, 0)));
      wr_auto = 1'b1;
      while (open_line != 0 || open_segment == segment_base + 8)
        @(negedge core_clk);
      wr_auto = 1'b0;
      for (int shard = 0; shard < 4; shard++)
        drop_step(shard, 7);
      wr_avoid.delete();
      check_registers("drops behind an older position");
      allow_drop = 1'b0;

      // three to seven positions indexed, each from a core reset
      for (int segments = 2; segments <= 6; segments++) begin
        core_reset_pulse(RESET_CYCLES);
        wait_ready();
        shard = (segments * 3 + 1) % 4;
        early_step(shard, segments, segments);
      end
      check_registers("early retirement with more positions");

      // Six early retirements in a row in one shard, from seven positions
      // indexed down to two, so that the oldest position is one to six
      // steps behind the open one. Shard 0 runs them twice, so that every
      // position is the oldest at least once, and each other shard once.
      // Other lines keep out of the shard, and the ring turns once before
      // each run, so that no victim of theirs is left in its stash.
      for (int round = 0; round < 5; round++) begin
        shard = round < 2 ? 0 : round - 1;
        wr_skip_shard = shard;
        segment = open_segment;
        wr_auto = 1'b1;
        rd_auto = 1'b1;
        while (open_segment < segment + 7)
          @(negedge core_clk);
        wr_auto = 1'b0;
        rd_auto = 1'b0;
        settle(100);
        early_cascade(shard);
      end
      wr_skip_shard = -1;
      check_registers("early retirements in a row");

      dead_picks();
      check_registers("dead picks");
      check_errors(4'b1000, "dead picks");
    endtask

    // Six row sets of one shard fill their ways at six positions in turn,
    // and the first set fills the stash as well. With seven positions
    // indexed, one more line of the first set retires the oldest position
    // early. Each further set then gets more lines, one at a time, until
    // one is blocked by the set's own position, now the oldest, which must
    // retire early too. More lines would overflow the freed rows into a
    // stash full of lines of the open position and be dropped. The oldest
    // position moves from six to one step behind the open one.
    static task early_cascade(input int shard);
      localparam int cascade_sets [6] = '{2, 3, 4, 6, 0, 1};
      logic [41:0] retired [$];
      logic [41:0] sample [$];
      logic [31:0] early_before;
      logic [31:0] early_after;
      logic [31:0] status;
      logic [7:0] expected_mask;
      string label;
      int first;
      int hits;
      first = open_segment;
      foreach (cascade_sets[set])
        wr_avoid.push_back(hash_of(row_set(shard, cascade_sets[set], 0)));
      foreach (cascade_sets[set]) begin
        for (int index = 0; index < (set == 0 ? 8 : 4); index++) begin
          retired.push_back(row_set(shard, cascade_sets[set], index));
          queue_line(row_set(shard, cascade_sets[set], index), 0);
        end
        settle(100);
        wr_auto = 1'b1;
        rd_auto = 1'b1;
        while (open_segment < first + set + 1)
          @(negedge core_clk);
        wr_auto = 1'b0;
        rd_auto = 1'b0;
        settle(100);
      end
      wr_auto = 1'b1;
      rd_auto = 1'b1;
      while (open_segment < first + 6)
        @(negedge core_clk);
      wr_auto = 1'b0;
      rd_auto = 1'b0;
      settle(100);

      foreach (cascade_sets[set]) begin
        label = $sformatf("early retirement of position %0d with %0d indexed in shard %0d",
                          position_of(first + set), 7 - set, shard);
        reg_read(REG_EARLY_RETIRE, early_before);
        early_after = early_before;
        for (int index = set == 0 ? 8 : 4; index < ROW_SET_COUNT && early_after == early_before; index++) begin
          sample.push_back(row_set(shard, cascade_sets[set], index));
          queue_line(row_set(shard, cascade_sets[set], index), 0);
          settle(100);
          reg_read(REG_EARLY_RETIRE, early_after);
        end
        settle(200);
        reg_read(REG_EARLY_RETIRE, early_after);
        if (early_after != early_before + 1)
          error($sformatf("%s: EARLY_RETIRE went from %0d to %0d, expected one early retirement",
                          label, early_before, early_after));
        expect_register(REG_DROPPED, 32'h0, label);
        check_errors(4'b1000, label);
        reg_write(REG_ERRORS, 32'h8);
        sync_status(label, status);
        expected_mask = '0;
        for (int segment = first + set + 1; segment <= open_segment; segment++)
          expected_mask[position_of(segment)] = 1'b1;
        if (status[11:4] !== expected_mask)
          error($sformatf("%s: STATUS %h indexed positions, expected %b", label, status, expected_mask));
      end

      // lines of the retired positions miss, those of the open one hit
      count_hits(retired, hits);
      if (hits != 0)
        error($sformatf("%0d of %0d lines of early retired positions hit", hits, retired.size()));
      count_hits(sample, hits);
      if (hits != sample.size())
        error($sformatf("%0d of %0d lines of the open position hit", hits, sample.size()));
      wr_avoid.delete();
    endtask

    // Inserts of shard 0 that still wait in its window when their position
    // retires early. Lookups of shard 0's lines keep its engine off the banks
    // while the last 20 lines of segment 0 go to shard 0, and the first line
    // of segment 1 finds the ways and stash of shard 1 full of position 0,
    // which retires it. Each dead insert must then leave the window when the
    // engine reaches it, or the shard's later lines find no room.
    static task dead_picks();
      localparam int LATE_LINES = 20;
      logic [41:0] busy [$];
      logic [41:0] late [$];
      logic [41:0] fresh [$];
      logic [31:0] early;
      logic [31:0] status;
      int stalls_before;
      int hits;
      core_reset_pulse(RESET_CYCLES);
      wait_ready();

      // ways and stash of one row set of shard 1 at position 0
      for (int index = 0; index < 8; index++)
        queue_line(same_rows_in(1, index), 0);
      for (int index = 0; index < 32; index++) begin
        busy.push_back(address_in_shard(0));
        queue_line(busy[index], 0);
      end
      settle(100);

      // segment 0 filled by the other shards up to its last lines
      wr_avoid.push_back(hash_of(same_rows_in(1, 0)));
      wr_skip_shard = 0;
      wr_auto = 1'b1;
      while (open_line < LINES_PER_SEGMENT - LATE_LINES)
        @(negedge core_clk);
      wr_auto = 1'b0;
      wait_queues_empty(200);
      wr_skip_shard = -1;

      // last lines to shard 0 behind a lookup of its lines in every cycle
      stalls_before = model_stalls;
      for (int step = 0; step < 400; step++)
        queue_lookup(busy[step % busy.size()], 0);
      wait_cycles(40);
      for (int line = open_line; line < LINES_PER_SEGMENT; line++) begin
        late.push_back(address_in_shard(0));
        queue_line(late[late.size() - 1], 0);
      end
      queue_line(same_rows_in(1, 8), 0);
      wait_queues_empty(1000);
      wait_cycles(100);
      if (line_segment[newest[same_rows_in(1, 8)]] != segment_base + 1)
        error("dead picks: the line of shard 1 did not open segment 1");
      if (model_stalls == stalls_before)
        error("dead picks: no request of shard 0 waited 32 cycles behind the lookups");
      wr_avoid.delete();

      reg_read(REG_EARLY_RETIRE, early);
      if (early != 1)
        error($sformatf("dead picks: EARLY_RETIRE %0d after the full stash of shard 1, expected 1", early));
      expect_register(REG_DROPPED, 32'h0, "DROPPED after dead picks");
      sync_status("dead picks", status);
      if (status[11:4] !== 8'b0000_0010)
        error($sformatf("dead picks: STATUS %h after the early retirement of position 0", status));
      count_hits(late, hits);
      if (hits != 0)
        error($sformatf("dead picks: %0d of %0d late lines of position 0 hit", hits, late.size()));

      // twice the window's worth of new lines of shard 0 must all be placed
      for (int index = 0; index < 48; index++) begin
        fresh.push_back(address_in_shard(0));
        queue_line(fresh[index], 0);
      end
      settle(300);
      count_hits(fresh, hits);
      if (hits != fresh.size())
        error($sformatf("dead picks: %0d of %0d new lines of shard 0 hit", hits, fresh.size()));
    endtask
