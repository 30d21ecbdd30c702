module check_vt_case (a, b, y);
 input a;
 input b;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;

 NAND2xp5_ASAP7_75t_L u1 (.A(a), .B(b), .Y(n1));
 INVx1_ASAP7_75t_L u2 (.A(n1), .Y(n2));
 BUFx2_ASAP7_75t_L u3 (.A(n2), .Y(n3));
 AND2x2_ASAP7_75t_L u4 (.A(n3), .B(a), .Y(n4));
 INVx2_ASAP7_75t_SL u5 (.A(n4), .Y(n5));
 BUFx4_ASAP7_75t_SL u6 (.A(n5), .Y(y));
 TAPCELL_WITH_FILLER_ASAP7_75t_L tap1 ();
 TAPCELL_WITH_FILLER_ASAP7_75t_L tap2 ();
 DECAPx2_ASAP7_75t_L decap1 ();
 FILLER_ASAP7_75t_L fill1 ();
endmodule
