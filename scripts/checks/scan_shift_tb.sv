// Scan shift through every chain of a level's netlist
`timescale 1ns/1ps

module scan_shift_tb;

  // CHAINS, LENGTH and INVERT, as traced in the netlist
  `include "chains.vh"

  localparam real PERIOD = 10.0;
  localparam int EXTRA = 64;

  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (LENGTH[chain] > result)
        result = LENGTH[chain];
    return result;
  endfunction
  localparam int CYCLES = longest() + EXTRA;

  // The clock starts high, so that the first rising edge follows the first input.
  logic clock = 1'b1;
  always #(PERIOD / 2) clock = ~clock;

  logic [CHAINS-1:0] scan_in = 'x;
  wire  [CHAINS-1:0] scan_out;

`ifdef LEVEL_TOP
  lli_top dut (
    .core_clk (clock),
    .reg_clk  (clock),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  lli_shard dut (
    .core_clk (clock),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // Pattern: a 16-bit LFSR per chain, each from its own seed
  logic [15:0] lfsr [CHAINS];
  bit pushed [CHAINS][CYCLES];
  int compared [CHAINS];
  int wrong [CHAINS];
  bit early [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'hace1 ^ (16'(chain) * 16'h1234);
      compared[chain] = 0;
      wrong[chain] = 0;
      early[chain] = 1'b0;
    end

    // Inputs change on the falling edge. After n rising edges a chain of length L shows
    // the bit pushed n - L edges before, and the flops start unknown, so the bit before
    // that must still be unknown.
    for (int edges = 0; edges < CYCLES; edges++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (LENGTH[chain] > 0 && edges == LENGTH[chain] - 1 && !$isunknown(scan_out[chain]))
          early[chain] = 1'b1;
        if (LENGTH[chain] > 0 && edges >= LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (pushed[chain][edges - LENGTH[chain]] ^ INVERT[chain])) begin
            wrong[chain]++;
            if (wrong[chain] <= 3)
              $display("scan_shift: chain %0d after %0d edges: out %b, expected %b", chain, edges,
                scan_out[chain], pushed[chain][edges - LENGTH[chain]] ^ INVERT[chain]);
          end
        end
        pushed[chain][edges] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] == 0)
        $error("scan_shift: chain %0d holds no flop", chain);
      else if (early[chain])
        $error("scan_shift: chain %0d is shorter than %0d flops", chain, LENGTH[chain]);
      else if (wrong[chain] || compared[chain] < EXTRA)
        $error("scan_shift: chain %0d, %0d flops: %0d of %0d bits wrong", chain, LENGTH[chain],
          wrong[chain], compared[chain]);
      else
        $display("scan_shift: chain %0d, %0d flops%s: %0d bits out as pushed", chain, LENGTH[chain],
          INVERT[chain] ? ", inverting" : "", compared[chain]);
    end
    $finish;
  end

endmodule
