module stu_tile (clk, a, y);
 input clk;
 input a;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;
 wire n8;
 wire n9;
 wire n10;
 wire q;

 BUFx2_ASAP7_75t_L deep_1 (.A(a), .Y(n1));
 BUFx2_ASAP7_75t_L deep_2 (.A(n1), .Y(n2));
 BUFx2_ASAP7_75t_L deep_3 (.A(n2), .Y(n3));
 BUFx2_ASAP7_75t_L deep_4 (.A(n3), .Y(n4));
 BUFx2_ASAP7_75t_L deep_5 (.A(n4), .Y(n5));
 BUFx2_ASAP7_75t_L deep_6 (.A(n5), .Y(n6));
 BUFx2_ASAP7_75t_L deep_7 (.A(n6), .Y(n7));
 BUFx2_ASAP7_75t_L deep_8 (.A(n7), .Y(n8));
 BUFx2_ASAP7_75t_L deep_9 (.A(n8), .Y(n9));
 BUFx2_ASAP7_75t_L deep_10 (.A(n9), .Y(n10));
 DFFHQNx1_ASAP7_75t_L capture (.CLK(clk), .D(n10), .QN(q));
 BUFx2_ASAP7_75t_L out_buffer (.A(q), .Y(y));
endmodule
