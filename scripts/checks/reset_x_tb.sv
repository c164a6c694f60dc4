// Four-state start of lli_top: no control output may be unknown once the resets end
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real REG_PERIOD = 20.0;
  localparam real RESET_LENGTH = 40.0;
  localparam int INIT_LIMIT = 300;
  localparam int LATENCY = 10;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(REG_PERIOD / 2) reg_clk = ~reg_clk;

  logic         req_wr_valid = 1'b0;
  logic [41:0]  req_wr_addr = '0;
  logic [255:0] req_wr_data = '0;
  logic         req_wr_last = 1'b0;
  logic         req_rd_valid = 1'b0;
  logic [41:0]  req_rd_addr = '0;
  logic [7:0]   req_rd_tag = '0;
  logic         drain_ready = 1'b1;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;

  wire          req_wr_ready;
  wire          req_rd_ready;
  wire          rsp_valid;
  wire          rsp_hit;
  wire [10:0]   rsp_slot;
  wire [7:0]    rsp_tag;
  wire          drain_valid;
  wire [255:0]  drain_data;
  wire          drain_last;
  wire [2:0]    drain_seg;
  wire          cfg_ack;
  wire [31:0]   cfg_rdata;
  wire [8:0]    scan_out;

  lli_top dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .req_wr_valid (req_wr_valid),
    .req_wr_ready (req_wr_ready),
    .req_wr_addr  (req_wr_addr),
    .req_wr_data  (req_wr_data),
    .req_wr_last  (req_wr_last),
    .req_rd_valid (req_rd_valid),
    .req_rd_ready (req_rd_ready),
    .req_rd_addr  (req_rd_addr),
    .req_rd_tag   (req_rd_tag),
    .rsp_valid    (rsp_valid),
    .rsp_hit      (rsp_hit),
    .rsp_slot     (rsp_slot),
    .rsp_tag      (rsp_tag),
    .drain_valid  (drain_valid),
    .drain_ready  (drain_ready),
    .drain_data   (drain_data),
    .drain_last   (drain_last),
    .drain_seg    (drain_seg),
    .cfg_req      (cfg_req),
    .cfg_ack      (cfg_ack),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata),
    .scan_en      (1'b0),
    .scan_in      (9'b0),
    .scan_out     (scan_out)
  );

  // Unknown outputs, sampled between core_clk edges once the resets have ended
  // The response fields read 0 while rsp_valid is low, so they are always checked. Drain
  // data and position count only with drain_valid, and read data only with cfg_ack.
  bit checking = 1'b0;
  int unknown = 0;
  int cycles = 0;

  task automatic check_known(string name, logic [255:0] value, int width);
    logic [255:0] mask = (256'b1 << width) - 1;
    if ($isunknown(value & mask)) begin
      unknown++;
      if (unknown <= 20)
        $display("reset_x: %.3f ns: %s is unknown (%0h)", $realtime, name, value & mask);
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      cycles++;
      check_known("req_wr_ready", req_wr_ready, 1);
      check_known("req_rd_ready", req_rd_ready, 1);
      check_known("rsp_valid", rsp_valid, 1);
      check_known("rsp_hit", rsp_hit, 1);
      check_known("rsp_slot", rsp_slot, 11);
      check_known("rsp_tag", rsp_tag, 8);
      check_known("drain_valid", drain_valid, 1);
      check_known("drain_last", drain_last, 1);
      check_known("cfg_ack", cfg_ack, 1);
      if (drain_valid === 1'b1) begin
        check_known("drain_data", drain_data, 256);
        check_known("drain_seg", drain_seg, 3);
      end
      if (cfg_ack === 1'b1)
        check_known("cfg_rdata", cfg_rdata, 32);
    end
  end

  // Responses seen, to show that the block runs
  int responses = 0;
  always @(posedge core_clk)
    if (checking && rsp_valid === 1'b1)
      responses++;

  task automatic wait_core(int count);
    repeat (count) @(posedge core_clk);
  endtask

  initial begin
    int waited;

    // Both resets at their minimum length from an unknown state
    #(RESET_LENGTH);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    checking = 1'b1;

    // Initialization
    waited = 0;
    while (!(req_rd_ready === 1'b1 && req_wr_ready === 1'b1) && waited < INIT_LIMIT + 10) begin
      wait_core(1);
      waited++;
    end
    if (waited >= INIT_LIMIT + 10)
      $error("reset_x: the request ports are not ready %0d cycles after the reset", waited);
    $display("reset_x: request ports ready %0d cycles after the reset", waited);

    // One line, one lookup of it and a register read, so that every output moves
    @(negedge core_clk);
    req_wr_valid = 1'b1;
    req_wr_addr = 42'h0123456789a;
    req_wr_data = {8{32'h5a5aa5a5}};
    req_wr_last = 1'b0;
    do @(posedge core_clk); while (req_wr_ready !== 1'b1);
    @(negedge core_clk);
    req_wr_last = 1'b1;
    do @(posedge core_clk); while (req_wr_ready !== 1'b1);
    @(negedge core_clk);
    req_wr_valid = 1'b0;
    wait_core(4);

    @(negedge core_clk);
    req_rd_valid = 1'b1;
    req_rd_addr = 42'h0123456789a;
    req_rd_tag = 8'h3c;
    do @(posedge core_clk); while (req_rd_ready !== 1'b1);
    @(negedge core_clk);
    req_rd_valid = 1'b0;
    wait_core(LATENCY + 4);

    @(negedge reg_clk);
    cfg_addr = 8'h00;
    cfg_write = 1'b0;
    cfg_req = 1'b1;
    waited = 0;
    while (cfg_ack !== 1'b1 && waited < 40) begin
      @(posedge reg_clk);
      waited++;
    end
    if (cfg_ack !== 1'b1)
      $error("reset_x: no cfg_ack within 40 reg_clk cycles");
    else
      $display("reset_x: ID read as %h", cfg_rdata);
    @(negedge reg_clk);
    cfg_req = 1'b0;
    repeat (10) @(posedge reg_clk);

    if (responses != 1)
      $error("reset_x: %0d responses to one lookup", responses);
    if (unknown)
      $error("reset_x: %0d unknown control outputs in %0d cycles after the reset", unknown, cycles);
    else
      $display("reset_x: PASS, no control output unknown in %0d core_clk cycles after the reset", cycles);
    $finish;
  end

endmodule
