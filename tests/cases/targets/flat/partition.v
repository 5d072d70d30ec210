module hsr_partition (clk, d, q);
  input clk;
  input d;
  output q;
  wire q_n;
  DFFHQNx1_ASAP7_75t_R r_in (.CLK(clk), .D(d), .QN(q_n));
  INVx1_ASAP7_75t_R u_out (.A(q_n), .Y(q));
endmodule
