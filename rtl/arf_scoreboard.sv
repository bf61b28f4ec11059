module arf_scoreboard
  import arf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic vrf_cmd_valid,
  output logic vrf_cmd_ready,
  input  logic vrf_cmd_op,
  input  logic [TILE_BITS-1:0] vrf_cmd_tile,
  input  logic [7:0] vrf_cmd_vreg,

  input  logic [PARTITIONS-1:0] acquire_valid,
  input  logic [PARTITIONS-1:0][TB-1:0] acquire_tile,
  output logic [PARTITIONS-1:0] acquire_grant,
  input  logic [PARTITIONS-1:0] release_valid,
  input  logic [PARTITIONS-1:0][TB-1:0] release_tile,
  output logic [PARTITIONS-1:0][LOCAL_TILES-1:0] owned,
  output logic [PARTITIONS-1:0] busy,

  input  logic drain_room,
  input  logic load_room,
  output logic drain_take,
  output logic load_take,
  output logic take_discard,
  output logic [PB-1:0] take_partition,
  output logic [TB-1:0] take_local,
  output logic [7:0] take_vreg,
  input  logic drain_done,
  input  logic [PB-1:0] drain_done_partition,
  input  logic [TB-1:0] drain_done_local,
  input  logic load_done,
  input  logic [PB-1:0] load_done_partition,
  input  logic [TB-1:0] load_done_local,

  output logic [2*TILES-1:0] tile_state,
  output logic command_error,
  output logic [PARTITIONS-1:0] release_error,
  output logic [PARTITIONS-1:0] acquire_error
);

  tile_state_t state [TILES];

  // command register
  logic command_valid;
  logic command_op;
  logic [TILE_BITS-1:0] command_tile;
  logic [7:0] command_vreg;
  logic command_accept;
  logic command_take;
  logic command_pending;
  logic command_clk;

  assign command_accept = vrf_cmd_valid & vrf_cmd_ready;
  assign command_pending = command_accept | (command_valid & ~command_take);

  arf_clock_gate u_command_gate (
    .clk(clk),
    .enable(command_accept),
    .test_enable(scan_en),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_op <= vrf_cmd_op;
    command_tile <= vrf_cmd_tile;
    command_vreg <= vrf_cmd_vreg;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      vrf_cmd_ready <= 1'b0;
    end else begin
      command_valid <= command_pending;
      vrf_cmd_ready <= ~command_pending;
    end
  end

  // per-tile decisions, tile t = p * LOCAL_TILES + j
  logic [TILES-1:0] command_match;
  logic [TILES-1:0] tile_free;
  logic [TILES-1:0] acquire_hit;
  logic [TILES-1:0] release_hit;
  logic [TILES-1:0] drain_hit;
  logic [TILES-1:0] load_hit;
  logic [TILES-1:0] tile_owned;
  logic [TILES-1:0] tile_collector;
  logic [PARTITIONS-1:0] partition_match;
  logic [LOCAL_TILES-1:0] local_match;
  logic [PARTITIONS-1:0] grant_hold1;
  logic [PARTITIONS-1:0] grant_hold2;
  logic [PARTITIONS-1:0] acquire_seen;
  logic [PARTITIONS-1:0] acquire_win;
  logic [PARTITIONS-1:0] partition_busy;

  for (genvar p = 0; p < PARTITIONS; p++) begin : gen_partition
    localparam int FIRST = p * LOCAL_TILES;

    // the core holds its acquire level until it sees the grant, two cycles after the decision, so
    // the level is ignored for three cycles after a grant: a release that reaches the scoreboard
    // before the grant reaches the port would otherwise let the stale level take the tile again
    assign acquire_seen[p] = acquire_valid[p] & ~(acquire_grant[p] | grant_hold1[p] | grant_hold2[p]);
    assign acquire_error[p] = acquire_seen[p] & ({1'b0, acquire_tile[p]} >= (TB + 1)'(LOCAL_TILES));

    for (genvar j = 0; j < LOCAL_TILES; j++) begin : gen_tile
      localparam int T = FIRST + j;

      assign command_match[T] = command_tile == TILE_BITS'(T);
      assign tile_free[T] = state[T] == TILE_FREE;
      assign tile_owned[T] = state[T] == TILE_OWNED;
      assign tile_collector[T] = (state[T] == TILE_DRAINING) | (state[T] == TILE_LOADING);
      assign acquire_hit[T] = acquire_seen[p] & (acquire_tile[p] == TB'(j)) & tile_free[T] & ~(command_take & command_match[T]);
      assign release_hit[T] = release_valid[p] & (release_tile[p] == TB'(j)) & tile_owned[T];
      assign drain_hit[T] = drain_done & (drain_done_partition == PB'(p)) & (drain_done_local == TB'(j)) & (state[T] == TILE_DRAINING);
      assign load_hit[T] = load_done & (load_done_partition == PB'(p)) & (load_done_local == TB'(j)) & (state[T] == TILE_LOADING);
      assign tile_state[2 * T +: 2] = state[T];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          state[T] <= TILE_FREE;
        end else if (command_take & command_match[T] & (command_op == CMD_LOAD)) begin
          state[T] <= TILE_LOADING;
        end else if (command_take & command_match[T]) begin
          state[T] <= TILE_DRAINING;
        end else if (acquire_hit[T]) begin
          state[T] <= TILE_OWNED;
        end else if (release_hit[T] | drain_hit[T] | load_hit[T]) begin
          state[T] <= TILE_FREE;
        end
      end
    end

    assign partition_match[p] = |command_match[FIRST +: LOCAL_TILES];
    assign acquire_win[p] = |acquire_hit[FIRST +: LOCAL_TILES];
    assign release_error[p] = release_valid[p] & ~(|release_hit[FIRST +: LOCAL_TILES]);
    assign partition_busy[p] = |tile_collector[FIRST +: LOCAL_TILES];
  end

  // command tile decode
  for (genvar j = 0; j < LOCAL_TILES; j++) begin : gen_local
    logic [PARTITIONS-1:0] column;

    for (genvar p = 0; p < PARTITIONS; p++) begin : gen_partition
      assign column[p] = command_match[p * LOCAL_TILES + j];
    end

    assign local_match[j] = |column;
  end

  logic command_in_range;
  logic command_tile_free;
  logic command_room;
  logic [PB-1:0] command_partition;
  logic [TB-1:0] command_local;

  always_comb begin
    command_partition = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      command_partition = command_partition | ({PB{partition_match[p]}} & PB'(p));
    end
    command_local = '0;
    for (int j = 0; j < LOCAL_TILES; j++) begin
      command_local = command_local | ({TB{local_match[j]}} & TB'(j));
    end
  end

  assign command_in_range = |command_match;
  assign command_tile_free = |(command_match & tile_free);
  assign command_room = (command_op == CMD_LOAD) ? load_room : drain_room;

  // an out-of-range drain has nothing to wait for, an out-of-range load still needs a buffer for its words
  always_comb begin
    if (command_in_range) begin
      command_take = command_valid & command_tile_free & command_room;
    end else begin
      command_take = command_valid & ((command_op == CMD_DRAIN) | load_room);
    end
  end

  assign drain_take = command_take & command_in_range & (command_op == CMD_DRAIN);
  assign load_take = command_take & (command_op == CMD_LOAD);
  assign take_discard = ~command_in_range;
  assign take_partition = command_partition;
  assign take_local = command_local;
  assign take_vreg = command_vreg;
  assign command_error = command_take & ~command_in_range;

  // grants and partition sideband
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acquire_grant <= '0;
      grant_hold1 <= '0;
      grant_hold2 <= '0;
      owned <= '0;
      busy <= '0;
    end else begin
      acquire_grant <= acquire_win;
      grant_hold1 <= acquire_grant;
      grant_hold2 <= grant_hold1;
      owned <= tile_owned;
      busy <= partition_busy;
    end
  end

endmodule
