module check_scan_case (clk, scan_en, d, scan_in, scan_out);
 input clk;
 input scan_en;
 input d;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire gated_clk;
 wire a0;
 wire a1;
 wire a2;
 wire b0;
 wire b1;
 wire b1_n;
 wire b2;

 ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(1'b0), .SE(scan_en), .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_L chain0_first (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
 SDFHx1_ASAP7_75t_L chain0_second (.CLK(gated_clk), .D(a0), .SE(scan_en), .SI(a0), .QN(a1));
 SDFHx1_ASAP7_75t_L chain0_third (.CLK(clk), .D(a1), .SE(scan_en), .SI(a1), .QN(a2));
 BUFx2_ASAP7_75t_L chain0_out (.A(a2), .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_L chain1_first (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
 SDFHx1_ASAP7_75t_SL chain1_second (.CLK(clk), .D(d), .SE(1'b0), .SI(b0), .QN(b1));
 INVx1_ASAP7_75t_L chain1_inverter (.A(b1), .Y(b1_n));
 SDFHx1_ASAP7_75t_L chain1_third (.CLK(gated_clk), .D(d), .SE(scan_en), .SI(b1_n), .QN(b2));
 BUFx2_ASAP7_75t_L chain1_out (.A(b2), .Y(scan_out[1]));
endmodule
