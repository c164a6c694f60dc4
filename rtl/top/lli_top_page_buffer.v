// Page buffer: two ping-pong buffers, each of four 256x128 SRAMs
//
// SRAMs 0 and 1 hold beat 0 of each line of buffer 0 and SRAMs 2 and 3 beat 1,
// SRAMs 4 to 7 do the same for buffer 1, and the even SRAM of a pair holds the
// low half of the beat. The drain holds the address of the pair it is working
// through even in cycles it does not read, so the address does not wait for
// the read decision. A write to a pair the drain reads is dropped, which the
// append unit never lets happen.
module lli_top_page_buffer (
  input          clk,
  input          scan_en,

  input          fill_write,
  input          fill_buffer,
  input          fill_pair,
  input  [7:0]   fill_row,
  input  [255:0] write_data,

  input          drain_active,
  input          drain_read,
  input          drain_buffer,
  input          drain_pair,
  input  [7:0]   drain_row,
  output [255:0] read_data
);

  reg  [1:0]   read_select;
  wire [1:0]   fill_group;
  wire [1:0]   drain_group;
  wire [3:0]   fill_hit;
  wire [3:0]   drain_hit;
  wire [3:0]   drain_owner;
  wire [3:0]   group_enable;
  wire [3:0]   group_write;
  wire [7:0]   group_address_0;
  wire [7:0]   group_address_1;
  wire [7:0]   group_address_2;
  wire [7:0]   group_address_3;
  wire [127:0] read_0;
  wire [127:0] read_1;
  wire [127:0] read_2;
  wire [127:0] read_3;
  wire [127:0] read_4;
  wire [127:0] read_5;
  wire [127:0] read_6;
  wire [127:0] read_7;

  // pair selection
  assign fill_group = {fill_buffer, fill_pair};
  assign drain_group = {drain_buffer, drain_pair};

  assign fill_hit[0] = fill_write & (fill_group == 2'd0);
  assign fill_hit[1] = fill_write & (fill_group == 2'd1);
  assign fill_hit[2] = fill_write & (fill_group == 2'd2);
  assign fill_hit[3] = fill_write & (fill_group == 2'd3);
  assign drain_hit[0] = drain_read & (drain_group == 2'd0);
  assign drain_hit[1] = drain_read & (drain_group == 2'd1);
  assign drain_hit[2] = drain_read & (drain_group == 2'd2);
  assign drain_hit[3] = drain_read & (drain_group == 2'd3);

  assign drain_owner[0] = drain_active & (drain_group == 2'd0);
  assign drain_owner[1] = drain_active & (drain_group == 2'd1);
  assign drain_owner[2] = drain_active & (drain_group == 2'd2);
  assign drain_owner[3] = drain_active & (drain_group == 2'd3);

  assign group_enable = fill_hit | drain_hit;
  assign group_write = fill_hit & ~drain_hit;
  assign group_address_0 = drain_owner[0] ? drain_row : fill_row;
  assign group_address_1 = drain_owner[1] ? drain_row : fill_row;
  assign group_address_2 = drain_owner[2] ? drain_row : fill_row;
  assign group_address_3 = drain_owner[3] ? drain_row : fill_row;

  // SRAMs
  lli_page_ram u_ram0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (group_enable[0]),
    .write      (group_write[0]),
    .address    (group_address_0),
    .write_data (write_data[127:0]),
    .read_data  (read_0)
  );

  lli_page_ram u_ram1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (group_enable[0]),
    .write      (group_write[0]),
    .address    (group_address_0),
    .write_data (write_data[255:128]),
    .read_data  (read_1)
  );

  lli_page_ram u_ram2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (group_enable[1]),
    .write      (group_write[1]),
    .address    (group_address_1),
    .write_data (write_data[127:0]),
    .read_data  (read_2)
  );

  lli_page_ram u_ram3 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (group_enable[1]),
    .write      (group_write[1]),
    .address    (group_address_1),
    .write_data (write_data[255:128]),
    .read_data  (read_3)
  );

  lli_page_ram u_ram4 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (group_enable[2]),
    .write      (group_write[2]),
    .address    (group_address_2),
    .write_data (write_data[127:0]),
    .read_data  (read_4)
  );

  lli_page_ram u_ram5 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (group_enable[2]),
    .write      (group_write[2]),
    .address    (group_address_2),
    .write_data (write_data[255:128]),
    .read_data  (read_5)
  );

  lli_page_ram u_ram6 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (group_enable[3]),
    .write      (group_write[3]),
    .address    (group_address_3),
    .write_data (write_data[127:0]),
    .read_data  (read_6)
  );

  lli_page_ram u_ram7 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (group_enable[3]),
    .write      (group_write[3]),
    .address    (group_address_3),
    .write_data (write_data[255:128]),
    .read_data  (read_7)
  );

  // read data of the last pair read
  always @(posedge clk) begin
    if (drain_read)
      read_select <= drain_group;
  end

  assign read_data[127:0] = (read_select == 2'd0) ? read_0 : (read_select == 2'd1) ? read_2 : (read_select == 2'd2) ? read_4 : read_6;
  assign read_data[255:128] = (read_select == 2'd0) ? read_1 : (read_select == 2'd1) ? read_3 : (read_select == 2'd2) ? read_5 : read_7;

endmodule
