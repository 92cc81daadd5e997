// Gate for gate mapping of the clock mux, in SLVT like the rest of the clock path
(* techmap_celltype = "$_AND_" *)
module clock_mux_and (input A, input B, output Y);
  AND2x2_ASAP7_75t_SL gate (.A(A), .B(B), .Y(Y));
endmodule

(* techmap_celltype = "$_OR_" *)
module clock_mux_or (input A, input B, output Y);
  OR2x2_ASAP7_75t_SL gate (.A(A), .B(B), .Y(Y));
endmodule

(* techmap_celltype = "$_NOT_" *)
module clock_mux_not (input A, output Y);
  INVx2_ASAP7_75t_SL gate (.A(A), .Y(Y));
endmodule
