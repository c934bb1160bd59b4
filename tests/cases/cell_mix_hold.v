module cell_mix_hold (clk, d, q);
 input clk;
 input d;
 output q;
 wire n1;
 wire n2;
 wire n3;
 wire n4;

 DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk), .D(d), .QN(n1));
 BUFx2_ASAP7_75t_R b1 (.A(n1), .Y(n2));
 HB1xp67_ASAP7_75t_R hold1 (.A(n2), .Y(n3));
 HB1xp67_ASAP7_75t_R hold2 (.A(n3), .Y(n4));
 DFFHQNx1_ASAP7_75t_R r2 (.CLK(clk), .D(n4), .QN(q));
 TAPCELL_ASAP7_75t_R tap1 ();
endmodule
