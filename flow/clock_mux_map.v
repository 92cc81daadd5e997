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

// The three sources meet in one combining cell
(* techmap_celltype = "$reduce_or" *)
module clock_mux_or3 #(parameter A_SIGNED = 0, parameter A_WIDTH = 0, parameter Y_WIDTH = 0) (
  input  [A_WIDTH-1:0] A,
  output [Y_WIDTH-1:0] Y
);
  generate
    if (A_WIDTH == 3 && Y_WIDTH == 1) begin : g_or3
      OR3x2_ASAP7_75t_SL gate (.A(A[0]), .B(A[1]), .C(A[2]), .Y(Y));
    end else begin : g_fail
      wire _TECHMAP_FAIL_ = 1;
    end
  endgenerate
endmodule
