`timescale 1ns/1ps

// one chain under test
module scan_chain_check #(
  parameter int INDEX = 0,
  parameter int CAPACITY = 65536
) (
  input  logic scan_clk,
  output logic scan_in,
  input  logic scan_out,
  input  int edges,
  output int compared,
  output int mismatches
);

  int length;
  int inversions;
  logic [15:0] lfsr;
  logic sent [CAPACITY];

  initial begin
    if (!$value$plusargs($sformatf("length%0d=%%d", INDEX), length)) length = -1;
    if (!$value$plusargs($sformatf("inversions%0d=%%d", INDEX), inversions)) inversions = 0;
    lfsr = 16'hace1 ^ 16'(INDEX * 7919);
    compared = 0;
    mismatches = 0;
    scan_in = 1'b0;
    sent[0] = 1'b0;
  end

  // the bit sent after edge n is shifted in by edge n + 1, so the output after edge n holds the bit
  // sent after edge n - length
  always @(negedge scan_clk) begin
    if (length > 0 && edges >= length) begin
      compared <= compared + 1;
      if (scan_out !== (sent[edges - length] ^ inversions[0])) begin
        mismatches <= mismatches + 1;
        if (mismatches < 5) $display("SCAN chain %0d: edge %0d gave %b where %b was due", INDEX, edges, scan_out,
                                     sent[edges - length] ^ inversions[0]);
      end
    end
    sent[edges] = lfsr[0];
    scan_in <= lfsr[0];
    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
  end

endmodule

module scan_shift_tb;

  import arf_pkg::*;

`ifdef SCAN_TOP
  localparam int CHAINS = SCAN_CHAINS;
`else
  localparam int CHAINS = 1;
`endif
  localparam int WINDOW = 200;

  logic scan_clk = 1'b0;
  int edges = 0;
  int total;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  int compared [CHAINS];
  int mismatches [CHAINS];

  always #5.0 scan_clk = ~scan_clk;
  always @(posedge scan_clk) edges <= edges + 1;

  for (genvar k = 0; k < CHAINS; k++) begin : chains
    scan_chain_check #(.INDEX(k)) u_check (
      .scan_clk(scan_clk),
      .scan_in(scan_in[k]),
      .scan_out(scan_out[k]),
      .edges(edges),
      .compared(compared[k]),
      .mismatches(mismatches[k])
    );
  end

`ifdef SCAN_TOP
  cleburne_arf dut (
    .clk(1'b0), .rst_n(1'b1),
    .tc0_rd_sel('0), .tc0_rd_data(), .tc0_wr_sel('0), .tc0_wr_data('0), .tc0_acq_valid(1'b0), .tc0_acq_tile('0),
    .tc0_acq_grant(), .tc0_rel_valid(1'b0), .tc0_rel_tile('0),
    .tc1_rd_sel('0), .tc1_rd_data(), .tc1_wr_sel('0), .tc1_wr_data('0), .tc1_acq_valid(1'b0), .tc1_acq_tile('0),
    .tc1_acq_grant(), .tc1_rel_valid(1'b0), .tc1_rel_tile('0),
    .tc2_rd_sel('0), .tc2_rd_data(), .tc2_wr_sel('0), .tc2_wr_data('0), .tc2_acq_valid(1'b0), .tc2_acq_tile('0),
    .tc2_acq_grant(), .tc2_rel_valid(1'b0), .tc2_rel_tile('0),
    .tc3_rd_sel('0), .tc3_rd_data(), .tc3_wr_sel('0), .tc3_wr_data('0), .tc3_acq_valid(1'b0), .tc3_acq_tile('0),
    .tc3_acq_grant(), .tc3_rel_valid(1'b0), .tc3_rel_tile('0),
    .tc4_rd_sel('0), .tc4_rd_data(), .tc4_wr_sel('0), .tc4_wr_data('0), .tc4_acq_valid(1'b0), .tc4_acq_tile('0),
    .tc4_acq_grant(), .tc4_rel_valid(1'b0), .tc4_rel_tile('0),
    .tc5_rd_sel('0), .tc5_rd_data(), .tc5_wr_sel('0), .tc5_wr_data('0), .tc5_acq_valid(1'b0), .tc5_acq_tile('0),
    .tc5_acq_grant(), .tc5_rel_valid(1'b0), .tc5_rel_tile('0),
    .tc6_rd_sel('0), .tc6_rd_data(), .tc6_wr_sel('0), .tc6_wr_data('0), .tc6_acq_valid(1'b0), .tc6_acq_tile('0),
    .tc6_acq_grant(), .tc6_rel_valid(1'b0), .tc6_rel_tile('0),
    .tc7_rd_sel('0), .tc7_rd_data(), .tc7_wr_sel('0), .tc7_wr_data('0), .tc7_acq_valid(1'b0), .tc7_acq_tile('0),
    .tc7_acq_grant(), .tc7_rel_valid(1'b0), .tc7_rel_tile('0),
    .vrf_cmd_valid(1'b0), .vrf_cmd_ready(), .vrf_cmd_op(1'b0), .vrf_cmd_tile('0), .vrf_cmd_vreg('0),
    .vrf_rd_valid(), .vrf_rd_ready(1'b0), .vrf_rd_data(), .vrf_rd_vreg(),
    .vrf_wr_valid(1'b0), .vrf_wr_ready(), .vrf_wr_data('0),
    .pclk(1'b0), .presetn(1'b1), .paddr('0), .psel(1'b0), .penable(1'b0), .pwrite(1'b0), .pwdata('0),
    .prdata(), .pready(), .pslverr(),
    .scan_clk(scan_clk),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  // the partition's clk port carries scan_clk in shift mode
  arf_partition dut (
    .clk(scan_clk), .rst_n(1'b1), .scan_en(1'b1), .scan_in(scan_in[0]), .scan_out(scan_out[0]),
    .tc_rd_sel('0), .tc_rd_data(), .tc_wr_sel('0), .tc_wr_data('0), .tc_acq_valid(1'b0), .tc_acq_tile('0),
    .tc_acq_grant(), .tc_rel_valid(1'b0), .tc_rel_tile('0),
    .col_rd_valid(1'b0), .col_rd_addr('0), .col_rd_data(), .col_wr_valid(1'b0), .col_wr_addr('0), .col_wr_data('0),
    .sb_acq_valid(), .sb_acq_tile(), .sb_acq_grant(1'b0), .sb_rel_valid(), .sb_rel_tile(), .sb_owned('0),
    .sb_busy(1'b0), .sb_error()
  );
`endif

  initial begin
    int lengths [CHAINS];
    int longest = 0;
    int failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int length = 0;
      void'($value$plusargs($sformatf("length%0d=%%d", k), length));
      lengths[k] = length;
      if (length <= 0) begin
        $display("SCAN FAIL: no length for chain %0d", k);
        $finish;
      end
      longest = (lengths[k] > longest) ? lengths[k] : longest;
    end
    total = longest + WINDOW;
    wait (edges == total);
    @(negedge scan_clk);
    @(negedge scan_clk);
    for (int k = 0; k < CHAINS; k++) begin
      $display("SCAN chain %0d: length %0d, %0d bits compared, %0d wrong", k, lengths[k], compared[k],
               mismatches[k]);
      if (compared[k] < WINDOW || mismatches[k] != 0) failures++;
    end
    if (failures == 0) $display("SCAN PASS");
    else $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
