module demo (clk, in0, out0);
  input clk;
  input in0;
  output out0;
  wire n1;
  wire n2;

  SDFHx1_ASAP7_75t_R \u_ctl.mode$_DFF_P_  (.CLK(clk), .D(in0), .QN(n1), .SE(1'b0), .SI(1'b0));
  SDFHx1_ASAP7_75t_R spare_0_SDFHx1_0 (.CLK(clk), .D(n2), .QN(out0), .SE(1'b0), .SI(1'b0));
  FILLER_ASAP7_75t_R FILLER_0_0 ();
endmodule
