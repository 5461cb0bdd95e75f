// Gate-level form of reset_bad.sv, in the synthesized netlist's naming.
module reset_bad (clk, rst_n, in_valid, out_valid, out_ready);
  input clk;
  input rst_n;
  input in_valid;
  output out_valid;
  output out_ready;
  wire pending_n;
  wire pending_next;
  wire ready_n;
  XNOR2xp5_ASAP7_75t_R _1_ (.A(pending_n), .B(in_valid), .Y(pending_next));
  DFFHQNx1_ASAP7_75t_R \pending$_DFF_P_  (.CLK(clk), .D(pending_next), .QN(pending_n));
  INVx1_ASAP7_75t_R _2_ (.A(pending_n), .Y(out_valid));
  DFFHQNx1_ASAP7_75t_R \ready$_DFF_P_  (.CLK(clk), .D(rst_n), .QN(ready_n));
  INVx1_ASAP7_75t_R _3_ (.A(ready_n), .Y(out_ready));
endmodule
