// Request pin registers, shard hash and the broadcast lookup and insert buses
//
// Both request ports land in registers at their pins. A lookup is hashed in
// the next cycle and launched on the lookup bus with a valid for its shard. An
// insert is launched on the insert bus in the cycle after the append unit
// completes its line, with the shard taken from the address of the first beat.
// That shard is also registered for the append unit, which takes the credit
// while the second beat is in its pin register.
module lli_top_distributor (
  input              clk,
  input              rst_n,
  input              reset_pin_n,
  input              scan_en,

  input              req_rd_valid,
  output reg         req_rd_ready,
  input      [41:0]  req_rd_addr,
  input      [7:0]   req_rd_tag,
  input              initialized,
  input              lookup_hold,

  input              req_wr_valid,
  input              req_wr_ready,
  input      [41:0]  req_wr_addr,
  input      [255:0] req_wr_data,
  input              req_wr_last,

  output reg         lookup_valid,
  output reg [7:0]   lookup_tag,
  output     [1:0]   lookup_shard,

  output reg         append_valid,
  output reg         append_last,
  output reg [255:0] append_data,

  input              insert_launch,
  input      [10:0]  insert_slot,
  output reg [1:0]   line_shard,

  output reg [3:0]   lk_valid,
  output reg [41:0]  lk_addr,
  output reg [3:0]   ins_valid,
  output reg [41:0]  ins_addr,
  output reg [10:0]  ins_slot
);

  reg  [41:0] lookup_addr;
  reg  [41:0] append_addr;
  wire [53:0] lookup_hash;
  wire [53:0] insert_hash;
  wire [1:0]  insert_shard;
  wire        lookup_accept;
  wire        append_accept;
  wire        append_first;
  wire        lookup_clk;
  wire        append_data_clk;
  wire        append_addr_clk;
  wire        lookup_bus_clk;
  wire        insert_bus_clk;

  // lookup pin registers
  assign lookup_accept = req_rd_valid & req_rd_ready;

  lli_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (lookup_accept),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always @(posedge lookup_clk) begin
    lookup_addr <= req_rd_addr;
    lookup_tag <= req_rd_tag;
  end

  always @(posedge clk) begin
    if (!rst_n)
      lookup_valid <= 1'b0;
    else
      lookup_valid <= lookup_accept;
  end

  // The ready register clears on the reset pin itself, so that it falls at
  // the first edge of a core reset rather than one edge later.
  always @(posedge clk) begin
    if (!reset_pin_n)
      req_rd_ready <= 1'b0;
    else
      req_rd_ready <= initialized & ~lookup_hold;
  end

  // append pin registers
  assign append_accept = req_wr_valid & req_wr_ready;
  assign append_first = append_accept & ~req_wr_last;

  lli_clock_gate u_append_data_gate (
    .clk         (clk),
    .enable      (append_accept),
    .test_enable (scan_en),
    .gated_clk   (append_data_clk)
  );

  always @(posedge append_data_clk) begin
    append_data <= req_wr_data;
    append_last <= req_wr_last;
  end

  // Only a first beat loads the address, so it is still here at the second.
  lli_clock_gate u_append_addr_gate (
    .clk         (clk),
    .enable      (append_first),
    .test_enable (scan_en),
    .gated_clk   (append_addr_clk)
  );

  always @(posedge append_addr_clk) begin
    append_addr <= req_wr_addr;
  end

  always @(posedge clk) begin
    if (!rst_n)
      append_valid <= 1'b0;
    else
      append_valid <= append_accept;
  end

  // shard hash
  lli_h3 u_lookup_hash (
    .address (lookup_addr),
    .hash    (lookup_hash)
  );

  lli_h3 u_insert_hash (
    .address (append_addr),
    .hash    (insert_hash)
  );

  assign lookup_shard = lookup_hash[1:0];
  assign insert_shard = insert_hash[1:0];

  // The first beat loads the address at least one edge before its second beat
  // reaches the pin register, so this copy is current at every launch.
  always @(posedge clk) begin
    line_shard <= insert_shard;
  end

  // lookup bus
  lli_clock_gate u_lookup_bus_gate (
    .clk         (clk),
    .enable      (lookup_valid),
    .test_enable (scan_en),
    .gated_clk   (lookup_bus_clk)
  );

  always @(posedge lookup_bus_clk) begin
    lk_addr <= lookup_addr;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      lk_valid <= 4'd0;
    end else begin
      lk_valid[0] <= lookup_valid & (lookup_shard == 2'd0);
      lk_valid[1] <= lookup_valid & (lookup_shard == 2'd1);
      lk_valid[2] <= lookup_valid & (lookup_shard == 2'd2);
      lk_valid[3] <= lookup_valid & (lookup_shard == 2'd3);
    end
  end

  // insert bus
  lli_clock_gate u_insert_bus_gate (
    .clk         (clk),
    .enable      (insert_launch),
    .test_enable (scan_en),
    .gated_clk   (insert_bus_clk)
  );

  always @(posedge insert_bus_clk) begin
    ins_addr <= append_addr;
    ins_slot <= insert_slot;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      ins_valid <= 4'd0;
    end else begin
      ins_valid[0] <= insert_launch & (insert_shard == 2'd0);
      ins_valid[1] <= insert_launch & (insert_shard == 2'd1);
      ins_valid[2] <= insert_launch & (insert_shard == 2'd2);
      ins_valid[3] <= insert_launch & (insert_shard == 2'd3);
    end
  end

endmodule
