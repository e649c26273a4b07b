// Small partition for the flat timing case: a register and three inverters to its output
module flat_part (clk, d, q);
 input clk;
 input d;
 output q;

 wire low;
 wire n1;
 wire n2;
 wire n3;

 TIELOx1_ASAP7_75t_R tie_low (.L(low));
 SDFHx1_ASAP7_75t_R r_in (.CLK(clk), .D(d), .SE(low), .SI(low), .QN(n1));
 INVx1_ASAP7_75t_R i1 (.A(n1), .Y(n2));
 INVx1_ASAP7_75t_R i2 (.A(n2), .Y(n3));
 INVx1_ASAP7_75t_R i3 (.A(n3), .Y(q));
endmodule
