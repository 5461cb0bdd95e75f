// Six scan flops in one chain; the fourth has its scan enable tied low, so it
// loads its functional input instead of shifting.
module scan_bad (clk, rst_n, scan_en, scan_mode, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input scan_mode;
  input scan_in;
  output scan_out;
  wire low;
  wire stage0;
  wire stage1;
  wire stage2;
  wire stage3;
  wire stage4;
  wire stage5;
  TIELOx1_ASAP7_75t_R tie (.L(low));
  SDFHx1_ASAP7_75t_R flop0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in), .QN(stage0));
  SDFHx1_ASAP7_75t_R flop1 (.CLK(clk), .D(low), .SE(scan_en), .SI(stage0), .QN(stage1));
  SDFHx1_ASAP7_75t_R flop2 (.CLK(clk), .D(low), .SE(scan_en), .SI(stage1), .QN(stage2));
  SDFHx1_ASAP7_75t_R flop3 (.CLK(clk), .D(low), .SE(low), .SI(stage2), .QN(stage3));
  SDFHx1_ASAP7_75t_R flop4 (.CLK(clk), .D(low), .SE(scan_en), .SI(stage3), .QN(stage4));
  SDFHx1_ASAP7_75t_R flop5 (.CLK(clk), .D(low), .SE(scan_en), .SI(stage4), .QN(stage5));
  BUFx2_ASAP7_75t_R out (.A(stage5), .Y(scan_out));
endmodule
