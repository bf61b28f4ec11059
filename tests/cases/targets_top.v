module cleburne_arf (clk, scan_clk, test_mode, scan_en, d, q);
  input clk;
  input scan_clk;
  input test_mode;
  input scan_en;
  input d;
  output q;

  wire core_clk;
  wire select_func;
  wire [15:0] partition_q;

  INVx2_ASAP7_75t_R select (.A(test_mode), .Y(select_func));
  AO22x2_ASAP7_75t_R mux (.A1(clk), .A2(select_func), .B1(scan_clk), .B2(test_mode), .Y(core_clk));
  DFFHQNx1_ASAP7_75t_SL status (.CLK(core_clk), .D(d), .QN(q));
  arf_partition u_partition0 (.clk(core_clk), .scan_en(scan_en), .d(d), .q(partition_q[1:0]));
  arf_partition u_partition1 (.clk(core_clk), .scan_en(scan_en), .d(d), .q(partition_q[3:2]));
  arf_partition u_partition2 (.clk(core_clk), .scan_en(scan_en), .d(d), .q(partition_q[5:4]));
  arf_partition u_partition3 (.clk(core_clk), .scan_en(scan_en), .d(d), .q(partition_q[7:6]));
  arf_partition u_partition4 (.clk(core_clk), .scan_en(scan_en), .d(d), .q(partition_q[9:8]));
  arf_partition u_partition5 (.clk(core_clk), .scan_en(scan_en), .d(d), .q(partition_q[11:10]));
  arf_partition u_partition6 (.clk(core_clk), .scan_en(scan_en), .d(d), .q(partition_q[13:12]));
  arf_partition u_partition7 (.clk(core_clk), .scan_en(scan_en), .d(d), .q(partition_q[15:14]));
endmodule
