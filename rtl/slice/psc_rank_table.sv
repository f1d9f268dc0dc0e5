// Class to rank table

module psc_rank_table (
  input  logic [2:0] class_id,
  output logic [2:0] rank
);

  // Keep every cell of this table through synthesis and layout. A change of
  // the rank map may only swap tie cells, so that both revisions have the same
  // cells, wires and delay at the head of the insert path.

  logic [7:0] table_bit0;
  logic [7:0] table_bit1;
  logic [7:0] table_bit2;
  logic [2:0] class_low;

  // Tie rank bit 0 of each class
  (* dont_touch = "true" *) TIELOx1_ASAP7_75t_R u_tie_class0_bit0 (.L(table_bit0[0]));
  (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_R u_tie_class1_bit0 (.H(table_bit0[1]));
  (* dont_touch = "true" *) TIELOx1_ASAP7_75t_R u_tie_class2_bit0 (.L(table_bit0[2]));
  (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_R u_tie_class3_bit0 (.H(table_bit0[3]));
  (* dont_touch = "true" *) TIELOx1_ASAP7_75t_R u_tie_class4_bit0 (.L(table_bit0[4]));
  (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_R u_tie_class5_bit0 (.H(table_bit0[5]));
  (* dont_touch = "true" *) TIELOx1_ASAP7_75t_R u_tie_class6_bit0 (.L(table_bit0[6]));
  (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_R u_tie_class7_bit0 (.H(table_bit0[7]));

  // Tie rank bit 1 of each class
  (* dont_touch = "true" *) TIELOx1_ASAP7_75t_R u_tie_class0_bit1 (.L(table_bit1[0]));
  (* dont_touch = "true" *) TIELOx1_ASAP7_75t_R u_tie_class1_bit1 (.L(table_bit1[1]));
  (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_R u_tie_class2_bit1 (.H(table_bit1[2]));
  (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_R u_tie_class3_bit1 (.H(table_bit1[3]));
  (* dont_touch = "true" *) TIELOx1_ASAP7_75t_R u_tie_class4_bit1 (.L(table_bit1[4]));
  (* dont_touch = "true" *) TIELOx1_ASAP7_75t_R u_tie_class5_bit1 (.L(table_bit1[5]));
  (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_R u_tie_class6_bit1 (.H(table_bit1[6]));
  (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_R u_tie_class7_bit1 (.H(table_bit1[7]));

  // Tie rank bit 2 of each class
  (* dont_touch = "true" *) TIELOx1_ASAP7_75t_R u_tie_class0_bit2 (.L(table_bit2[0]));
  (* dont_touch = "true" *) TIELOx1_ASAP7_75t_R u_tie_class1_bit2 (.L(table_bit2[1]));
  (* dont_touch = "true" *) TIELOx1_ASAP7_75t_R u_tie_class2_bit2 (.L(table_bit2[2]));
  (* dont_touch = "true" *) TIELOx1_ASAP7_75t_R u_tie_class3_bit2 (.L(table_bit2[3]));
  (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_R u_tie_class4_bit2 (.H(table_bit2[4]));
  (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_R u_tie_class5_bit2 (.H(table_bit2[5]));
  (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_R u_tie_class6_bit2 (.H(table_bit2[6]));
  (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_R u_tie_class7_bit2 (.H(table_bit2[7]));

  // Invert the class bits
  (* dont_touch = "true" *) INVx1_ASAP7_75t_R u_class_low0 (.A(class_id[0]), .Y(class_low[0]));
  (* dont_touch = "true" *) INVx1_ASAP7_75t_R u_class_low1 (.A(class_id[1]), .Y(class_low[1]));
  (* dont_touch = "true" *) INVx1_ASAP7_75t_R u_class_low2 (.A(class_id[2]), .Y(class_low[2]));

  // Select rank bit 0
  logic bit0_select_0_1;
  logic bit0_select_2_3;
  logic bit0_select_4_5;
  logic bit0_select_6_7;
  logic bit0_select_0_3;
  logic bit0_select_4_7;
  (* dont_touch = "true" *) AO22x1_ASAP7_75t_R u_bit0_select_0_1 (.A1(table_bit0[0]), .A2(class_low[0]), .B1(table_bit0[1]), .B2(class_id[0]), .Y(bit0_select_0_1));
  (* dont_touch = "true" *) AO22x1_ASAP7_75t_R u_bit0_select_2_3 (.A1(table_bit0[2]), .A2(class_low[0]), .B1(table_bit0[3]), .B2(class_id[0]), .Y(bit0_select_2_3));
  (* dont_touch = "true" *) AO22x1_ASAP7_75t_R u_bit0_select_4_5 (.A1(table_bit0[4]), .A2(class_low[0]), .B1(table_bit0[5]), .B2(class_id[0]), .Y(bit0_select_4_5));
  (* dont_touch = "true" *) AO22x1_ASAP7_75t_R u_bit0_select_6_7 (.A1(table_bit0[6]), .A2(class_low[0]), .B1(table_bit0[7]), .B2(class_id[0]), .Y(bit0_select_6_7));
  (* dont_touch = "true" *) AO22x1_ASAP7_75t_R u_bit0_select_0_3 (.A1(bit0_select_0_1), .A2(class_low[1]), .B1(bit0_select_2_3), .B2(class_id[1]), .Y(bit0_select_0_3));
  (* dont_touch = "true" *) AO22x1_ASAP7_75t_R u_bit0_select_4_7 (.A1(bit0_select_4_5), .A2(class_low[1]), .B1(bit0_select_6_7), .B2(class_id[1]), .Y(bit0_select_4_7));
  (* dont_touch = "true" *) AO22x1_ASAP7_75t_R u_bit0_select_0_7 (.A1(bit0_select_0_3), .A2(class_low[2]), .B1(bit0_select_4_7), .B2(class_id[2]), .Y(rank[0]));

  // Select rank bit 1
  logic bit1_select_0_1;
  logic bit1_select_2_3;
  logic bit1_select_4_5;
  logic bit1_select_6_7;
  logic bit1_select_0_3;
  logic bit1_select_4_7;
  (* dont_touch = "true" *) AO22x1_ASAP7_75t_R u_bit1_select_0_1 (.A1(table_bit1[0]), .A2(class_low[0]), .B1(table_bit1[1]), .B2(class_id[0]), .Y(bit1_select_0_1));
  (* dont_touch = "true" *) AO22x1_ASAP7_75t_R u_bit1_select_2_3 (.A1(table_bit1[2]), .A2(class_low[0]), .B1(table_bit1[3]), .B2(class_id[0]), .Y(bit1_select_2_3));
  (* dont_touch = "true" *) AO22x1_ASAP7_75t_R u_bit1_select_4_5 (.A1(table_bit1[4]), .A2(class_low[0]), .B1(table_bit1[5]), .B2(class_id[0]), .Y(bit1_select_4_5));
  (* dont_touch = "true" *) AO22x1_ASAP7_75t_R u_bit1_select_6_7 (.A1(table_bit1[6]), .A2(class_low[0]), .B1(table_bit1[7]), .B2(class_id[0]), .Y(bit1_select_6_7));
  (* dont_touch = "true" *) AO22x1_ASAP7_75t_R u_bit1_select_0_3 (.A1(bit1_select_0_1), .A2(class_low[1]), .B1(bit1_select_2_3), .B2(class_id[1]), .Y(bit1_select_0_3));
  (* dont_touch = "true" *) AO22x1_ASAP7_75t_R u_bit1_select_4_7 (.A1(bit1_select_4_5), .A2(class_low[1]), .B1(bit1_select_6_7), .B2(class_id[1]), .Y(bit1_select_4_7));
  (* dont_touch = "true" *) AO22x1_ASAP7_75t_R u_bit1_select_0_7 (.A1(bit1_select_0_3), .A2(class_low[2]), .B1(bit1_select_4_7), .B2(class_id[2]), .Y(rank[1]));

  // Select rank bit 2
  logic bit2_select_0_1;
  logic bit2_select_2_3;
  logic bit2_select_4_5;
  logic bit2_select_6_7;
  logic bit2_select_0_3;
  logic bit2_select_4_7;
  (* dont_touch = "true" *) AO22x1_ASAP7_75t_R u_bit2_select_0_1 (.A1(table_bit2[0]), .A2(class_low[0]), .B1(table_bit2[1]), .B2(class_id[0]), .Y(bit2_select_0_1));
  (* dont_touch = "true" *) AO22x1_ASAP7_75t_R u_bit2_select_2_3 (.A1(table_bit2[2]), .A2(class_low[0]), .B1(table_bit2[3]), .B2(class_id[0]), .Y(bit2_select_2_3));
  (* dont_touch = "true" *) AO22x1_ASAP7_75t_R u_bit2_select_4_5 (.A1(table_bit2[4]), .A2(class_low[0]), .B1(table_bit2[5]), .B2(class_id[0]), .Y(bit2_select_4_5));
  (* dont_touch = "true" *) AO22x1_ASAP7_75t_R u_bit2_select_6_7 (.A1(table_bit2[6]), .A2(class_low[0]), .B1(table_bit2[7]), .B2(class_id[0]), .Y(bit2_select_6_7));
  (* dont_touch = "true" *) AO22x1_ASAP7_75t_R u_bit2_select_0_3 (.A1(bit2_select_0_1), .A2(class_low[1]), .B1(bit2_select_2_3), .B2(class_id[1]), .Y(bit2_select_0_3));
  (* dont_touch = "true" *) AO22x1_ASAP7_75t_R u_bit2_select_4_7 (.A1(bit2_select_4_5), .A2(class_low[1]), .B1(bit2_select_6_7), .B2(class_id[1]), .Y(bit2_select_4_7));
  (* dont_touch = "true" *) AO22x1_ASAP7_75t_R u_bit2_select_0_7 (.A1(bit2_select_0_3), .A2(class_low[2]), .B1(bit2_select_4_7), .B2(class_id[2]), .Y(rank[2]));

endmodule
