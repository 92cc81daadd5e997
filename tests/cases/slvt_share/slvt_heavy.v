// Ten standard cells, four of them SLVT (40%), beside a tap cell and a macro
module slvt_heavy (input a, input b, input clk, output y);
  wire n1, n2, n3, n4, n5, n6, n7, n8;
  wire [255:0] data;
  TAPCELL_ASAP7_75t_L tap ();
  INVx1_ASAP7_75t_SL u1 (.A(a), .Y(n1));
  NAND2xp5_ASAP7_75t_SL u2 (.A(n1), .B(b), .Y(n2));
  BUFx2_ASAP7_75t_SL u3 (.A(n2), .Y(n3));
  AND2x2_ASAP7_75t_SL u4 (.A(n3), .B(a), .Y(n4));
  INVx1_ASAP7_75t_L u5 (.A(n4), .Y(n5));
  OR2x2_ASAP7_75t_L u6 (.A(n5), .B(b), .Y(n6));
  BUFx2_ASAP7_75t_L u7 (.A(n6), .Y(n7));
  DFFHQNx1_ASAP7_75t_L u8 (.CLK(clk), .D(n7), .QN(n8));
  INVx1_ASAP7_75t_L u9 (.A(n8), .Y(y));
  TIELOx1_ASAP7_75t_L u10 (.L());
  fakeram7_256x256 ram (.clk(clk), .ce_in(1'b0), .we_in(1'b0), .addr_in(8'h00), .wd_in(256'h0), .rd_out(data));
endmodule
