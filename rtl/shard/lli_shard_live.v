// Live test of a ring position and the generation an entry was made in
module lli_shard_live (
  input  [7:0]  indexed,
  input  [31:0] generations,
  input  [2:0]  position,
  input  [3:0]  generation,
  output        live
);

  wire [3:0] current = generations[position * 4 +: 4];

  assign live = indexed[position] & (current == generation);

endmodule
