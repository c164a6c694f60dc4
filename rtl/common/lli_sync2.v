// Two-flop synchronizer, cleared by its own domain's reset
module lli_sync2 (
  input      clk,
  input      rst_n,
  input      d,
  output reg q
);

  reg first;

  always @(posedge clk) begin
    if (!rst_n) begin
      first <= 1'b0;
      q <= 1'b0;
    end else begin
      first <= d;
      q <= first;
    end
  end

endmodule
