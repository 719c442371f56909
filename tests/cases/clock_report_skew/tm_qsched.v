// Skewed clock case

module tm_qsched (clk, test_mode, scan_en, d, q);
  input clk;
  input test_mode;
  input scan_en;
  input d;
  output q;

  wire clk_1, clk_2, clk_3, clk_4, clk_5, clk_6, clk_7, clk_8, clk_9, clk_10, clk_11, clk_12;
  wire near_q;

  BUFx2_ASAP7_75t_R u_delay1 (.A(clk), .Y(clk_1));
  BUFx2_ASAP7_75t_R u_delay2 (.A(clk_1), .Y(clk_2));
  BUFx2_ASAP7_75t_R u_delay3 (.A(clk_2), .Y(clk_3));
  BUFx2_ASAP7_75t_R u_delay4 (.A(clk_3), .Y(clk_4));
  BUFx2_ASAP7_75t_R u_delay5 (.A(clk_4), .Y(clk_5));
  BUFx2_ASAP7_75t_R u_delay6 (.A(clk_5), .Y(clk_6));
  BUFx2_ASAP7_75t_R u_delay7 (.A(clk_6), .Y(clk_7));
  BUFx2_ASAP7_75t_R u_delay8 (.A(clk_7), .Y(clk_8));
  BUFx2_ASAP7_75t_R u_delay9 (.A(clk_8), .Y(clk_9));
  BUFx2_ASAP7_75t_R u_delay10 (.A(clk_9), .Y(clk_10));
  BUFx2_ASAP7_75t_R u_delay11 (.A(clk_10), .Y(clk_11));
  BUFx2_ASAP7_75t_R u_delay12 (.A(clk_11), .Y(clk_12));

  DFFHQNx1_ASAP7_75t_R r_near (.CLK(clk), .D(d), .QN(near_q));
  DFFHQNx1_ASAP7_75t_R r_far (.CLK(clk_12), .D(near_q), .QN(q));
endmodule
