// Lookup tag delay line and response merge
//
// Each lookup's valid, shard and tag enter the delay line at the edge its
// lookup is launched to the shards. Seven stages later the shard's result is
// at its pins; the merge register takes the result of the shard named by the
// line, and the response registers at the pins follow one edge later.
module lli_top_response (
  input             clk,
  input             rst_n,
  input             reset_pin_n,

  input             lookup_valid,
  input      [7:0]  lookup_tag,
  input      [1:0]  lookup_shard,

  input      [3:0]  res_valid,
  input      [3:0]  res_hit,
  input      [43:0] res_slot,

  output reg        rsp_valid,
  output reg        rsp_hit,
  output reg [10:0] rsp_slot,
  output reg [7:0]  rsp_tag,

  output reg        merged_hit
);

  reg  [10:0] stage_1;
  reg  [10:0] stage_2;
  reg  [10:0] stage_3;
  reg  [10:0] stage_4;
  reg  [10:0] stage_5;
  reg  [10:0] stage_6;
  reg  [10:0] stage_7;
  reg         merged_valid;
  reg  [10:0] merged_slot;
  reg  [7:0]  merged_tag;
  wire        due_valid;
  wire [1:0]  due_shard;
  wire [7:0]  due_tag;
  wire        shard_valid;
  wire        shard_hit;
  wire [10:0] shard_slot;
  wire        hit;

  // delay line of {valid, shard, tag}
  always @(posedge clk) begin
    if (!rst_n) begin
      stage_1 <= 11'd0;
      stage_2 <= 11'd0;
      stage_3 <= 11'd0;
      stage_4 <= 11'd0;
      stage_5 <= 11'd0;
      stage_6 <= 11'd0;
      stage_7 <= 11'd0;
    end else begin
      stage_1 <= lookup_valid ? {1'b1, lookup_shard, lookup_tag} : 11'd0;
      stage_2 <= stage_1;
      stage_3 <= stage_2;
      stage_4 <= stage_3;
      stage_5 <= stage_4;
      stage_6 <= stage_5;
      stage_7 <= stage_6;
    end
  end

  // merge
  assign due_valid = stage_7[10];
  assign due_shard = stage_7[9:8];
  assign due_tag = stage_7[7:0];

  assign shard_valid = res_valid[due_shard];
  assign shard_hit = res_hit[due_shard];
  assign shard_slot = (due_shard == 2'd0) ? res_slot[10:0] : (due_shard == 2'd1) ? res_slot[21:11] : (due_shard == 2'd2) ? res_slot[32:22] : res_slot[43:33];
  assign hit = due_valid & shard_valid & shard_hit;

  always @(posedge clk) begin
    if (!rst_n) begin
      merged_valid <= 1'b0;
      merged_hit <= 1'b0;
      merged_slot <= 11'd0;
      merged_tag <= 8'd0;
    end else begin
      merged_valid <= due_valid;
      merged_hit <= hit;
      merged_slot <= hit ? shard_slot : 11'd0;
      merged_tag <= due_tag;
    end
  end

  // Response pin registers clear on the reset pin, like the readies, so no
  // response is offered from the edge that first samples the reset on. The
  // merge registers behind them are still in reset one edge later.
  always @(posedge clk) begin
    if (!reset_pin_n) begin
      rsp_valid <= 1'b0;
      rsp_hit <= 1'b0;
      rsp_slot <= 11'd0;
      rsp_tag <= 8'd0;
    end else begin
      rsp_valid <= merged_valid;
      rsp_hit <= merged_hit;
      rsp_slot <= merged_slot;
      rsp_tag <= merged_tag;
    end
  end

endmodule
