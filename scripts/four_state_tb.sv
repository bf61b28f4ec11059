`timescale 1ns/1ps

module four_state_tb;

  import arf_pkg::*;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int APB_RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 16;
  localparam int LOAD_TILE = LOCAL_TILES - 1;

  // clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  always #0.4715 clk = ~clk;
  always #5.0 pclk = ~pclk;
  always #5.0 scan_clk = ~scan_clk;

  // tensor ports
  logic [PARTITIONS-1:0][ROWS-1:0] tc_rd_sel = '0;
  logic [PARTITIONS-1:0][ROW_BITS-1:0] tc_rd_data;
  logic [PARTITIONS-1:0][ROWS-1:0] tc_wr_sel = '0;
  logic [PARTITIONS-1:0][ROW_BITS-1:0] tc_wr_data = '0;
  logic [PARTITIONS-1:0] tc_acq_valid = '0;
  logic [PARTITIONS-1:0][TB-1:0] tc_acq_tile = '0;
  logic [PARTITIONS-1:0] tc_acq_grant;
  logic [PARTITIONS-1:0] tc_rel_valid = '0;
  logic [PARTITIONS-1:0][TB-1:0] tc_rel_tile = '0;

  // collector ports
  logic vrf_cmd_valid = 1'b0;
  logic vrf_cmd_ready;
  logic vrf_cmd_op = 1'b0;
  logic [TILE_BITS-1:0] vrf_cmd_tile = '0;
  logic [7:0] vrf_cmd_vreg = '0;
  logic vrf_rd_valid;
  logic vrf_rd_ready = 1'b0;
  logic [ROW_BITS-1:0] vrf_rd_data;
  logic [7:0] vrf_rd_vreg;
  logic vrf_wr_valid = 1'b0;
  logic vrf_wr_ready;
  logic [ROW_BITS-1:0] vrf_wr_data = '0;

  // apb
  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;

  cleburne_arf dut (
    .clk(clk),
    .rst_n(rst_n),
    .tc0_rd_sel(tc_rd_sel[0]), .tc0_rd_data(tc_rd_data[0]), .tc0_wr_sel(tc_wr_sel[0]), .tc0_wr_data(tc_wr_data[0]),
    .tc0_acq_valid(tc_acq_valid[0]), .tc0_acq_tile(tc_acq_tile[0]), .tc0_acq_grant(tc_acq_grant[0]),
    .tc0_rel_valid(tc_rel_valid[0]), .tc0_rel_tile(tc_rel_tile[0]),
    .tc1_rd_sel(tc_rd_sel[1]), .tc1_rd_data(tc_rd_data[1]), .tc1_wr_sel(tc_wr_sel[1]), .tc1_wr_data(tc_wr_data[1]),
    .tc1_acq_valid(tc_acq_valid[1]), .tc1_acq_tile(tc_acq_tile[1]), .tc1_acq_grant(tc_acq_grant[1]),
    .tc1_rel_valid(tc_rel_valid[1]), .tc1_rel_tile(tc_rel_tile[1]),
    .tc2_rd_sel(tc_rd_sel[2]), .tc2_rd_data(tc_rd_data[2]), .tc2_wr_sel(tc_wr_sel[2]), .tc2_wr_data(tc_wr_data[2]),
    .tc2_acq_valid(tc_acq_valid[2]), .tc2_acq_tile(tc_acq_tile[2]), .tc2_acq_grant(tc_acq_grant[2]),
    .tc2_rel_valid(tc_rel_valid[2]), .tc2_rel_tile(tc_rel_tile[2]),
    .tc3_rd_sel(tc_rd_sel[3]), .tc3_rd_data(tc_rd_data[3]), .tc3_wr_sel(tc_wr_sel[3]), .tc3_wr_data(tc_wr_data[3]),
    .tc3_acq_valid(tc_acq_valid[3]), .tc3_acq_tile(tc_acq_tile[3]), .tc3_acq_grant(tc_acq_grant[3]),
    .tc3_rel_valid(tc_rel_valid[3]), .tc3_rel_tile(tc_rel_tile[3]),
    .tc4_rd_sel(tc_rd_sel[4]), .tc4_rd_data(tc_rd_data[4]), .tc4_wr_sel(tc_wr_sel[4]), .tc4_wr_data(tc_wr_data[4]),
    .tc4_acq_valid(tc_acq_valid[4]), .tc4_acq_tile(tc_acq_tile[4]), .tc4_acq_grant(tc_acq_grant[4]),
    .tc4_rel_valid(tc_rel_valid[4]), .tc4_rel_tile(tc_rel_tile[4]),
    .tc5_rd_sel(tc_rd_sel[5]), .tc5_rd_data(tc_rd_data[5]), .tc5_wr_sel(tc_wr_sel[5]), .tc5_wr_data(tc_wr_data[5]),
    .tc5_acq_valid(tc_acq_valid[5]), .tc5_acq_tile(tc_acq_tile[5]), .tc5_acq_grant(tc_acq_grant[5]),
    .tc5_rel_valid(tc_rel_valid[5]), .tc5_rel_tile(tc_rel_tile[5]),
    .tc6_rd_sel(tc_rd_sel[6]), .tc6_rd_data(tc_rd_data[6]), .tc6_wr_sel(tc_wr_sel[6]), .tc6_wr_data(tc_wr_data[6]),
    .tc6_acq_valid(tc_acq_valid[6]), .tc6_acq_tile(tc_acq_tile[6]), .tc6_acq_grant(tc_acq_grant[6]),
    .tc6_rel_valid(tc_rel_valid[6]), .tc6_rel_tile(tc_rel_tile[6]),
    .tc7_rd_sel(tc_rd_sel[7]), .tc7_rd_data(tc_rd_data[7]), .tc7_wr_sel(tc_wr_sel[7]), .tc7_wr_data(tc_wr_data[7]),
    .tc7_acq_valid(tc_acq_valid[7]), .tc7_acq_tile(tc_acq_tile[7]), .tc7_acq_grant(tc_acq_grant[7]),
    .tc7_rel_valid(tc_rel_valid[7]), .tc7_rel_tile(tc_rel_tile[7]),
    .vrf_cmd_valid(vrf_cmd_valid),
    .vrf_cmd_ready(vrf_cmd_ready),
    .vrf_cmd_op(vrf_cmd_op),
    .vrf_cmd_tile(vrf_cmd_tile),
    .vrf_cmd_vreg(vrf_cmd_vreg),
    .vrf_rd_valid(vrf_rd_valid),
    .vrf_rd_ready(vrf_rd_ready),
    .vrf_rd_data(vrf_rd_data),
    .vrf_rd_vreg(vrf_rd_vreg),
    .vrf_wr_valid(vrf_wr_valid),
    .vrf_wr_ready(vrf_wr_ready),
    .vrf_wr_data(vrf_wr_data),
    .pclk(pclk),
    .presetn(presetn),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int core_cycle = 0;
  int apb_cycle = 0;
  int core_checks = 0;
  int apb_checks = 0;
  int unknowns = 0;
  int failures = 0;

  always @(posedge clk) core_cycle <= core_cycle + 1;
  always @(posedge pclk) apb_cycle <= apb_cycle + 1;

  function automatic void fail(string message);
    failures++;
    $display("FOUR_STATE FAIL %s at %0t", message, $realtime);
  endfunction

  function automatic void known(string name, logic value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 20) $display("FOUR_STATE FAIL %s is %b at %0t", name, value, $realtime);
    end
  endfunction

  // core outputs, from the first cycle in which the reset values show
  // both synchronizers start unknown, so edge 1 samples rst_n low and edge 3 loads the reset values
  always @(negedge clk) begin
    if (core_cycle >= 3) begin
      core_checks++;
      known("vrf_cmd_ready", vrf_cmd_ready);
      known("vrf_rd_valid", vrf_rd_valid);
      known("vrf_wr_ready", vrf_wr_ready);
      for (int p = 0; p < PARTITIONS; p++) known($sformatf("tc%0d_acq_grant", p), tc_acq_grant[p]);
    end
  end

  always @(negedge pclk) begin
    if (apb_cycle >= 3) begin
      apb_checks++;
      known("pready", pready);
      known("pslverr", pslverr);
    end
  end

  // stimulus
  task automatic core_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic acquire(int partition, int tile);
    int waited = 0;
    tc_acq_valid[partition] = 1'b1;
    tc_acq_tile[partition] = TB'(tile);
    while (tc_acq_grant[partition] !== 1'b1 && waited < 20) begin
      @(negedge clk);
      waited++;
    end
    if (tc_acq_grant[partition] !== 1'b1) fail($sformatf("tc%0d_acq_grant never came", partition));
    @(negedge clk);
    tc_acq_valid[partition] = 1'b0;
  endtask

  task automatic command(logic op, int tile);
    logic accepted = 1'b0;
    int waited = 0;
    vrf_cmd_valid = 1'b1;
    vrf_cmd_op = op;
    vrf_cmd_tile = TILE_BITS'(tile);
    while (!accepted && waited < 20) begin
      accepted = vrf_cmd_ready === 1'b1;
      @(negedge clk);
      waited++;
    end
    if (!accepted) fail("vrf_cmd_ready never rose");
    vrf_cmd_valid = 1'b0;
  endtask

  logic [ROW_BITS-1:0] words [4];

  task automatic load_words();
    int sent = 0;
    int waited = 0;
    while (sent < 4 && waited < 40) begin
      vrf_wr_valid = 1'b1;
      vrf_wr_data = words[sent];
      if (vrf_wr_ready === 1'b1) sent++;
      @(negedge clk);
      waited++;
    end
    vrf_wr_valid = 1'b0;
    if (sent < 4) fail($sformatf("vrf_wr took %0d of 4 words", sent));
  endtask

  task automatic drain_words();
    int received = 0;
    int waited = 0;
    vrf_rd_ready = 1'b1;
    while (received < 4 && waited < 40) begin
      if (vrf_rd_valid === 1'b1) begin
        if (vrf_rd_data !== words[received]) fail($sformatf("drained word %0d differs from the loaded one", received));
        received++;
      end
      @(negedge clk);
      waited++;
    end
    vrf_rd_ready = 1'b0;
    if (received < 4) fail($sformatf("vrf_rd gave %0d of 4 words", received));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    int waited = 0;
    @(negedge pclk);
    paddr = address;
    pwrite = 1'b0;
    psel = 1'b1;
    @(negedge pclk);
    penable = 1'b1;
    while (pready !== 1'b1 && waited < 20) begin
      @(negedge pclk);
      waited++;
    end
    if (pready !== 1'b1) fail("pready never rose");
    data = prdata;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  initial begin
    logic [31:0] identity;

    for (int k = 0; k < 4; k++) begin
      for (int lane = 0; lane < ROW_BITS / 32; lane++) words[k][32 * lane +: 32] = 32'h3f80_0000 + 32'(16 * k + lane);
    end

    // both resets with the clocks running
    fork
      begin
        core_cycles(CORE_RESET_CYCLES);
        rst_n = 1'b1;
      end
      begin
        repeat (APB_RESET_CYCLES) @(negedge pclk);
        presetn = 1'b1;
      end
    join
    core_cycles(IDLE_CYCLES);

    // one tensor access, one load and drain, one apb read
    acquire(0, 0);
    tc_wr_sel[0] = ROWS'(1);
    tc_wr_data[0] = words[3];
    core_cycles(1);
    tc_wr_sel[0] = '0;
    tc_rd_sel[0] = ROWS'(1);
    core_cycles(1);
    tc_rd_sel[0] = '0;
    core_cycles(2);
    if (tc_rd_data[0] !== words[3]) fail("tensor read did not return the written row");
    tc_rel_valid[0] = 1'b1;
    core_cycles(1);
    tc_rel_valid[0] = 1'b0;

    command(CMD_LOAD, LOAD_TILE);
    load_words();
    core_cycles(16);
    command(CMD_DRAIN, LOAD_TILE);
    drain_words();

    apb_read(12'h000, identity);
    if (identity !== ARF_ID) fail($sformatf("ID read %h", identity));
    core_cycles(IDLE_CYCLES);

    $display("FOUR_STATE measured: %0d core cycles and %0d apb cycles checked, %0d unknown control values",
             core_checks, apb_checks, unknowns);
    if (failures == 0 && unknowns == 0 && core_checks > 0 && apb_checks > 0) $display("FOUR_STATE PASS");
    else $display("FOUR_STATE FAIL: %0d failures, %0d unknown values", failures, unknowns);
    $finish;
  end

  initial begin
    #20000;
    $display("FOUR_STATE FAIL: time limit");
    $finish;
  end

endmodule
