// Bank scanner. After reset it writes every row of the four banks to zero.
// Later, whenever a retirement is not yet covered, it runs a pass over all
// rows in the cycles each bank is idle and invalidates the dead entries it
// finds. A pass covers the retirements counted when it started.
module lli_shard_scanner (
  input             clk,
  input             rst_n,
  input             retire,

  output            init_write,
  output     [7:0]  init_row,
  output            banks_ready,

  output     [3:0]  request,
  output     [3:0]  request_write,
  output     [31:0] rows,
  input      [3:0]  grant,
  input      [3:0]  checking,
  input      [3:0]  dead,
  input             engine_write,
  input      [1:0]  engine_way,
  input      [7:0]  engine_row,

  output     [3:0]  starved,
  output            starved_pulse,
  output            scan_behind
);

  // clear after reset
  reg [8:0] init_count;

  assign init_write = ~init_count[8];
  assign init_row = init_count[7:0];
  assign banks_ready = init_count[8];

  always @(posedge clk) begin
    if (!rst_n) begin
      init_count <= 9'd0;
    end else if (~init_count[8]) begin
      init_count <= init_count + 9'd1;
    end
  end

  // passes
  reg       active;
  reg [4:0] uncovered;
  reg [4:0] covered;

  wire [3:0] done;
  wire [3:0] pulses;
  wire start = ~active & banks_ready & (uncovered != 5'd0);
  wire complete = active & (&done);

  wire [5:0] raised = {1'b0, uncovered} + {5'd0, retire};
  wire [5:0] lowered = raised - {1'b0, complete ? covered : 5'd0};
  wire [4:0] uncovered_next = lowered[5] ? 5'd31 : lowered[4:0];

  always @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      uncovered <= 5'd0;
      covered <= 5'd0;
    end else begin
      if (start) begin
        active <= 1'b1;
        covered <= uncovered;
      end else if (complete) begin
        active <= 1'b0;
      end
      uncovered <= uncovered_next;
    end
  end

  assign scan_behind = (uncovered >= 5'd12);
  assign starved_pulse = |pulses;

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_way
      lli_shard_scan_way u_way (
        .clk           (clk),
        .rst_n         (rst_n),
        .start         (start),
        .grant         (grant[i]),
        .checking      (checking[i]),
        .dead          (dead[i]),
        .engine_write  (engine_write & (engine_way == i)),
        .engine_row    (engine_row),
        .request       (request[i]),
        .request_write (request_write[i]),
        .row           (rows[i*8 +: 8]),
        .done          (done[i]),
        .starved       (starved[i]),
        .starved_pulse (pulses[i])
      );
    end
  endgenerate

endmodule
