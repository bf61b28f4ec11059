module arf_partition
  import arf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic scan_in,
  output logic scan_out,

  input  logic [ROWS-1:0] tc_rd_sel,
  output logic [ROW_BITS-1:0] tc_rd_data,
  input  logic [ROWS-1:0] tc_wr_sel,
  input  logic [ROW_BITS-1:0] tc_wr_data,
  input  logic tc_acq_valid,
  input  logic [TB-1:0] tc_acq_tile,
  output logic tc_acq_grant,
  input  logic tc_rel_valid,
  input  logic [TB-1:0] tc_rel_tile,

  input  logic col_rd_valid,
  input  logic [HB-1:0] col_rd_addr,
  output logic [HALF_BITS-1:0] col_rd_data,
  input  logic col_wr_valid,
  input  logic [HB-1:0] col_wr_addr,
  input  logic [HALF_BITS-1:0] col_wr_data,

  output logic sb_acq_valid,
  output logic [TB-1:0] sb_acq_tile,
  input  logic sb_acq_grant,
  output logic sb_rel_valid,
  output logic [TB-1:0] sb_rel_tile,
  input  logic [LOCAL_TILES-1:0] sb_owned,
  input  logic sb_busy,
  output logic sb_error
);

  logic [ROWS-1:0] rd_sel_q;
  logic [ROWS-1:0] wr_sel_q;
  logic [ROW_BITS-1:0] wr_data_q;
  logic [LOCAL_TILES-1:0] owned_q;

  logic col_rd_valid_q;
  logic [HB-1:0] col_rd_addr_q;
  logic col_wr_valid_q;
  logic [HB-1:0] col_wr_addr_q;
  logic [HALF_BITS-1:0] col_wr_data_q;

  logic partition_enable;
  logic partition_clk;
  logic tensor_result_enable;
  logic tensor_result_clk;
  logic collector_read_clk;
  logic collector_write_clk;
  logic collector_result_clk;

  logic [ROWS-1:0] row_owned;
  logic [ROWS-1:0] read_honoured;
  logic [ROWS-1:0] write_honoured;
  logic [ROWS-1:0] array_read_select;
  logic read_bypass;
  logic access_error;
  logic [HALF_BITS-1:0] tensor_read_term [HALF_ROWS];
  logic [HALF_BITS-1:0] collector_read_term [HALF_ROWS];
  logic [ROW_BITS-1:0] array_read_data;
  logic [HALF_BITS-1:0] array_collector_data;

  // chains are stitched by the flow
  assign scan_out = 1'b0;

  // partition gate
  assign partition_enable = (|sb_owned)
                         || (|owned_q)
                         || sb_busy
                         || col_rd_valid
                         || col_wr_valid
                         || col_rd_valid_q
                         || col_wr_valid_q
                         || (|rd_sel_q)
                         || (|wr_sel_q)
                         || !rst_n;

  arf_clock_gate u_partition_gate (
    .clk(clk),
    .enable(partition_enable),
    .test_enable(scan_en),
    .gated_clk(partition_clk)
  );

  // free-running control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_sel_q <= '0;
      wr_sel_q <= '0;
      owned_q <= '0;
      sb_acq_valid <= 1'b0;
      sb_acq_tile <= '0;
      tc_acq_grant <= 1'b0;
      sb_rel_valid <= 1'b0;
      sb_rel_tile <= '0;
      sb_error <= 1'b0;
    end else begin
      rd_sel_q <= tc_rd_sel;
      wr_sel_q <= tc_wr_sel;
      owned_q <= sb_owned;
      sb_acq_valid <= tc_acq_valid;
      sb_acq_tile <= tc_acq_tile;
      tc_acq_grant <= sb_acq_grant;
      sb_rel_valid <= tc_rel_valid;
      sb_rel_tile <= tc_rel_tile;
      sb_error <= access_error;
    end
  end

  // tensor write stage
  always_ff @(posedge partition_clk) begin
    wr_data_q <= tc_wr_data;
  end

  // ownership check
  for (genvar row = 0; row < ROWS; row++) begin : rows
    assign row_owned[row] = owned_q[row / ROWS_PER_TILE];
  end

  assign read_honoured = rd_sel_q & row_owned;
  assign write_honoured = wr_sel_q & row_owned;
  assign access_error = |((rd_sel_q | wr_sel_q) & ~row_owned);

  // write-stage bypass
  assign read_bypass = |(read_honoured & wr_sel_q);
  assign array_read_select = read_honoured & ~wr_sel_q;

  // tensor read result
  assign tensor_result_enable = (|rd_sel_q) || !rst_n;

  arf_clock_gate u_tensor_result_gate (
    .clk(clk),
    .enable(tensor_result_enable),
    .test_enable(scan_en),
    .gated_clk(tensor_result_clk)
  );

  always_ff @(posedge tensor_result_clk) begin
    if (!rst_n) begin
      tc_rd_data <= '0;
    end else begin
      tc_rd_data <= array_read_data | ({ROW_BITS{read_bypass}} & wr_data_q);
    end
  end

  // collector valids
  always_ff @(posedge partition_clk) begin
    if (!rst_n) begin
      col_rd_valid_q <= 1'b0;
      col_wr_valid_q <= 1'b0;
    end else begin
      col_rd_valid_q <= col_rd_valid;
      col_wr_valid_q <= col_wr_valid;
    end
  end

  // collector read request
  arf_clock_gate u_collector_read_gate (
    .clk(partition_clk),
    .enable(col_rd_valid),
    .test_enable(scan_en),
    .gated_clk(collector_read_clk)
  );

  always_ff @(posedge collector_read_clk) begin
    col_rd_addr_q <= col_rd_addr;
  end

  // collector write request
  arf_clock_gate u_collector_write_gate (
    .clk(partition_clk),
    .enable(col_wr_valid),
    .test_enable(scan_en),
    .gated_clk(collector_write_clk)
  );

  always_ff @(posedge collector_write_clk) begin
    col_wr_addr_q <= col_wr_addr;
    col_wr_data_q <= col_wr_data;
  end

  // collector read result
  arf_clock_gate u_collector_result_gate (
    .clk(partition_clk),
    .enable(col_rd_valid_q),
    .test_enable(scan_en),
    .gated_clk(collector_result_clk)
  );

  always_ff @(posedge collector_result_clk) begin
    col_rd_data <= array_collector_data;
  end

  // array
  for (genvar index = 0; index < HALF_ROWS; index++) begin : half_rows
    localparam int ROW = index / 2;
    localparam int HALF = index % 2;

    logic collector_write;
    logic write_enable;
    logic gated_clk;
    logic [HALF_BITS-1:0] data_q;

    assign collector_write = col_wr_valid_q && col_wr_addr_q == HB'(index);
    assign write_enable = write_honoured[ROW] || collector_write;

    arf_clock_gate u_gate (
      .clk(partition_clk),
      .enable(write_enable),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    // the gate is the only write enable, so every gated edge loads the mux output
    always_ff @(posedge gated_clk) begin
      if (write_honoured[ROW]) begin
        data_q <= wr_data_q[HALF*HALF_BITS +: HALF_BITS];
      end else begin
        data_q <= col_wr_data_q;
      end
    end

    assign tensor_read_term[index] = {HALF_BITS{array_read_select[ROW]}} & data_q;
    assign collector_read_term[index] = {HALF_BITS{col_rd_addr_q == HB'(index)}} & data_q;
  end

  // tensor read and-or
  always_comb begin
    array_read_data = '0;
    for (int row = 0; row < ROWS; row++) begin
      array_read_data = array_read_data | {tensor_read_term[2*row+1], tensor_read_term[2*row]};
    end
  end

  // collector read and-or
  always_comb begin
    array_collector_data = '0;
    for (int index = 0; index < HALF_ROWS; index++) begin
      array_collector_data = array_collector_data | collector_read_term[index];
    end
  end

endmodule
