// Two scan chains of three flops. The middle flop of chain 1 has its scan enable tied low, so it takes D while the
// chain shifts; the chain still traces from scan_in[1] to scan_out[1].
module scan_case (clk, scan_en, d, scan_in, scan_out);
 input clk;
 input scan_en;
 input d;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire s0a;
 wire s0b;
 wire s0c;
 wire s1a;
 wire s1b;
 wire s1c;
 wire low;

 TIELOx1_ASAP7_75t_R tie_low (.L(low));
 SDFHx1_ASAP7_75t_R f0a (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(s0a));
 SDFHx1_ASAP7_75t_R f0b (.CLK(clk), .D(d), .SE(scan_en), .SI(s0a), .QN(s0b));
 SDFHx1_ASAP7_75t_R f0c (.CLK(clk), .D(d), .SE(scan_en), .SI(s0b), .QN(s0c));
 BUFx2_ASAP7_75t_R out0 (.A(s0c), .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R f1a (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(s1a));
 SDFHx1_ASAP7_75t_R f1b (.CLK(clk), .D(d), .SE(low), .SI(s1a), .QN(s1b));
 SDFHx1_ASAP7_75t_R f1c (.CLK(clk), .D(d), .SE(scan_en), .SI(s1b), .QN(s1c));
 BUFx2_ASAP7_75t_R out1 (.A(s1c), .Y(scan_out[1]));
endmodule
