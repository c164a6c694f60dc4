// Unit bench of the SRAM clock gates: lli_bank_ram, lli_bloom_regfile and lli_page_ram
//
// Each wrapper gets random traffic of its own. In every cycle the macro's clock pin must
// rise exactly once if the cycle's enable or scan_en is high and never otherwise, and the
// read data must match a reference memory. A gate whose enable is stuck at 1 fails the
// edge check, one stuck at 0 the edge and data checks. Every mismatch is an $error; the
// last lines are "sram_clock: PASS|FAIL WRAPPER ...".
//
//   poppy sim -nospecify -f FILES.f --top sram_clock_tb --seed N [+cycles=N]
`timescale 1ns/1ps

module sram_clock_tb;

  localparam real PERIOD = 2.0;
  localparam int  ERROR_PRINTS = 8;    // $error lines per wrapper before they go quiet

  int cycles = 6000;
  int scan_from, scan_to;              // stretch with scan_en high

  logic clk = 1'b0;
  always #(PERIOD / 2) clk = ~clk;
  logic scan_en = 1'b0;

  // ---------------------------------------------------------------- wrappers
  logic        bank_enable = 1'b0, bank_write = 1'b0;
  logic [7:0]  bank_address = '0;
  logic [63:0] bank_write_data = '0;
  wire  [63:0] bank_read_data;

  lli_bank_ram u_bank (
    .clk (clk), .scan_en (scan_en), .enable (bank_enable), .write (bank_write),
    .address (bank_address), .write_data (bank_write_data), .read_data (bank_read_data)
  );

  logic        rf_read_enable = 1'b0, rf_write_enable = 1'b0;
  logic [6:0]  rf_read_address = '0, rf_write_address = '0;
  logic [63:0] rf_write_data = '0, rf_write_mask = '0;
  wire  [63:0] rf_read_data;

  lli_bloom_regfile u_regfile (
    .clk (clk), .scan_en (scan_en),
    .read_enable (rf_read_enable), .read_address (rf_read_address), .read_data (rf_read_data),
    .write_enable (rf_write_enable), .write_address (rf_write_address),
    .write_data (rf_write_data), .write_mask (rf_write_mask)
  );

  logic         page_enable = 1'b0, page_write = 1'b0;
  logic [7:0]   page_address = '0;
  logic [127:0] page_write_data = '0;
  wire  [127:0] page_read_data;

  lli_page_ram u_page (
    .clk (clk), .scan_en (scan_en), .enable (page_enable), .write (page_write),
    .address (page_address), .write_data (page_write_data), .read_data (page_read_data)
  );

  // ------------------------------------------- rising edges at the macros' clock pins
  // 0 bank_ram clk, 1 bloom_regfile rclk, 2 bloom_regfile wclk, 3 page_ram clk
  localparam int PINS = 4;
  string pin_name [PINS] = '{"lli_bank_ram clk", "lli_bloom_regfile rclk",
                             "lli_bloom_regfile wclk", "lli_page_ram clk"};
  string pin_wrapper [PINS] = '{"lli_bank_ram", "lli_bloom_regfile", "lli_bloom_regfile",
                                "lli_page_ram"};
  int edges_in_cycle [PINS];
  int edges_total [PINS];
  int enabled_total [PINS];
  int stray_edges [PINS];              // edges while the core clock is low

  task automatic count_edge(int pin);
    edges_in_cycle[pin]++;
    edges_total[pin]++;
    if (clk !== 1'b1) stray_edges[pin]++;
  endtask

  always @(posedge u_bank.u_macro.clk)    count_edge(0);
  always @(posedge u_regfile.u_macro.rclk) count_edge(1);
  always @(posedge u_regfile.u_macro.wclk) count_edge(2);
  always @(posedge u_page.u_macro.clk)    count_edge(3);

  // ---------------------------------------------------------------- failures
  int errors [string];
  int data_checks [string];            // reads compared with known data

  function automatic void fail(string wrapper, string message);
    if (!errors.exists(wrapper)) errors[wrapper] = 0;
    errors[wrapper]++;
    if (errors[wrapper] <= ERROR_PRINTS)
      $error("sram_clock: %s: %s", wrapper, message);
  endfunction

  // ---------------------------------------------------------------- references
  logic [63:0]  bank_ref [256];        // four-state, as the macro models: unwritten is X
  logic [63:0]  rf_ref [128];
  logic [127:0] page_ref [256];
  logic [63:0]  bank_expect = 'x, rf_expect = 'x;
  logic [127:0] page_expect = 'x;

  // Random address with half of the draws in a small set, so that reads find written data
  function automatic logic [7:0] draw_address(int unsigned size);
    if ($urandom_range(1, 0)) return $urandom_range(15, 0);
    return $urandom_range(size - 1, 0);
  endfunction

  function automatic logic [127:0] draw_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // ---------------------------------------------------------------- one cycle's check
  // Runs at the falling edge, after the rising edge that took the cycle's inputs and before
  // the next inputs are driven.
  task automatic check_cycle(int cycle);
    logic enable [PINS];
    bit expect_edge;
    enable[0] = bank_enable;
    enable[1] = rf_read_enable;
    enable[2] = rf_write_enable;
    enable[3] = page_enable;
    for (int pin = 0; pin < PINS; pin++) begin
      expect_edge = enable[pin] || scan_en;
      if (expect_edge) enabled_total[pin]++;
      if (edges_in_cycle[pin] != int'(expect_edge))
        fail(pin_wrapper[pin], $sformatf("cycle %0d: %0d rising edges at %s, expected %0d (enable %0b scan_en %0b)",
             cycle, edges_in_cycle[pin], pin_name[pin], expect_edge, enable[pin], scan_en));
      edges_in_cycle[pin] = 0;
    end

    // Bank: a read (enable, not write) returns the word; the output holds otherwise.
    if (bank_enable && !bank_write) bank_expect = bank_ref[bank_address];
    if (bank_enable && bank_write) bank_ref[bank_address] = bank_write_data;
    if (bank_read_data !== bank_expect)
      fail("lli_bank_ram", $sformatf("cycle %0d: read_data %h, expected %h", cycle, bank_read_data, bank_expect));
    else if (bank_enable && !bank_write && !$isunknown(bank_expect)) data_checks["lli_bank_ram"]++;

    // Regfile: a read returns the word before the same cycle's masked write.
    if (rf_read_enable) rf_expect = rf_ref[rf_read_address];
    if (rf_write_enable)
      rf_ref[rf_write_address] = (rf_ref[rf_write_address] & ~rf_write_mask) | (rf_write_data & rf_write_mask);
    if (rf_read_data !== rf_expect)
      fail("lli_bloom_regfile", $sformatf("cycle %0d: read_data %h, expected %h", cycle, rf_read_data, rf_expect));
    else if (rf_read_enable && !$isunknown(rf_expect)) data_checks["lli_bloom_regfile"]++;

    // Page RAM, as the bank
    if (page_enable && !page_write) page_expect = page_ref[page_address];
    if (page_enable && page_write) page_ref[page_address] = page_write_data;
    if (page_read_data !== page_expect)
      fail("lli_page_ram", $sformatf("cycle %0d: read_data %h, expected %h", cycle, page_read_data, page_expect));
    else if (page_enable && !page_write && !$isunknown(page_expect)) data_checks["lli_page_ram"]++;
  endtask

  // ---------------------------------------------------------------- stimulus
  task automatic drive_cycle(int cycle, int percent);
    scan_en = (cycle >= scan_from && cycle < scan_to);
    bank_enable = $urandom_range(99, 0) < percent;
    bank_write = $urandom_range(1, 0);
    bank_address = draw_address(256);
    bank_write_data = draw_word();
    rf_read_enable = $urandom_range(99, 0) < percent;
    rf_write_enable = $urandom_range(99, 0) < percent;
    rf_read_address = draw_address(128);
    rf_write_address = draw_address(128);
    rf_write_data = draw_word();
    // full, empty and random masks
    case ($urandom_range(3, 0))
      0: rf_write_mask = '1;
      1: rf_write_mask = '0;
      default: rf_write_mask = draw_word();
    endcase
    page_enable = $urandom_range(99, 0) < percent;
    page_write = $urandom_range(1, 0);
    page_address = draw_address(256);
    page_write_data = draw_word();
  endtask

  initial begin
    int percent;
    void'($value$plusargs("cycles=%d", cycles));
    scan_from = cycles / 2;
    scan_to = scan_from + cycles / 8;
    foreach (edges_total[pin]) begin
      edges_in_cycle[pin] = 0; edges_total[pin] = 0; enabled_total[pin] = 0; stray_edges[pin] = 0;
    end
    foreach (pin_wrapper[pin]) begin
      errors[pin_wrapper[pin]] = 0;
      data_checks[pin_wrapper[pin]] = 0;
    end

    // The first rising edge (cycle -1) has every input low; each later cycle's inputs are
    // driven at the falling edge before it.
    @(negedge clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle % 200 == 0) begin
        case ($urandom_range(3, 0))            // density of enables for the next 200 cycles
          0: percent = 10;
          1: percent = 50;
          2: percent = 90;
          default: percent = 100;
        endcase
      end
      check_cycle(cycle - 1);
      drive_cycle(cycle, percent);
      @(negedge clk);
    end
    check_cycle(cycles - 1);

    for (int pin = 0; pin < PINS; pin++) begin
      if (edges_total[pin] != enabled_total[pin])
        fail(pin_wrapper[pin], $sformatf("%0d rising edges at %s in all, %0d enabled cycles",
             edges_total[pin], pin_name[pin], enabled_total[pin]));
      if (stray_edges[pin] != 0)
        fail(pin_wrapper[pin], $sformatf("%0d rising edges at %s while clk is low", stray_edges[pin], pin_name[pin]));
    end
    foreach (data_checks[wrapper])
      if (data_checks[wrapper] < 100)
        fail(wrapper, $sformatf("only %0d reads of written data compared", data_checks[wrapper]));

    foreach (pin_wrapper[pin])
      if (pin == 0 || pin_wrapper[pin] != pin_wrapper[pin - 1]) begin
        string wrapper, edges;
        wrapper = pin_wrapper[pin];
        edges = "";
        for (int p = 0; p < PINS; p++)
          if (pin_wrapper[p] == wrapper)
            edges = {edges, $sformatf(" %s %0d/%0d", pin_name[p].substr(wrapper.len() + 1, pin_name[p].len() - 1),
                                      edges_total[p], enabled_total[p])};
        $display("sram_clock: %s %s: edges/enabled cycles%s, %0d reads compared, %0d mismatches, %0d cycles",
                 errors[wrapper] == 0 ? "PASS" : "FAIL", wrapper, edges, data_checks[wrapper],
                 errors[wrapper], cycles);
      end
    $finish;
  end

endmodule
