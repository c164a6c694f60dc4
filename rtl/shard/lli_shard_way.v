// One way of the cuckoo table: the bank, its port select and the check of
// the entry it read in the previous cycle
module lli_shard_way (
  input         clk,
  input         rst_n,
  input         scan_en,
  input  [7:0]  indexed,
  input  [31:0] generations,

  input         init_write,
  input  [7:0]  init_row,
  input         lookup_read,
  input  [7:0]  lookup_row,
  input         engine_read,
  input  [7:0]  engine_read_row,
  input         engine_write,
  input  [7:0]  engine_write_row,
  input  [63:0] engine_write_data,
  input         scan_read,
  input         scan_write,
  input  [7:0]  scan_row,

  input  [41:0] lookup_address,
  input  [41:0] engine_address,

  output        read_by_lookup,
  output        read_by_scan,
  output        valid,
  output        parity_ok,
  output        good,
  output        match,
  output [2:0]  position,
  output [10:0] slot,
  output [56:0] entry
);

  // port select; the grants are exclusive
  wire enable = init_write | lookup_read | engine_read | engine_write | scan_read | scan_write;
  wire write = init_write | engine_write | scan_write;

  wire [7:0] address = init_write ? init_row : (lookup_read ? lookup_row : (engine_read ? engine_read_row : (engine_write ? engine_write_row : scan_row)));
  wire [63:0] write_data = {64{engine_write}} & engine_write_data;
  // bits [63:59] are always zero
  // verilator lint_off UNUSEDSIGNAL
  wire [63:0] read_data;
  // verilator lint_on UNUSEDSIGNAL

  lli_bank_ram u_bank (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  reg owner_lookup;
  reg owner_scan;

  always @(posedge clk) begin
    if (!rst_n) begin
      owner_lookup <= 1'b0;
      owner_scan <= 1'b0;
    end else begin
      owner_lookup <= lookup_read & ~init_write;
      owner_scan <= scan_read;
    end
  end

  assign read_by_lookup = owner_lookup;
  assign read_by_scan = owner_scan;

  // entry check
  wire live;

  assign valid = read_data[57];
  assign parity_ok = ~(^read_data[58:0]);
  assign position = read_data[52:50];
  assign slot = read_data[52:42];
  assign entry = read_data[56:0];

  lli_shard_live u_live (
    .indexed     (indexed),
    .generations (generations),
    .position    (read_data[52:50]),
    .generation  (read_data[56:53]),
    .live        (live)
  );

  wire [41:0] compare_address = owner_lookup ? lookup_address : engine_address;

  assign good = valid & parity_ok & live;
  assign match = good & (read_data[41:0] == compare_address);

endmodule
