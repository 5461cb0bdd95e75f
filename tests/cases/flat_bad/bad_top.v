// Top of the bad case for the flat clock and timing checks.
module bad_top (clk, d, q);
  input clk;
  input d;
  output q;
  wire clk_late;
  wire early_q;
  wire late_q;
  wire late_1;
  wire late_2;
  wire late_3;
  wire late_4;
  wire late_5;
  wire late_6;
  wire late_7;
  HB4xp67_ASAP7_75t_R late0 (.A(clk), .Y(late_1));
  HB4xp67_ASAP7_75t_R late1 (.A(late_1), .Y(late_2));
  HB4xp67_ASAP7_75t_R late2 (.A(late_2), .Y(late_3));
  HB4xp67_ASAP7_75t_R late3 (.A(late_3), .Y(late_4));
  HB4xp67_ASAP7_75t_R late4 (.A(late_4), .Y(late_5));
  HB4xp67_ASAP7_75t_R late5 (.A(late_5), .Y(late_6));
  HB4xp67_ASAP7_75t_R late6 (.A(late_6), .Y(late_7));
  HB4xp67_ASAP7_75t_R late7 (.A(late_7), .Y(clk_late));
  bad_block u_early (.clk(clk), .d(d), .q(early_q));
  bad_block u_late (.clk(clk_late), .d(early_q), .q(late_q));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk_late), .D(early_q), .QN(q));
endmodule
