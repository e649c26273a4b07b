// Ten cells, four of them SLVT
module slvt_heavy (a, y);
 input a;
 output y;

 wire [8:0] n;

 INVx1_ASAP7_75t_R i0 (.A(a), .Y(n[0]));
 INVx1_ASAP7_75t_R i1 (.A(n[0]), .Y(n[1]));
 INVx1_ASAP7_75t_L i2 (.A(n[1]), .Y(n[2]));
 INVx1_ASAP7_75t_L i3 (.A(n[2]), .Y(n[3]));
 INVx1_ASAP7_75t_SL i4 (.A(n[3]), .Y(n[4]));
 INVx1_ASAP7_75t_SL i5 (.A(n[4]), .Y(n[5]));
 INVx1_ASAP7_75t_SL i6 (.A(n[5]), .Y(n[6]));
 INVx1_ASAP7_75t_SL i7 (.A(n[6]), .Y(n[7]));
 BUFx2_ASAP7_75t_R b8 (.A(n[7]), .Y(n[8]));
 BUFx2_ASAP7_75t_R b9 (.A(n[8]), .Y(y));
 TAPCELL_ASAP7_75t_R tap0 ();
endmodule
