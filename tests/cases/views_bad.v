module dtlb (clk, lk0_valid, rs0_valid);
  input clk;
  input lk0_valid;
  output rs0_valid;
  wire valid_n;

  DFFHQNx1_ASAP7_75t_L \u_port0.p0_valid$_DFF_P_  (.CLK(clk), .D(lk0_valid), .QN(valid_n));
  INVx1_ASAP7_75t_L _00001_ (.A(valid_n), .Y(rs0_valid));
endmodule
