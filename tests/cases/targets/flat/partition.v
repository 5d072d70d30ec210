module hsr_partition (clk, d, q);
  input clk;
  input d;
  output q;
  wire q_n;
  wire spare_00_tie_0;
  DFFHQNx1_ASAP7_75t_R r_in (.CLK(clk), .D(d), .QN(q_n));
  INVx1_ASAP7_75t_R u_out (.A(q_n), .Y(q));
  TIELOx1_ASAP7_75t_R spare_00_tie_0 (.L(spare_00_tie_0));
  SDFHx1_ASAP7_75t_R spare_00_flop_0 (.CLK(clk), .D(spare_00_tie_0), .SE(spare_00_tie_0), .SI(spare_00_tie_0));
endmodule
