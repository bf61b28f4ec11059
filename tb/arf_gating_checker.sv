package arf_gating_pkg;

  localparam int TERMS = 10;

  int failures = 0;
  int checked_edges = 0;
  int checkers = 0;
  int sole_term [TERMS] = '{default: 0};

  function automatic string term_name(int index);
    case (index)
      0: return "sb_owned";
      1: return "owned_q";
      2: return "sb_busy";
      3: return "col_rd_valid";
      4: return "col_wr_valid";
      5: return "col_rd_valid_q";
      6: return "col_wr_valid_q";
      7: return "rd_sel_q";
      8: return "wr_sel_q";
      default: return "core reset";
    endcase
  endfunction

  int shown [string];

  // the first three failures of each kind are printed, the rest only counted
  function automatic void fail(string kind, string message);
    failures++;
    shown[kind] = shown.exists(kind) ? shown[kind] + 1 : 1;
    if (shown[kind] <= 3) $display("GATING_BENCH FAIL %s", message);
  endfunction

endpackage

module arf_gating_checker
  import arf_pkg::*;
  import arf_gating_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic scan_en,

  input logic [ROWS-1:0] tc_rd_sel,
  input logic [ROWS-1:0] tc_wr_sel,
  input logic [ROW_BITS-1:0] tc_wr_data,
  input logic col_rd_valid,
  input logic [HB-1:0] col_rd_addr,
  input logic col_wr_valid,
  input logic [HB-1:0] col_wr_addr,
  input logic [HALF_BITS-1:0] col_wr_data,
  input logic [LOCAL_TILES-1:0] sb_owned,
  input logic sb_busy,

  input logic [ROWS-1:0] rd_sel_q,
  input logic [ROWS-1:0] wr_sel_q,
  input logic [LOCAL_TILES-1:0] owned_q,
  input logic [ROW_BITS-1:0] wr_data_q,
  input logic col_rd_valid_q,
  input logic col_wr_valid_q,
  input logic [HB-1:0] col_rd_addr_q,
  input logic [HB-1:0] col_wr_addr_q,
  input logic [HALF_BITS-1:0] col_wr_data_q,
  input logic [HALF_BITS-1:0] col_rd_data,
  input logic [ROW_BITS-1:0] tc_rd_data,

  input logic partition_clk,
  input logic tensor_result_clk,
  input logic collector_read_clk,
  input logic collector_write_clk,
  input logic collector_result_clk
);

  typedef enum int {
    PARTITION_GATE,
    READ_REQUEST_GATE,
    WRITE_REQUEST_GATE,
    COLLECTOR_RESULT_GATE,
    TENSOR_RESULT_GATE,
    GATES
  } gate_t;

  int cycle = -1;
  string where = $sformatf("%m");

  always @(posedge clk) cycle <= cycle + 1;

  initial checkers++;

  function automatic void fail_here(string kind, string text);
    fail(kind, $sformatf("%s cycle %0d: %s", where, cycle, text));
  endfunction

  // registers of the gate table, rebuilt from the pins
  logic [ROWS-1:0] read_select = '0;
  logic [ROWS-1:0] write_select = '0;
  logic [LOCAL_TILES-1:0] owned = '0;
  logic [ROW_BITS-1:0] write_data = '0;
  logic read_valid = 1'b0;
  logic write_valid = 1'b0;
  logic [HB-1:0] read_address = '0;
  logic [HB-1:0] write_address = '0;
  logic [HALF_BITS-1:0] write_half = '0;

  // the registers above hold reset values from the first reset edge on, and the
  // expectations hold one edge later
  logic defined = 1'b0;
  logic checking = 1'b0;

  // array taps
  logic [HALF_ROWS-1:0] half_row_clk;
  logic [HALF_BITS-1:0] half_row_data [HALF_ROWS];

  for (genvar index = 0; index < HALF_ROWS; index++) begin : taps
    assign half_row_clk[index] = half_rows[index].gated_clk;
    assign half_row_data[index] = half_rows[index].data_q;
  end

  // each gated clock toggles a flop of its own, so a changed flop marks a rising edge
  logic partition_toggle = 1'b0;
  logic read_request_toggle = 1'b0;
  logic write_request_toggle = 1'b0;
  logic collector_result_toggle = 1'b0;
  logic tensor_result_toggle = 1'b0;
  logic [GATES-1:0] gate_toggle;
  logic [GATES-1:0] gate_toggle_seen = '0;

  always @(posedge partition_clk) partition_toggle <= !partition_toggle;
  always @(posedge collector_read_clk) read_request_toggle <= !read_request_toggle;
  always @(posedge collector_write_clk) write_request_toggle <= !write_request_toggle;
  always @(posedge collector_result_clk) collector_result_toggle <= !collector_result_toggle;
  always @(posedge tensor_result_clk) tensor_result_toggle <= !tensor_result_toggle;

  assign gate_toggle[PARTITION_GATE] = partition_toggle;
  assign gate_toggle[READ_REQUEST_GATE] = read_request_toggle;
  assign gate_toggle[WRITE_REQUEST_GATE] = write_request_toggle;
  assign gate_toggle[COLLECTOR_RESULT_GATE] = collector_result_toggle;
  assign gate_toggle[TENSOR_RESULT_GATE] = tensor_result_toggle;

  function automatic string gate_name(int gate);
    case (gate)
      PARTITION_GATE: return "partition gate";
      READ_REQUEST_GATE: return "collector read input gate";
      WRITE_REQUEST_GATE: return "collector write input gate";
      COLLECTOR_RESULT_GATE: return "collector read result gate";
      default: return "read result gate";
    endcase
  endfunction

  function automatic logic [ROWS-1:0] tile_rows(logic [LOCAL_TILES-1:0] tiles);
    logic [ROWS-1:0] rows;
    for (int row = 0; row < ROWS; row++) rows[row] = tiles[row / ROWS_PER_TILE];
    return rows;
  endfunction

  function automatic int row_of(logic [ROWS-1:0] select);
    for (int row = 0; row < ROWS; row++) if (select[row]) return row;
    return 0;
  endfunction

  // expectations for the coming edge
  logic [GATES-1:0] expect_open = '0;
  string expect_reason [GATES];
  logic [GATES-1:0] expect_due = '0;
  string due_register [GATES];

  logic [TERMS-1:0] terms;
  logic partition_open;
  logic [GATES-1:0] open_next;
  logic [GATES-1:0] due_next;
  logic [ROWS-1:0] honoured_write;
  logic [ROW_BITS-1:0] tensor_result_next;
  logic [HALF_BITS-1:0] collector_result_next;
  logic pulsed;
  int row;

  assign terms[0] = |sb_owned;
  assign terms[1] = |owned;
  assign terms[2] = sb_busy;
  assign terms[3] = col_rd_valid;
  assign terms[4] = col_wr_valid;
  assign terms[5] = read_valid;
  assign terms[6] = write_valid;
  assign terms[7] = |read_select;
  assign terms[8] = |write_select;
  assign terms[9] = !rst_n;
  assign partition_open = (|terms) || scan_en;

  always @(negedge clk) begin

    // edge just passed
    if (checking) begin
      checked_edges++;
      for (int gate = 0; gate < GATES; gate++) begin
        pulsed = gate_toggle[gate] != gate_toggle_seen[gate];
        if (pulsed && !expect_open[gate])
          fail_here({gate_name(gate), " opened"}, {gate_name(gate), " opened with no enable condition of the gate table"});
        if (!pulsed && expect_open[gate])
          fail_here({gate_name(gate), " closed"}, {gate_name(gate), " stayed closed although ", expect_reason[gate]});
        if (!pulsed && expect_due[gate])
          fail_here({gate_name(gate), " held"},
                    {gate_name(gate), " stayed closed while ", due_register[gate], " had a new value to load"});
      end
    end
    gate_toggle_seen <= gate_toggle;

    // registers the enables are built from
    if (checking) begin
      if (rd_sel_q != read_select)
        fail_here("rd_sel_q", $sformatf("rd_sel_q is %h, the select registered from the pins is %h", rd_sel_q, read_select));
      if (wr_sel_q != write_select)
        fail_here("wr_sel_q", $sformatf("wr_sel_q is %h, the select registered from the pins is %h", wr_sel_q, write_select));
      if (owned_q != owned)
        fail_here("owned_q", $sformatf("owned_q is %b, sb_owned registered is %b", owned_q, owned));
      if ((write_select & tile_rows(owned)) != '0 && wr_data_q != write_data)
        fail_here("wr_data_q", "wr_data_q lost the honoured write presented in the cycle before");
    end

    // enable conditions of the gate table
    if (checking && $countones(terms) == 1)
      for (int term = 0; term < TERMS; term++) if (terms[term]) sole_term[term]++;

    open_next[PARTITION_GATE] = partition_open;
    open_next[READ_REQUEST_GATE] = partition_open && (col_rd_valid || scan_en);
    open_next[WRITE_REQUEST_GATE] = partition_open && (col_wr_valid || scan_en);
    open_next[COLLECTOR_RESULT_GATE] = partition_open && (read_valid || scan_en);
    open_next[TENSOR_RESULT_GATE] = (|read_select) || !rst_n || scan_en;
    expect_open <= open_next;

    expect_reason[PARTITION_GATE] <= "";
    for (int term = TERMS - 1; term >= 0; term--)
      if (terms[term]) expect_reason[PARTITION_GATE] <= $sformatf("%s is set", term_name(term));
    expect_reason[READ_REQUEST_GATE] <= "col_rd_valid is set";
    expect_reason[WRITE_REQUEST_GATE] <= "col_wr_valid is set";
    expect_reason[COLLECTOR_RESULT_GATE] <= "the registered read valid is set";
    expect_reason[TENSOR_RESULT_GATE] <= !rst_n ? "the core reset is asserted" : "rd_sel_q is nonzero";

    // values the gated registers would load
    honoured_write = write_select & tile_rows(owned);
    row = row_of(read_select);
    if (!rst_n) begin
      tensor_result_next = '0;
    end else if (read_select == '0) begin
      tensor_result_next = tc_rd_data;
    end else if (!owned[row / ROWS_PER_TILE]) begin
      tensor_result_next = '0;
    end else if (honoured_write[row]) begin
      tensor_result_next = write_data;
    end else begin
      tensor_result_next = {half_row_data[2 * row + 1], half_row_data[2 * row]};
    end
    collector_result_next = read_valid ? half_row_data[read_address] : col_rd_data;

    due_next[PARTITION_GATE] = (rst_n && (tc_wr_sel & tile_rows(sb_owned)) != '0 && tc_wr_data != wr_data_q)
                            || ((rst_n && col_rd_valid) != col_rd_valid_q)
                            || ((rst_n && col_wr_valid) != col_wr_valid_q);
    due_next[READ_REQUEST_GATE] = col_rd_valid && col_rd_addr != col_rd_addr_q;
    due_next[WRITE_REQUEST_GATE] = col_wr_valid && (col_wr_addr != col_wr_addr_q || col_wr_data != col_wr_data_q);
    due_next[COLLECTOR_RESULT_GATE] = collector_result_next != col_rd_data;
    due_next[TENSOR_RESULT_GATE] = tensor_result_next != tc_rd_data;
    expect_due <= due_next;
    due_register[PARTITION_GATE] <= "wr_data_q or a collector valid";
    due_register[READ_REQUEST_GATE] <= "the collector read address";
    due_register[WRITE_REQUEST_GATE] <= "the collector write address or data";
    due_register[COLLECTOR_RESULT_GATE] <= "col_rd_data";
    due_register[TENSOR_RESULT_GATE] <= "tc_rd_data";

    // registers for the coming edge
    read_select <= rst_n ? tc_rd_sel : '0;
    write_select <= rst_n ? tc_wr_sel : '0;
    owned <= rst_n ? sb_owned : '0;
    write_data <= tc_wr_data;
    read_valid <= rst_n && col_rd_valid;
    write_valid <= rst_n && col_wr_valid;
    if (col_rd_valid) read_address <= col_rd_addr;
    if (col_wr_valid) begin
      write_address <= col_wr_addr;
      write_half <= col_wr_data;
    end
    defined <= defined || !rst_n;
    checking <= defined;
  end

  // half-row gates
  for (genvar index = 0; index < HALF_ROWS; index++) begin : half_row_checks
    localparam int ROW = index / 2;
    localparam int HALF = index % 2;

    logic toggle = 1'b0;
    logic toggle_seen = 1'b0;
    logic open_expected = 1'b0;
    logic load_expected = 1'b0;
    logic row_write;
    logic collector_write;
    logic [HALF_BITS-1:0] next_value;

    always @(posedge half_row_clk[index]) toggle <= !toggle;

    always @(negedge clk) begin
      if (checking) begin
        if (toggle != toggle_seen && !open_expected)
          fail_here("half-row gate opened",
                    $sformatf("half-row %0d gate opened with neither an honoured write to row %0d nor a collector write", index, ROW));
        if (toggle == toggle_seen && open_expected)
          fail_here("half-row gate closed", $sformatf("half-row %0d gate stayed closed although a write to it is due", index));
        if (toggle == toggle_seen && load_expected)
          fail_here("half-row gate held", $sformatf("half-row %0d gate stayed closed while it had a new value to load", index));
      end
      toggle_seen <= toggle;

      row_write = write_select[ROW] && owned[ROW / ROWS_PER_TILE];
      collector_write = write_valid && write_address == HB'(index);
      next_value = row_write ? write_data[HALF*HALF_BITS +: HALF_BITS] : collector_write ? write_half : half_row_data[index];
      open_expected <= (row_write || collector_write || scan_en) && partition_open;
      load_expected <= next_value != half_row_data[index];
    end
  end

endmodule
