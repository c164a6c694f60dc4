// Line log index: top level with four shards
module lli_top (
  input          core_clk,
  input          core_rst_n,
  input          reg_clk,
  input          reg_rst_n,

  input          req_wr_valid,
  output         req_wr_ready,
  input  [41:0]  req_wr_addr,
  input  [255:0] req_wr_data,
  input          req_wr_last,

  input          req_rd_valid,
  output         req_rd_ready,
  input  [41:0]  req_rd_addr,
  input  [7:0]   req_rd_tag,

  output         rsp_valid,
  output         rsp_hit,
  output [10:0]  rsp_slot,
  output [7:0]   rsp_tag,

  output         drain_valid,
  input          drain_ready,
  output [255:0] drain_data,
  output         drain_last,
  output [2:0]   drain_seg,

  input          cfg_req,
  output         cfg_ack,
  input          cfg_write,
  input  [7:0]   cfg_addr,
  input  [31:0]  cfg_wdata,
  output [31:0]  cfg_rdata,

  input          scan_en,
  input  [8:0]   scan_in,
  output [8:0]   scan_out
);

  // Chain 8 holds the reg_clk flops alone and is stitched in layout.
  assign scan_out[8] = 1'b0;

  reg          core_reset_n;
  reg  [3:0]   shard_reset_n;

  wire         lookup_valid;
  wire [7:0]   lookup_tag;
  wire [1:0]   lookup_shard;
  wire         append_valid;
  wire         append_last;
  wire [255:0] append_data;
  wire         insert_launch;
  wire [10:0]  insert_slot;
  wire [1:0]   line_shard;

  wire [3:0]   lk_valid;
  wire [41:0]  lk_addr;
  wire [3:0]   ins_valid;
  wire [41:0]  ins_addr;
  wire [10:0]  ins_slot;
  wire [3:0]   ins_kick_limit;
  wire         ins_parity_flip;
  wire         ret_valid;
  wire         ret_open;
  wire [2:0]   ret_pos;

  wire [3:0]   res_valid;
  wire [3:0]   res_hit;
  wire [43:0]  res_slot;
  wire [3:0]   st_init_done;
  wire [3:0]   st_credit;
  wire [3:0]   st_evict_req;
  wire [3:0]   st_drop;
  wire [3:0]   st_parity_err;
  wire [3:0]   st_starved;
  wire [31:0]  st_clear_busy;
  wire [3:0]   st_scan_behind;

  wire         initialized;
  wire [2:0]   position;
  wire         next_open;
  wire         next_buffer;
  wire         next_permit;
  wire [7:0]   indexed;
  wire         lookup_hold;
  wire         segment_opened;
  wire         early_retired;

  wire         fill_write;
  wire         fill_buffer;
  wire         fill_pair;
  wire [7:0]   fill_row;
  wire         line_done;
  wire         seal;
  wire         misframed;

  wire         drain_active;
  wire         drain_read;
  wire         drain_buffer;
  wire         drain_pair;
  wire [7:0]   drain_row;
  wire [255:0] read_data;
  wire [1:0]   next_dirty_first;
  wire [1:0]   next_dirty_second;
  wire         drain_busy;
  wire         drain_stall;

  wire         merged_hit;

  wire         access_request;
  wire         access_write;
  wire [7:0]   access_index;
  wire [31:0]  access_write_data;
  wire         access_ack;
  wire         access_ready;
  wire [31:0]  access_read_data;

  // core reset registers, one for the top and one for each shard
  always @(posedge core_clk) begin
    core_reset_n <= core_rst_n;
    shard_reset_n <= {4{core_rst_n}};
  end

  // distributor
  lli_top_distributor u_distributor (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .reset_pin_n   (core_rst_n),
    .scan_en       (scan_en),
    .req_rd_valid  (req_rd_valid),
    .req_rd_ready  (req_rd_ready),
    .req_rd_addr   (req_rd_addr),
    .req_rd_tag    (req_rd_tag),
    .initialized   (initialized),
    .lookup_hold   (lookup_hold),
    .req_wr_valid  (req_wr_valid),
    .req_wr_ready  (req_wr_ready),
    .req_wr_addr   (req_wr_addr),
    .req_wr_data   (req_wr_data),
    .req_wr_last   (req_wr_last),
    .lookup_valid  (lookup_valid),
    .lookup_tag    (lookup_tag),
    .lookup_shard  (lookup_shard),
    .append_valid  (append_valid),
    .append_last   (append_last),
    .append_data   (append_data),
    .insert_launch (insert_launch),
    .insert_slot   (insert_slot),
    .line_shard    (line_shard),
    .lk_valid      (lk_valid),
    .lk_addr       (lk_addr),
    .ins_valid     (ins_valid),
    .ins_addr      (ins_addr),
    .ins_slot      (ins_slot)
  );

  // append unit
  lli_top_append u_append (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .reset_pin_n       (core_rst_n),
    .append_valid      (append_valid),
    .append_last       (append_last),
    .req_wr_ready      (req_wr_ready),
    .initialized       (initialized),
    .position          (position),
    .next_open         (next_open),
    .next_buffer       (next_buffer),
    .next_permit       (next_permit),
    .next_dirty_first  (next_dirty_first),
    .next_dirty_second (next_dirty_second),
    .fill_write        (fill_write),
    .fill_buffer       (fill_buffer),
    .fill_pair         (fill_pair),
    .fill_row          (fill_row),
    .insert_launch     (insert_launch),
    .insert_slot       (insert_slot),
    .line_shard        (line_shard),
    .st_credit         (st_credit),
    .line_done         (line_done),
    .seal              (seal),
    .misframed         (misframed)
  );

  // page buffer
  lli_top_page_buffer u_page_buffer (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .fill_write   (fill_write),
    .fill_buffer  (fill_buffer),
    .fill_pair    (fill_pair),
    .fill_row     (fill_row),
    .write_data   (append_data),
    .drain_active (drain_active),
    .drain_read   (drain_read),
    .drain_buffer (drain_buffer),
    .drain_pair   (drain_pair),
    .drain_row    (drain_row),
    .read_data    (read_data)
  );

  // drain
  lli_top_drain u_drain (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .reset_pin_n       (core_rst_n),
    .scan_en           (scan_en),
    .seal              (seal),
    .drain_ready       (drain_ready),
    .drain_valid       (drain_valid),
    .drain_data        (drain_data),
    .drain_last        (drain_last),
    .drain_seg         (drain_seg),
    .drain_active      (drain_active),
    .drain_read        (drain_read),
    .drain_buffer      (drain_buffer),
    .drain_pair        (drain_pair),
    .drain_row         (drain_row),
    .read_data         (read_data),
    .next_dirty_first  (next_dirty_first),
    .next_dirty_second (next_dirty_second),
    .busy              (drain_busy),
    .stall             (drain_stall)
  );

  // response merge
  lli_top_response u_response (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .reset_pin_n  (core_rst_n),
    .lookup_valid (lookup_valid),
    .lookup_tag   (lookup_tag),
    .lookup_shard (lookup_shard),
    .res_valid    (res_valid),
    .res_hit      (res_hit),
    .res_slot     (res_slot),
    .rsp_valid    (rsp_valid),
    .rsp_hit      (rsp_hit),
    .rsp_slot     (rsp_slot),
    .rsp_tag      (rsp_tag),
    .merged_hit   (merged_hit)
  );

  // segment controller
  lli_top_segment u_segment (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .seal           (seal),
    .st_init_done   (st_init_done),
    .st_clear_busy  (st_clear_busy),
    .st_scan_behind (st_scan_behind),
    .st_evict_req   (st_evict_req),
    .st_starved     (st_starved),
    .initialized    (initialized),
    .position       (position),
    .next_open      (next_open),
    .next_buffer    (next_buffer),
    .next_permit    (next_permit),
    .indexed        (indexed),
    .lookup_hold    (lookup_hold),
    .segment_opened (segment_opened),
    .early_retired  (early_retired),
    .ret_valid      (ret_valid),
    .ret_open       (ret_open),
    .ret_pos        (ret_pos)
  );

  // register block
  lli_top_registers u_registers (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .access_request    (access_request),
    .access_write      (access_write),
    .access_index      (access_index),
    .access_write_data (access_write_data),
    .access_ack        (access_ack),
    .access_ready      (access_ready),
    .access_read_data  (access_read_data),
    .kick_limit        (ins_kick_limit),
    .parity_flip       (ins_parity_flip),
    .initialized       (initialized),
    .position          (position),
    .indexed           (indexed),
    .drain_busy        (drain_busy),
    .drain_stall       (drain_stall),
    .segment_opened    (segment_opened),
    .line_done         (line_done),
    .lookup_accepted   (lookup_valid),
    .response_hit      (merged_hit),
    .misframed         (misframed),
    .early_retired     (early_retired),
    .lookup_stall      (lookup_hold & initialized),
    .st_drop           (st_drop),
    .st_parity_err     (st_parity_err)
  );

  // register port
  lli_top_register_port u_register_port (
    .clk               (reg_clk),
    .rst_n             (reg_rst_n),
    .scan_en           (scan_en),
    .cfg_req           (cfg_req),
    .cfg_ack           (cfg_ack),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (cfg_rdata),
    .access_request    (access_request),
    .access_write      (access_write),
    .access_index      (access_index),
    .access_write_data (access_write_data),
    .access_ack        (access_ack),
    .access_ready      (access_ready),
    .access_read_data  (access_read_data)
  );

  // shards
  lli_shard u_shard0 (
    .core_clk        (core_clk),
    .core_rst_n      (shard_reset_n[0]),
    .lk_valid        (lk_valid[0]),
    .lk_addr         (lk_addr),
    .ins_valid       (ins_valid[0]),
    .ins_addr        (ins_addr),
    .ins_slot        (ins_slot),
    .ins_kick_limit  (ins_kick_limit),
    .ins_parity_flip (ins_parity_flip),
    .ret_valid       (ret_valid),
    .ret_open        (ret_open),
    .ret_pos         (ret_pos),
    .res_valid       (res_valid[0]),
    .res_hit         (res_hit[0]),
    .res_slot        (res_slot[10:0]),
    .st_init_done    (st_init_done[0]),
    .st_credit       (st_credit[0]),
    .st_evict_req    (st_evict_req[0]),
    .st_drop         (st_drop[0]),
    .st_parity_err   (st_parity_err[0]),
    .st_starved      (st_starved[0]),
    .st_clear_busy   (st_clear_busy[7:0]),
    .st_scan_behind  (st_scan_behind[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1:0]),
    .scan_out        (scan_out[1:0])
  );

  lli_shard u_shard1 (
    .core_clk        (core_clk),
    .core_rst_n      (shard_reset_n[1]),
    .lk_valid        (lk_valid[1]),
    .lk_addr         (lk_addr),
    .ins_valid       (ins_valid[1]),
    .ins_addr        (ins_addr),
    .ins_slot        (ins_slot),
    .ins_kick_limit  (ins_kick_limit),
    .ins_parity_flip (ins_parity_flip),
    .ret_valid       (ret_valid),
    .ret_open        (ret_open),
    .ret_pos         (ret_pos),
    .res_valid       (res_valid[1]),
    .res_hit         (res_hit[1]),
    .res_slot        (res_slot[21:11]),
    .st_init_done    (st_init_done[1]),
    .st_credit       (st_credit[1]),
    .st_evict_req    (st_evict_req[1]),
    .st_drop         (st_drop[1]),
    .st_parity_err   (st_parity_err[1]),
    .st_starved      (st_starved[1]),
    .st_clear_busy   (st_clear_busy[15:8]),
    .st_scan_behind  (st_scan_behind[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2])
  );

  lli_shard u_shard2 (
    .core_clk        (core_clk),
    .core_rst_n      (shard_reset_n[2]),
    .lk_valid        (lk_valid[2]),
    .lk_addr         (lk_addr),
    .ins_valid       (ins_valid[2]),
    .ins_addr        (ins_addr),
    .ins_slot        (ins_slot),
    .ins_kick_limit  (ins_kick_limit),
    .ins_parity_flip (ins_parity_flip),
    .ret_valid       (ret_valid),
    .ret_open        (ret_open),
    .ret_pos         (ret_pos),
    .res_valid       (res_valid[2]),
    .res_hit         (res_hit[2]),
    .res_slot        (res_slot[32:22]),
    .st_init_done    (st_init_done[2]),
    .st_credit       (st_credit[2]),
    .st_evict_req    (st_evict_req[2]),
    .st_drop         (st_drop[2]),
    .st_parity_err   (st_parity_err[2]),
    .st_starved      (st_starved[2]),
    .st_clear_busy   (st_clear_busy[23:16]),
    .st_scan_behind  (st_scan_behind[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4])
  );

  lli_shard u_shard3 (
    .core_clk        (core_clk),
    .core_rst_n      (shard_reset_n[3]),
    .lk_valid        (lk_valid[3]),
    .lk_addr         (lk_addr),
    .ins_valid       (ins_valid[3]),
    .ins_addr        (ins_addr),
    .ins_slot        (ins_slot),
    .ins_kick_limit  (ins_kick_limit),
    .ins_parity_flip (ins_parity_flip),
    .ret_valid       (ret_valid),
    .ret_open        (ret_open),
    .ret_pos         (ret_pos),
    .res_valid       (res_valid[3]),
    .res_hit         (res_hit[3]),
    .res_slot        (res_slot[43:33]),
    .st_init_done    (st_init_done[3]),
    .st_credit       (st_credit[3]),
    .st_evict_req    (st_evict_req[3]),
    .st_drop         (st_drop[3]),
    .st_parity_err   (st_parity_err[3]),
    .st_starved      (st_starved[3]),
    .st_clear_busy   (st_clear_busy[31:24]),
    .st_scan_behind  (st_scan_behind[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6])
  );

endmodule
