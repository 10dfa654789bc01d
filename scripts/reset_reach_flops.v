// Single-bit flip-flops as registers

(* techmap_celltype = "$_DFF_[NP]_" *)
module reset_reach_plain_flop (
  input  wire C,
  input  wire D,
  output wire Q
);

  parameter _TECHMAP_CELLTYPE_ = "";

  // Take the clock polarity from the type name
  $dff #(
    .WIDTH(1),
    .CLK_POLARITY(_TECHMAP_CELLTYPE_[15:8] == "P")
  ) _TECHMAP_REPLACE_ (
    .CLK(C),
    .D(D),
    .Q(Q)
  );

endmodule

(* techmap_celltype = "$_DFF_[NP][NP][01]_" *)
module reset_reach_cleared_flop (
  input  wire C,
  input  wire R,
  input  wire D,
  output wire Q
);

  parameter _TECHMAP_CELLTYPE_ = "";

  // Take the polarities and the cleared value from the type name
  $adff #(
    .WIDTH(1),
    .CLK_POLARITY(_TECHMAP_CELLTYPE_[31:24] == "P"),
    .ARST_POLARITY(_TECHMAP_CELLTYPE_[23:16] == "P"),
    .ARST_VALUE(_TECHMAP_CELLTYPE_[15:8] == "1")
  ) _TECHMAP_REPLACE_ (
    .CLK(C),
    .ARST(R),
    .D(D),
    .Q(Q)
  );

endmodule
