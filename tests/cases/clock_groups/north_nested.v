// A north clock buffer behind another, so that their groups overlap
module clock_groups_case (clk, d, q);
  input clk;
  input d;
  output [3:0] q;
  wire clk_north;
  wire clk_north_far;

  BUFx4_ASAP7_75t_R clkbuf_north_0 (.A(clk), .Y(clk_north));
  BUFx4_ASAP7_75t_R clkbuf_north_1 (.A(clk_north), .Y(clk_north_far));
  DFFHQNx1_ASAP7_75t_R \u_bist_sequencer.address[0]$_SDFFE_PN0P_  (.CLK(clk_north), .D(d), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R \u_bist_sequencer.bist_address[6]$_SDFF_PN0_  (.CLK(clk_north_far), .D(d), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_R \u_bist_sequencer.element[2]$_SDFF_PN0_  (.CLK(clk_north_far), .D(d), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_R u_bist_sequencer.done_q (.CLK(clk_north), .D(d), .QN(q[3]));
endmodule
