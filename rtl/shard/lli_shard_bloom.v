// Bloom prefilter. The lookup reads one row of each regfile. An insert sets
// one bit in each, one cycle after its arrival, and has the write port before
// any column clear. A retirement queues its position's byte column, and a
// clear pass writes all queued columns of the 128 rows at once. The pass
// after reset clears every column.
module lli_shard_bloom (
  input         clk,
  input         rst_n,
  input         scan_en,

  input         read_enable,
  input  [6:0]  read_row0,
  input  [6:0]  read_row1,
  output [63:0] word0,
  output [63:0] word1,

  input         insert_valid,
  input  [19:0] insert_hash,
  input  [2:0]  insert_position,

  input         retire,
  input  [2:0]  retire_position,

  output [7:0]  clear_busy,
  output reg    cleared
);

  // insert write, one cycle after arrival
  reg       insert_write;
  reg [6:0] insert_row0;
  reg [6:0] insert_row1;
  reg [5:0] insert_bit0;
  reg [5:0] insert_bit1;

  always @(posedge clk) begin
    if (!rst_n) begin
      insert_write <= 1'b0;
    end else begin
      insert_write <= insert_valid;
    end
  end

  // hash bits [40:34] and [43:41] for regfile 0, [50:44] and [53:51] for 1
  always @(posedge clk) begin
    insert_row0 <= insert_hash[6:0];
    insert_bit0 <= {insert_position, insert_hash[9:7]};
    insert_row1 <= insert_hash[16:10];
    insert_bit1 <= {insert_position, insert_hash[19:17]};
  end

  // column clear
  reg [7:0] queued;
  reg [7:0] columns;
  reg [6:0] clear_row;

  wire clearing = |columns;
  wire clear_write = clearing & ~insert_write;
  wire clear_start = ~clearing & (|queued);
  wire [7:0] retire_column = {7'd0, retire} << retire_position;

  always @(posedge clk) begin
    if (!rst_n) begin
      queued <= 8'd0;
      columns <= 8'hff;
      clear_row <= 7'd0;
      cleared <= 1'b0;
    end else begin
      queued <= (clear_start ? 8'd0 : queued) | retire_column;
      if (clear_start) begin
        columns <= queued;
        clear_row <= 7'd0;
      end else if (clear_write) begin
        clear_row <= clear_row + 7'd1;
        if (clear_row == 7'd127) begin
          columns <= 8'd0;
          cleared <= 1'b1;
        end
      end
    end
  end

  assign clear_busy = queued | columns;

  // write port
  wire [63:0] column_mask;

  genvar p;
  generate
    for (p = 0; p < 8; p = p + 1) begin : g_column
      assign column_mask[p*8 +: 8] = {8{columns[p]}};
    end
  endgenerate

  wire        write_enable = insert_write | clear_write;
  wire [63:0] write_data = {64{insert_write}};
  wire [63:0] mask0 = insert_write ? (64'd1 << insert_bit0) : column_mask;
  wire [63:0] mask1 = insert_write ? (64'd1 << insert_bit1) : column_mask;

  lli_bloom_regfile u_regfile0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_row0),
    .read_data     (word0),
    .write_enable  (write_enable),
    .write_address (insert_write ? insert_row0 : clear_row),
    .write_data    (write_data),
    .write_mask    (mask0)
  );

  lli_bloom_regfile u_regfile1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_row1),
    .read_data     (word1),
    .write_enable  (write_enable),
    .write_address (insert_write ? insert_row1 : clear_row),
    .write_data    (write_data),
    .write_mask    (mask1)
  );

endmodule
