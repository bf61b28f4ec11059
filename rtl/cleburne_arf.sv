module cleburne_arf
  import arf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [ROWS-1:0] tc0_rd_sel,
  output logic [ROW_BITS-1:0] tc0_rd_data,
  input  logic [ROWS-1:0] tc0_wr_sel,
  input  logic [ROW_BITS-1:0] tc0_wr_data,
  input  logic tc0_acq_valid,
  input  logic [TB-1:0] tc0_acq_tile,
  output logic tc0_acq_grant,
  input  logic tc0_rel_valid,
  input  logic [TB-1:0] tc0_rel_tile,

  input  logic [ROWS-1:0] tc1_rd_sel,
  output logic [ROW_BITS-1:0] tc1_rd_data,
  input  logic [ROWS-1:0] tc1_wr_sel,
  input  logic [ROW_BITS-1:0] tc1_wr_data,
  input  logic tc1_acq_valid,
  input  logic [TB-1:0] tc1_acq_tile,
  output logic tc1_acq_grant,
  input  logic tc1_rel_valid,
  input  logic [TB-1:0] tc1_rel_tile,

  input  logic [ROWS-1:0] tc2_rd_sel,
  output logic [ROW_BITS-1:0] tc2_rd_data,
  input  logic [ROWS-1:0] tc2_wr_sel,
  input  logic [ROW_BITS-1:0] tc2_wr_data,
  input  logic tc2_acq_valid,
  input  logic [TB-1:0] tc2_acq_tile,
  output logic tc2_acq_grant,
  input  logic tc2_rel_valid,
  input  logic [TB-1:0] tc2_rel_tile,

  input  logic [ROWS-1:0] tc3_rd_sel,
  output logic [ROW_BITS-1:0] tc3_rd_data,
  input  logic [ROWS-1:0] tc3_wr_sel,
  input  logic [ROW_BITS-1:0] tc3_wr_data,
  input  logic tc3_acq_valid,
  input  logic [TB-1:0] tc3_acq_tile,
  output logic tc3_acq_grant,
  input  logic tc3_rel_valid,
  input  logic [TB-1:0] tc3_rel_tile,

  input  logic [ROWS-1:0] tc4_rd_sel,
  output logic [ROW_BITS-1:0] tc4_rd_data,
  input  logic [ROWS-1:0] tc4_wr_sel,
  input  logic [ROW_BITS-1:0] tc4_wr_data,
  input  logic tc4_acq_valid,
  input  logic [TB-1:0] tc4_acq_tile,
  output logic tc4_acq_grant,
  input  logic tc4_rel_valid,
  input  logic [TB-1:0] tc4_rel_tile,

  input  logic [ROWS-1:0] tc5_rd_sel,
  output logic [ROW_BITS-1:0] tc5_rd_data,
  input  logic [ROWS-1:0] tc5_wr_sel,
  input  logic [ROW_BITS-1:0] tc5_wr_data,
  input  logic tc5_acq_valid,
  input  logic [TB-1:0] tc5_acq_tile,
  output logic tc5_acq_grant,
  input  logic tc5_rel_valid,
  input  logic [TB-1:0] tc5_rel_tile,

  input  logic [ROWS-1:0] tc6_rd_sel,
  output logic [ROW_BITS-1:0] tc6_rd_data,
  input  logic [ROWS-1:0] tc6_wr_sel,
  input  logic [ROW_BITS-1:0] tc6_wr_data,
  input  logic tc6_acq_valid,
  input  logic [TB-1:0] tc6_acq_tile,
  output logic tc6_acq_grant,
  input  logic tc6_rel_valid,
  input  logic [TB-1:0] tc6_rel_tile,

  input  logic [ROWS-1:0] tc7_rd_sel,
  output logic [ROW_BITS-1:0] tc7_rd_data,
  input  logic [ROWS-1:0] tc7_wr_sel,
  input  logic [ROW_BITS-1:0] tc7_wr_data,
  input  logic tc7_acq_valid,
  input  logic [TB-1:0] tc7_acq_tile,
  output logic tc7_acq_grant,
  input  logic tc7_rel_valid,
  input  logic [TB-1:0] tc7_rel_tile,

  input  logic vrf_cmd_valid,
  output logic vrf_cmd_ready,
  input  logic vrf_cmd_op,
  input  logic [TILE_BITS-1:0] vrf_cmd_tile,
  input  logic [7:0] vrf_cmd_vreg,

  output logic vrf_rd_valid,
  input  logic vrf_rd_ready,
  output logic [ROW_BITS-1:0] vrf_rd_data,
  output logic [7:0] vrf_rd_vreg,

  input  logic vrf_wr_valid,
  output logic vrf_wr_ready,
  input  logic [ROW_BITS-1:0] vrf_wr_data,

  input  logic pclk,
  input  logic presetn,
  input  logic [11:0] paddr,
  input  logic psel,
  input  logic penable,
  input  logic pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,

  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int ERROR_BITS = 3 * PARTITIONS + 1;

  // clocks and resets
  logic core_clk;
  logic apb_clk;
  logic core_rst_n;
  logic apb_rst_n;

  arf_clock_mux u_core_clock_mux (
    .func_clk(clk),
    .test_clk(scan_clk),
    .select_test(test_mode),
    .clk_out(core_clk)
  );

  arf_clock_mux u_apb_clock_mux (
    .func_clk(pclk),
    .test_clk(scan_clk),
    .select_test(test_mode),
    .clk_out(apb_clk)
  );

  arf_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .reset_n_in(rst_n),
    .reset_n_out(core_rst_n)
  );

  arf_reset_sync u_apb_reset_sync (
    .clk(apb_clk),
    .reset_n_in(presetn),
    .reset_n_out(apb_rst_n)
  );

  // partitions
  // chain k runs through partition k and then partition k+4, the top logic chain is stitched after synthesis
  logic [PARTITIONS-1:0] col_rd_valid;
  logic [PARTITIONS-1:0][HB-1:0] col_rd_addr;
  logic [PARTITIONS-1:0][HALF_BITS-1:0] col_rd_data;
  logic [PARTITIONS-1:0] col_wr_valid;
  logic [PARTITIONS-1:0][HB-1:0] col_wr_addr;
  logic [PARTITIONS-1:0][HALF_BITS-1:0] col_wr_data;
  logic [PARTITIONS-1:0] sb_acq_valid;
  logic [PARTITIONS-1:0][TB-1:0] sb_acq_tile;
  logic [PARTITIONS-1:0] sb_acq_grant;
  logic [PARTITIONS-1:0] sb_rel_valid;
  logic [PARTITIONS-1:0][TB-1:0] sb_rel_tile;
  logic [PARTITIONS-1:0][LOCAL_TILES-1:0] sb_owned;
  logic [PARTITIONS-1:0] sb_busy;
  logic [PARTITIONS-1:0] sb_error;
  logic [3:0] scan_link;

  arf_partition u_partition0 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[0]),
    .scan_out(scan_link[0]),
    .tc_rd_sel(tc0_rd_sel),
    .tc_rd_data(tc0_rd_data),
    .tc_wr_sel(tc0_wr_sel),
    .tc_wr_data(tc0_wr_data),
    .tc_acq_valid(tc0_acq_valid),
    .tc_acq_tile(tc0_acq_tile),
    .tc_acq_grant(tc0_acq_grant),
    .tc_rel_valid(tc0_rel_valid),
    .tc_rel_tile(tc0_rel_tile),
    .col_rd_valid(col_rd_valid[0]),
    .col_rd_addr(col_rd_addr[0]),
    .col_rd_data(col_rd_data[0]),
    .col_wr_valid(col_wr_valid[0]),
    .col_wr_addr(col_wr_addr[0]),
    .col_wr_data(col_wr_data[0]),
    .sb_acq_valid(sb_acq_valid[0]),
    .sb_acq_tile(sb_acq_tile[0]),
    .sb_acq_grant(sb_acq_grant[0]),
    .sb_rel_valid(sb_rel_valid[0]),
    .sb_rel_tile(sb_rel_tile[0]),
    .sb_owned(sb_owned[0]),
    .sb_busy(sb_busy[0]),
    .sb_error(sb_error[0])
  );

  arf_partition u_partition1 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[1]),
    .scan_out(scan_link[1]),
    .tc_rd_sel(tc1_rd_sel),
    .tc_rd_data(tc1_rd_data),
    .tc_wr_sel(tc1_wr_sel),
    .tc_wr_data(tc1_wr_data),
    .tc_acq_valid(tc1_acq_valid),
    .tc_acq_tile(tc1_acq_tile),
    .tc_acq_grant(tc1_acq_grant),
    .tc_rel_valid(tc1_rel_valid),
    .tc_rel_tile(tc1_rel_tile),
    .col_rd_valid(col_rd_valid[1]),
    .col_rd_addr(col_rd_addr[1]),
    .col_rd_data(col_rd_data[1]),
    .col_wr_valid(col_wr_valid[1]),
    .col_wr_addr(col_wr_addr[1]),
    .col_wr_data(col_wr_data[1]),
    .sb_acq_valid(sb_acq_valid[1]),
    .sb_acq_tile(sb_acq_tile[1]),
    .sb_acq_grant(sb_acq_grant[1]),
    .sb_rel_valid(sb_rel_valid[1]),
    .sb_rel_tile(sb_rel_tile[1]),
    .sb_owned(sb_owned[1]),
    .sb_busy(sb_busy[1]),
    .sb_error(sb_error[1])
  );

  arf_partition u_partition2 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[2]),
    .scan_out(scan_link[2]),
    .tc_rd_sel(tc2_rd_sel),
    .tc_rd_data(tc2_rd_data),
    .tc_wr_sel(tc2_wr_sel),
    .tc_wr_data(tc2_wr_data),
    .tc_acq_valid(tc2_acq_valid),
    .tc_acq_tile(tc2_acq_tile),
    .tc_acq_grant(tc2_acq_grant),
    .tc_rel_valid(tc2_rel_valid),
    .tc_rel_tile(tc2_rel_tile),
    .col_rd_valid(col_rd_valid[2]),
    .col_rd_addr(col_rd_addr[2]),
    .col_rd_data(col_rd_data[2]),
    .col_wr_valid(col_wr_valid[2]),
    .col_wr_addr(col_wr_addr[2]),
    .col_wr_data(col_wr_data[2]),
    .sb_acq_valid(sb_acq_valid[2]),
    .sb_acq_tile(sb_acq_tile[2]),
    .sb_acq_grant(sb_acq_grant[2]),
    .sb_rel_valid(sb_rel_valid[2]),
    .sb_rel_tile(sb_rel_tile[2]),
    .sb_owned(sb_owned[2]),
    .sb_busy(sb_busy[2]),
    .sb_error(sb_error[2])
  );

  arf_partition u_partition3 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[3]),
    .scan_out(scan_link[3]),
    .tc_rd_sel(tc3_rd_sel),
    .tc_rd_data(tc3_rd_data),
    .tc_wr_sel(tc3_wr_sel),
    .tc_wr_data(tc3_wr_data),
    .tc_acq_valid(tc3_acq_valid),
    .tc_acq_tile(tc3_acq_tile),
    .tc_acq_grant(tc3_acq_grant),
    .tc_rel_valid(tc3_rel_valid),
    .tc_rel_tile(tc3_rel_tile),
    .col_rd_valid(col_rd_valid[3]),
    .col_rd_addr(col_rd_addr[3]),
    .col_rd_data(col_rd_data[3]),
    .col_wr_valid(col_wr_valid[3]),
    .col_wr_addr(col_wr_addr[3]),
    .col_wr_data(col_wr_data[3]),
    .sb_acq_valid(sb_acq_valid[3]),
    .sb_acq_tile(sb_acq_tile[3]),
    .sb_acq_grant(sb_acq_grant[3]),
    .sb_rel_valid(sb_rel_valid[3]),
    .sb_rel_tile(sb_rel_tile[3]),
    .sb_owned(sb_owned[3]),
    .sb_busy(sb_busy[3]),
    .sb_error(sb_error[3])
  );

  arf_partition u_partition4 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_link[0]),
    .scan_out(scan_out[0]),
    .tc_rd_sel(tc4_rd_sel),
    .tc_rd_data(tc4_rd_data),
    .tc_wr_sel(tc4_wr_sel),
    .tc_wr_data(tc4_wr_data),
    .tc_acq_valid(tc4_acq_valid),
    .tc_acq_tile(tc4_acq_tile),
    .tc_acq_grant(tc4_acq_grant),
    .tc_rel_valid(tc4_rel_valid),
    .tc_rel_tile(tc4_rel_tile),
    .col_rd_valid(col_rd_valid[4]),
    .col_rd_addr(col_rd_addr[4]),
    .col_rd_data(col_rd_data[4]),
    .col_wr_valid(col_wr_valid[4]),
    .col_wr_addr(col_wr_addr[4]),
    .col_wr_data(col_wr_data[4]),
    .sb_acq_valid(sb_acq_valid[4]),
    .sb_acq_tile(sb_acq_tile[4]),
    .sb_acq_grant(sb_acq_grant[4]),
    .sb_rel_valid(sb_rel_valid[4]),
    .sb_rel_tile(sb_rel_tile[4]),
    .sb_owned(sb_owned[4]),
    .sb_busy(sb_busy[4]),
    .sb_error(sb_error[4])
  );

  arf_partition u_partition5 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_link[1]),
    .scan_out(scan_out[1]),
    .tc_rd_sel(tc5_rd_sel),
    .tc_rd_data(tc5_rd_data),
    .tc_wr_sel(tc5_wr_sel),
    .tc_wr_data(tc5_wr_data),
    .tc_acq_valid(tc5_acq_valid),
    .tc_acq_tile(tc5_acq_tile),
    .tc_acq_grant(tc5_acq_grant),
    .tc_rel_valid(tc5_rel_valid),
    .tc_rel_tile(tc5_rel_tile),
    .col_rd_valid(col_rd_valid[5]),
    .col_rd_addr(col_rd_addr[5]),
    .col_rd_data(col_rd_data[5]),
    .col_wr_valid(col_wr_valid[5]),
    .col_wr_addr(col_wr_addr[5]),
    .col_wr_data(col_wr_data[5]),
    .sb_acq_valid(sb_acq_valid[5]),
    .sb_acq_tile(sb_acq_tile[5]),
    .sb_acq_grant(sb_acq_grant[5]),
    .sb_rel_valid(sb_rel_valid[5]),
    .sb_rel_tile(sb_rel_tile[5]),
    .sb_owned(sb_owned[5]),
    .sb_busy(sb_busy[5]),
    .sb_error(sb_error[5])
  );

  arf_partition u_partition6 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_link[2]),
    .scan_out(scan_out[2]),
    .tc_rd_sel(tc6_rd_sel),
    .tc_rd_data(tc6_rd_data),
    .tc_wr_sel(tc6_wr_sel),
    .tc_wr_data(tc6_wr_data),
    .tc_acq_valid(tc6_acq_valid),
    .tc_acq_tile(tc6_acq_tile),
    .tc_acq_grant(tc6_acq_grant),
    .tc_rel_valid(tc6_rel_valid),
    .tc_rel_tile(tc6_rel_tile),
    .col_rd_valid(col_rd_valid[6]),
    .col_rd_addr(col_rd_addr[6]),
    .col_rd_data(col_rd_data[6]),
    .col_wr_valid(col_wr_valid[6]),
    .col_wr_addr(col_wr_addr[6]),
    .col_wr_data(col_wr_data[6]),
    .sb_acq_valid(sb_acq_valid[6]),
    .sb_acq_tile(sb_acq_tile[6]),
    .sb_acq_grant(sb_acq_grant[6]),
    .sb_rel_valid(sb_rel_valid[6]),
    .sb_rel_tile(sb_rel_tile[6]),
    .sb_owned(sb_owned[6]),
    .sb_busy(sb_busy[6]),
    .sb_error(sb_error[6])
  );

  arf_partition u_partition7 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_link[3]),
    .scan_out(scan_out[3]),
    .tc_rd_sel(tc7_rd_sel),
    .tc_rd_data(tc7_rd_data),
    .tc_wr_sel(tc7_wr_sel),
    .tc_wr_data(tc7_wr_data),
    .tc_acq_valid(tc7_acq_valid),
    .tc_acq_tile(tc7_acq_tile),
    .tc_acq_grant(tc7_acq_grant),
    .tc_rel_valid(tc7_rel_valid),
    .tc_rel_tile(tc7_rel_tile),
    .col_rd_valid(col_rd_valid[7]),
    .col_rd_addr(col_rd_addr[7]),
    .col_rd_data(col_rd_data[7]),
    .col_wr_valid(col_wr_valid[7]),
    .col_wr_addr(col_wr_addr[7]),
    .col_wr_data(col_wr_data[7]),
    .sb_acq_valid(sb_acq_valid[7]),
    .sb_acq_tile(sb_acq_tile[7]),
    .sb_acq_grant(sb_acq_grant[7]),
    .sb_rel_valid(sb_rel_valid[7]),
    .sb_rel_tile(sb_rel_tile[7]),
    .sb_owned(sb_owned[7]),
    .sb_busy(sb_busy[7]),
    .sb_error(sb_error[7])
  );

  assign scan_out[4] = 1'b0;

  // scoreboard
  logic drain_room;
  logic load_room;
  logic drain_take;
  logic load_take;
  logic take_discard;
  logic [PB-1:0] take_partition;
  logic [TB-1:0] take_local;
  logic [7:0] take_vreg;
  logic drain_done;
  logic [PB-1:0] drain_done_partition;
  logic [TB-1:0] drain_done_local;
  logic load_done;
  logic [PB-1:0] load_done_partition;
  logic [TB-1:0] load_done_local;
  logic [2*TILES-1:0] tile_state;
  logic command_error;
  logic [PARTITIONS-1:0] release_error;
  logic [PARTITIONS-1:0] acquire_error;

  arf_scoreboard u_scoreboard (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .vrf_cmd_valid(vrf_cmd_valid),
    .vrf_cmd_ready(vrf_cmd_ready),
    .vrf_cmd_op(vrf_cmd_op),
    .vrf_cmd_tile(vrf_cmd_tile),
    .vrf_cmd_vreg(vrf_cmd_vreg),
    .acquire_valid(sb_acq_valid),
    .acquire_tile(sb_acq_tile),
    .acquire_grant(sb_acq_grant),
    .release_valid(sb_rel_valid),
    .release_tile(sb_rel_tile),
    .owned(sb_owned),
    .busy(sb_busy),
    .drain_room(drain_room),
    .load_room(load_room),
    .drain_take(drain_take),
    .load_take(load_take),
    .take_discard(take_discard),
    .take_partition(take_partition),
    .take_local(take_local),
    .take_vreg(take_vreg),
    .drain_done(drain_done),
    .drain_done_partition(drain_done_partition),
    .drain_done_local(drain_done_local),
    .load_done(load_done),
    .load_done_partition(load_done_partition),
    .load_done_local(load_done_local),
    .tile_state(tile_state),
    .command_error(command_error),
    .release_error(release_error),
    .acquire_error(acquire_error)
  );

  // collector crossbar
  logic [1:0] drain_buffer_free;
  logic reserve;
  logic reserve_buffer;
  logic [7:0] reserve_vreg;
  logic return_valid;
  logic return_buffer;
  logic [2:0] return_slot;
  logic [HALF_BITS-1:0] return_data;
  logic [1:0][3:0] load_word_valid;
  logic load_release;
  logic load_release_buffer;
  logic load_read_buffer;
  logic [2:0] load_read_slot;
  logic [HALF_BITS-1:0] load_read_data;

  arf_crossbar u_crossbar (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .drain_take(drain_take),
    .load_take(load_take),
    .take_discard(take_discard),
    .take_partition(take_partition),
    .take_local(take_local),
    .take_vreg(take_vreg),
    .drain_room(drain_room),
    .load_room(load_room),
    .drain_done(drain_done),
    .drain_done_partition(drain_done_partition),
    .drain_done_local(drain_done_local),
    .load_done(load_done),
    .load_done_partition(load_done_partition),
    .load_done_local(load_done_local),
    .drain_buffer_free(drain_buffer_free),
    .reserve(reserve),
    .reserve_buffer(reserve_buffer),
    .reserve_vreg(reserve_vreg),
    .return_valid(return_valid),
    .return_buffer(return_buffer),
    .return_slot(return_slot),
    .return_data(return_data),
    .load_word_valid(load_word_valid),
    .load_release(load_release),
    .load_release_buffer(load_release_buffer),
    .load_read_buffer(load_read_buffer),
    .load_read_slot(load_read_slot),
    .load_read_data(load_read_data),
    .col_rd_valid(col_rd_valid),
    .col_rd_addr(col_rd_addr),
    .col_rd_data(col_rd_data),
    .col_wr_valid(col_wr_valid),
    .col_wr_addr(col_wr_addr),
    .col_wr_data(col_wr_data)
  );

  // transposer
  arf_transposer u_transposer (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .reserve(reserve),
    .reserve_buffer(reserve_buffer),
    .reserve_vreg(reserve_vreg),
    .drain_buffer_free(drain_buffer_free),
    .return_valid(return_valid),
    .return_buffer(return_buffer),
    .return_slot(return_slot),
    .return_data(return_data),
    .vrf_rd_valid(vrf_rd_valid),
    .vrf_rd_ready(vrf_rd_ready),
    .vrf_rd_data(vrf_rd_data),
    .vrf_rd_vreg(vrf_rd_vreg),
    .load_take(load_take),
    .load_word_valid(load_word_valid),
    .load_release(load_release),
    .load_release_buffer(load_release_buffer),
    .load_read_buffer(load_read_buffer),
    .load_read_slot(load_read_slot),
    .load_read_data(load_read_data),
    .vrf_wr_valid(vrf_wr_valid),
    .vrf_wr_ready(vrf_wr_ready),
    .vrf_wr_data(vrf_wr_data)
  );

  // status and registers
  logic snapshot_request;
  logic [ERROR_BITS-1:0] clear_mask;
  logic snapshot_acknowledge;
  logic [2*TILES-1:0] snapshot_tile_state;
  logic [ERROR_BITS-1:0] snapshot_error;
  logic [15:0] snapshot_drain_count;
  logic [15:0] snapshot_load_count;

  arf_status #(
    .ERROR_BITS(ERROR_BITS)
  ) u_status (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .access_error(sb_error),
    .release_error(release_error),
    .acquire_error(acquire_error),
    .command_error(command_error),
    .drain_done(drain_done),
    .load_done(load_done),
    .tile_state(tile_state),
    .snapshot_request(snapshot_request),
    .clear_mask(clear_mask),
    .snapshot_acknowledge(snapshot_acknowledge),
    .snapshot_tile_state(snapshot_tile_state),
    .snapshot_error(snapshot_error),
    .snapshot_drain_count(snapshot_drain_count),
    .snapshot_load_count(snapshot_load_count)
  );

  arf_apb_regs #(
    .ERROR_BITS(ERROR_BITS)
  ) u_apb_regs (
    .pclk(apb_clk),
    .rst_n(apb_rst_n),
    .scan_en(scan_en),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .core_rst_n(core_rst_n),
    .snapshot_request(snapshot_request),
    .clear_mask(clear_mask),
    .snapshot_acknowledge(snapshot_acknowledge),
    .snapshot_tile_state(snapshot_tile_state),
    .snapshot_error(snapshot_error),
    .snapshot_drain_count(snapshot_drain_count),
    .snapshot_load_count(snapshot_load_count)
  );

endmodule
