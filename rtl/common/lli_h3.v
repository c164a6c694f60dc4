// H3 hash of a line address; the matrix rows come from the reference model
module lli_h3 (
  input  [41:0] address,
  output [53:0] hash
);

`include "lli_h3_matrix.vh"

  assign hash[0] = ^(address & H3_ROW_0);
  assign hash[1] = ^(address & H3_ROW_1);
  assign hash[2] = ^(address & H3_ROW_2);
  assign hash[3] = ^(address & H3_ROW_3);
  assign hash[4] = ^(address & H3_ROW_4);
  assign hash[5] = ^(address & H3_ROW_5);
  assign hash[6] = ^(address & H3_ROW_6);
  assign hash[7] = ^(address & H3_ROW_7);
  assign hash[8] = ^(address & H3_ROW_8);
  assign hash[9] = ^(address & H3_ROW_9);
  assign hash[10] = ^(address & H3_ROW_10);
  assign hash[11] = ^(address & H3_ROW_11);
  assign hash[12] = ^(address & H3_ROW_12);
  assign hash[13] = ^(address & H3_ROW_13);
  assign hash[14] = ^(address & H3_ROW_14);
  assign hash[15] = ^(address & H3_ROW_15);
  assign hash[16] = ^(address & H3_ROW_16);
  assign hash[17] = ^(address & H3_ROW_17);
  assign hash[18] = ^(address & H3_ROW_18);
  assign hash[19] = ^(address & H3_ROW_19);
  assign hash[20] = ^(address & H3_ROW_20);
  assign hash[21] = ^(address & H3_ROW_21);
  assign hash[22] = ^(address & H3_ROW_22);
  assign hash[23] = ^(address & H3_ROW_23);
  assign hash[24] = ^(address & H3_ROW_24);
  assign hash[25] = ^(address & H3_ROW_25);
  assign hash[26] = ^(address & H3_ROW_26);
  assign hash[27] = ^(address & H3_ROW_27);
  assign hash[28] = ^(address & H3_ROW_28);
  assign hash[29] = ^(address & H3_ROW_29);
  assign hash[30] = ^(address & H3_ROW_30);
  assign hash[31] = ^(address & H3_ROW_31);
  assign hash[32] = ^(address & H3_ROW_32);
  assign hash[33] = ^(address & H3_ROW_33);
  assign hash[34] = ^(address & H3_ROW_34);
  assign hash[35] = ^(address & H3_ROW_35);
  assign hash[36] = ^(address & H3_ROW_36);
  assign hash[37] = ^(address & H3_ROW_37);
  assign hash[38] = ^(address & H3_ROW_38);
  assign hash[39] = ^(address & H3_ROW_39);
  assign hash[40] = ^(address & H3_ROW_40);
  assign hash[41] = ^(address & H3_ROW_41);
  assign hash[42] = ^(address & H3_ROW_42);
  assign hash[43] = ^(address & H3_ROW_43);
  assign hash[44] = ^(address & H3_ROW_44);
  assign hash[45] = ^(address & H3_ROW_45);
  assign hash[46] = ^(address & H3_ROW_46);
  assign hash[47] = ^(address & H3_ROW_47);
  assign hash[48] = ^(address & H3_ROW_48);
  assign hash[49] = ^(address & H3_ROW_49);
  assign hash[50] = ^(address & H3_ROW_50);
  assign hash[51] = ^(address & H3_ROW_51);
  assign hash[52] = ^(address & H3_ROW_52);
  assign hash[53] = ^(address & H3_ROW_53);

endmodule
