// One page-buffer SRAM, 256 rows of 128 bits. The macro's clock runs only in the cycles
// that access it: the macro draws its energy on every clock edge, enabled or not.
module lli_page_ram (
  input          clk,
  input          scan_en,
  input          enable,
  input          write,
  input  [7:0]   address,
  input  [127:0] write_data,
  output [127:0] read_data
);

  wire macro_clk;

  lli_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
