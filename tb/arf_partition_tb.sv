// Partition-level bench of the collector read result, beside the sign-off bench of the macro.
// The partition's result gate loads col_rd_data only on the edge after a read request, so
// col_rd_data holds between reads even when the array row under the last read address is
// written again, while the tensor core owns another tile and so keeps the partition's clock
// running. At the macro's ports this is invisible (the column's return register loads
// col_rd_data only in the cycle after a read), which is why the sign-off mutant of
// col_rd_valid_q stuck at 1 survives there. This bench sees it at the partition's own pins.
`timescale 1ns/1ps
module arf_partition_tb;
  import arf_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [ROWS-1:0] tc_rd_sel = '0;
  logic [ROW_BITS-1:0] tc_rd_data;
  logic [ROWS-1:0] tc_wr_sel = '0;
  logic [ROW_BITS-1:0] tc_wr_data = '0;
  logic tc_acq_grant;
  logic col_rd_valid = 1'b0;
  logic [HB-1:0] col_rd_addr = '0;
  logic [HALF_BITS-1:0] col_rd_data;
  logic col_wr_valid = 1'b0;
  logic [HB-1:0] col_wr_addr = '0;
  logic [HALF_BITS-1:0] col_wr_data = '0;
  logic sb_acq_valid;
  logic [TB-1:0] sb_acq_tile;
  logic sb_rel_valid;
  logic [TB-1:0] sb_rel_tile;
  logic sb_error;
  logic scan_out;
  logic [LOCAL_TILES-1:0] sb_owned = '0;
  int failures = 0;

  arf_partition dut (
    .clk, .rst_n, .scan_en(1'b0), .scan_in(1'b0), .scan_out,
    .tc_rd_sel, .tc_rd_data, .tc_wr_sel, .tc_wr_data,
    .tc_acq_valid(1'b0), .tc_acq_tile('0), .tc_acq_grant,
    .tc_rel_valid(1'b0), .tc_rel_tile('0),
    .col_rd_valid, .col_rd_addr, .col_rd_data,
    .col_wr_valid, .col_wr_addr, .col_wr_data,
    .sb_acq_valid, .sb_acq_tile, .sb_acq_grant(1'b0), .sb_rel_valid, .sb_rel_tile,
    .sb_owned, .sb_busy(1'b0), .sb_error
  );

  always #0.5 clk = ~clk;

  task automatic cycle();
    @(posedge clk);
    #0.1;
  endtask

  task automatic collector_write(input int address, input logic [HALF_BITS-1:0] data);
    col_wr_valid = 1'b1;
    col_wr_addr = HB'(address);
    col_wr_data = data;
    cycle();
    col_wr_valid = 1'b0;
    col_wr_data = '0;
    cycle();
    cycle();
  endtask

  task automatic collector_read(input int address);
    col_rd_valid = 1'b1;
    col_rd_addr = HB'(address);
    cycle();
    col_rd_valid = 1'b0;
    col_rd_addr = '0;
    cycle();
  endtask

  task automatic expect_data(input string when, input logic [HALF_BITS-1:0] expected);
    if (col_rd_data !== expected) begin
      $display("PARTITION_BENCH FAIL %s: col_rd_data %h, expected %h", when, col_rd_data, expected);
      failures++;
    end
  endtask

  localparam logic [HALF_BITS-1:0] FIRST = {4{32'h1234_5678}};
  localparam logic [HALF_BITS-1:0] SECOND = {4{32'h9abc_def0}};

  initial begin
    repeat (4) cycle();
    rst_n = 1'b1;
    cycle();
    // the tensor core owns tile 2 (rows 8 to 11), which keeps the partition gate open; the
    // collector works on half-row 5, in row 2 of tile 0
    sb_owned = 3'b100;
    cycle();
    // a row written and read once
    collector_write(5, FIRST);
    collector_read(5);
    expect_data("after the first read", FIRST);
    // the same row written again with no read: the result must hold
    collector_write(5, SECOND);
    repeat (3) begin
      expect_data("while no read is requested", FIRST);
      cycle();
    end
    // and it follows the next read
    collector_read(5);
    expect_data("after the second read", SECOND);
    if (failures == 0) begin
      $display("PARTITION_BENCH PASS");
    end
    $finish;
  end

  initial begin
    #1000;
    $display("PARTITION_BENCH FAIL watchdog");
    $finish;
  end
endmodule
