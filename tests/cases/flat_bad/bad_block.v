// One copy of this block sits on the clock pin and one behind a long clock path,
// with a data path far longer than the period.
module bad_block (clk, d, q);
  input clk;
  input d;
  output q;
  wire launch;
  wire far;
  wire slow_1;
  wire slow_2;
  wire slow_3;
  wire slow_4;
  wire slow_5;
  wire slow_6;
  wire slow_7;
  wire slow_8;
  wire slow_9;
  wire slow_10;
  wire slow_11;
  wire slow_12;
  wire slow_13;
  DFFHQNx1_ASAP7_75t_R first (.CLK(clk), .D(d), .QN(launch));
  HB4xp67_ASAP7_75t_R slow0 (.A(launch), .Y(slow_1));
  HB4xp67_ASAP7_75t_R slow1 (.A(slow_1), .Y(slow_2));
  HB4xp67_ASAP7_75t_R slow2 (.A(slow_2), .Y(slow_3));
  HB4xp67_ASAP7_75t_R slow3 (.A(slow_3), .Y(slow_4));
  HB4xp67_ASAP7_75t_R slow4 (.A(slow_4), .Y(slow_5));
  HB4xp67_ASAP7_75t_R slow5 (.A(slow_5), .Y(slow_6));
  HB4xp67_ASAP7_75t_R slow6 (.A(slow_6), .Y(slow_7));
  HB4xp67_ASAP7_75t_R slow7 (.A(slow_7), .Y(slow_8));
  HB4xp67_ASAP7_75t_R slow8 (.A(slow_8), .Y(slow_9));
  HB4xp67_ASAP7_75t_R slow9 (.A(slow_9), .Y(slow_10));
  HB4xp67_ASAP7_75t_R slow10 (.A(slow_10), .Y(slow_11));
  HB4xp67_ASAP7_75t_R slow11 (.A(slow_11), .Y(slow_12));
  HB4xp67_ASAP7_75t_R slow12 (.A(slow_12), .Y(slow_13));
  HB4xp67_ASAP7_75t_R slow13 (.A(slow_13), .Y(far));
  DFFHQNx1_ASAP7_75t_R last (.CLK(clk), .D(far), .QN(q));
endmodule
