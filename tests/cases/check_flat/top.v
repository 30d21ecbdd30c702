module stu_top (clk, d, q);
 input clk;
 input d;
 output [1:0] q;

 wire launch_q;
 wire [1:0] tile_y;

 DFFHQNx1_ASAP7_75t_L launch (.CLK(clk), .D(d), .QN(launch_q));
 stu_tile u_tile_0 (.clk(clk), .a(launch_q), .y(tile_y[0]));
 stu_tile u_tile_1 (.clk(clk), .a(launch_q), .y(tile_y[1]));
 DFFHQNx1_ASAP7_75t_L result_0 (.CLK(clk), .D(tile_y[0]), .QN(q[0]));
 DFFHQNx1_ASAP7_75t_L result_1 (.CLK(clk), .D(tile_y[1]), .QN(q[1]));
endmodule
