// Two-input mux as AO22 with one select inverter, read by synth_names.tcl
(* techmap_celltype = "$mux" *)
module synth_mux #(
  parameter WIDTH = 1,
  parameter [WIDTH-1:0] _TECHMAP_CONSTMSK_A_ = 0,
  parameter [WIDTH-1:0] _TECHMAP_CONSTMSK_B_ = 0,
  parameter _TECHMAP_CONSTMSK_S_ = 0
) (
  input  [WIDTH-1:0] A,
  input  [WIDTH-1:0] B,
  input              S,
  output [WIDTH-1:0] Y
);

  // Constant inputs are left to ABC, which folds them
  wire _TECHMAP_FAIL_ = (|_TECHMAP_CONSTMSK_A_) | (|_TECHMAP_CONSTMSK_B_) | _TECHMAP_CONSTMSK_S_;
  wire select_n;

  \$_NOT_ u_select_n (.A(S), .Y(select_n));

  genvar i;
  for (i = 0; i < WIDTH; i = i + 1) begin : g_bit
    AO22x1_ASAP7_75t_R u_mux (.A1(S), .A2(B[i]), .B1(select_n), .B2(A[i]), .Y(Y[i]));
  end

endmodule

// Eight-word read with a constant low index bit, as OAI22 on the words'
// complements and AO22. The complements come from QN, so no inverter is left.
(* techmap_celltype = "$bmux" *)
module synth_window #(
  parameter WIDTH = 1,
  parameter S_WIDTH = 1,
  parameter [S_WIDTH-1:0] _TECHMAP_CONSTMSK_S_ = 0,
  parameter [S_WIDTH-1:0] _TECHMAP_CONSTVAL_S_ = 0
) (
  input  [(WIDTH << S_WIDTH)-1:0] A,
  input  [S_WIDTH-1:0]            S,
  output [WIDTH-1:0]              Y
);

  wire _TECHMAP_FAIL_ = (S_WIDTH != 3) || (_TECHMAP_CONSTMSK_S_ != 1);
  localparam LOW = _TECHMAP_CONSTVAL_S_ & 1;

  wire middle_n;
  wire high_n;

  \$_NOT_ u_middle_n (.A(S[1]), .Y(middle_n));
  \$_NOT_ u_high_n (.A(S[2]), .Y(high_n));

  genvar i;
  for (i = 0; i < WIDTH; i = i + 1) begin : g_bit
    wire [3:0] word_n;
    wire low_pair;
    wire high_pair;

    \$_NOT_ u_word0_n (.A(A[(0 + LOW) * WIDTH + i]), .Y(word_n[0]));
    \$_NOT_ u_word1_n (.A(A[(2 + LOW) * WIDTH + i]), .Y(word_n[1]));
    \$_NOT_ u_word2_n (.A(A[(4 + LOW) * WIDTH + i]), .Y(word_n[2]));
    \$_NOT_ u_word3_n (.A(A[(6 + LOW) * WIDTH + i]), .Y(word_n[3]));

    OAI22x1_ASAP7_75t_R u_low (.A1(S[1]), .A2(word_n[0]), .B1(middle_n), .B2(word_n[1]), .Y(low_pair));
    OAI22x1_ASAP7_75t_R u_high (.A1(S[1]), .A2(word_n[2]), .B1(middle_n), .B2(word_n[3]), .Y(high_pair));
    AO22x1_ASAP7_75t_R u_out (.A1(S[2]), .A2(high_pair), .B1(high_n), .B2(low_pair), .Y(Y[i]));
  end

endmodule
