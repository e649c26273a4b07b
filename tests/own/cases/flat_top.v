// Small top for the flat timing case: two copies of the partition joined through one inverter
module flat_top (clk, a, z);
 input clk;
 input a;
 output z;

 wire mid;
 wire mid_n;

 flat_part u_a (.clk(clk), .d(a), .q(mid));
 INVx1_ASAP7_75t_R t1 (.A(mid), .Y(mid_n));
 flat_part u_b (.clk(clk), .d(mid_n), .q(z));
endmodule
