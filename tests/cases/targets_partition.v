module arf_partition (clk, scan_en, d, q);
  input clk;
  input scan_en;
  input d;
  output [1:0] q;

  wire gated_clk;
  wire buffered_clk;
  wire n1;

  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(d), .SE(scan_en), .GCLK(gated_clk));
  BUFx2_ASAP7_75t_SL tree (.A(gated_clk), .Y(buffered_clk));
  DFFHQNx1_ASAP7_75t_L behind_gate (.CLK(buffered_clk), .D(d), .QN(n1));
  DFFHQNx1_ASAP7_75t_L free_running (.CLK(clk), .D(n1), .QN(q[1]));
  INVx1_ASAP7_75t_SL out (.A(n1), .Y(q[0]));
endmodule
