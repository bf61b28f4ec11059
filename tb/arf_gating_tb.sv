module arf_gating_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import arf_pkg::*;
  import arf_gating_pkg::*;

  typedef enum int {
    TRAFFIC_NONE,
    TRAFFIC_FULL,
    TRAFFIC_STRAY,
    TRAFFIC_EVERY
  } traffic_t;

  // clocks, resets and test inputs
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_out;

  // tensor ports
  logic [ROWS-1:0] tc_rd_sel [PARTITIONS] = '{default: '0};
  logic [ROW_BITS-1:0] tc_rd_data [PARTITIONS];
  logic [ROWS-1:0] tc_wr_sel [PARTITIONS] = '{default: '0};
  logic [ROW_BITS-1:0] tc_wr_data [PARTITIONS] = '{default: '0};
  logic tc_acq_valid [PARTITIONS] = '{default: 1'b0};
  logic [TB-1:0] tc_acq_tile [PARTITIONS] = '{default: '0};
  logic tc_acq_grant [PARTITIONS];
  logic tc_rel_valid [PARTITIONS] = '{default: 1'b0};
  logic [TB-1:0] tc_rel_tile [PARTITIONS] = '{default: '0};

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
    .paddr(12'h000),
    .psel(1'b0),
    .penable(1'b0),
    .pwrite(1'b0),
    .pwdata(32'h0),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_clk(1'b0),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  bind arf_partition arf_gating_checker gating_check (.*);

  always #0.5 clk = ~clk;
  always #5.0 pclk = ~pclk;

  int cycle = -1;
  event driven;

  always @(posedge clk) cycle <= cycle + 1;

  // core reset plan: rst_n is low in cycles reset_from to reset_to-1
  int reset_from = 0;
  int reset_to = 8;

  // tensor agents
  traffic_t traffic [PARTITIONS] = '{default: TRAFFIC_NONE};
  logic [LOCAL_TILES-1:0] owned [PARTITIONS] = '{default: '0};
  int acquire_wanted [PARTITIONS] = '{default: -1};
  int acquire_raised [PARTITIONS] = '{default: 0};
  int release_at [PARTITIONS] = '{default: -1};
  int release_tile [PARTITIONS] = '{default: 0};

  // collector agents
  typedef struct {
    bit load;
    int tile;
  } command_t;

  command_t command_queue [$];
  logic [ROW_BITS-1:0] word_queue [$];
  bit word_presented = 1'b0;
  int word_gap_percent = 0;
  int read_ready_percent = 100;
  int drained_words = 0;
  int loaded_words = 0;

  function automatic int random_below(int limit);
    return $urandom_range(limit - 1, 0);
  endfunction

  function automatic logic [ROW_BITS-1:0] random_row();
    logic [ROW_BITS-1:0] value;
    for (int word = 0; word < ROW_BITS / 32; word++) value[32*word +: 32] = $urandom;
    return value;
  endfunction

  function automatic int owned_row(int p);
    int rows [$];
    for (int j = 0; j < LOCAL_TILES; j++)
      if (owned[p][j]) for (int r = 0; r < ROWS_PER_TILE; r++) rows.push_back(ROWS_PER_TILE * j + r);
    return (rows.size() == 0) ? -1 : rows[random_below(rows.size())];
  endfunction

  // drivers, 100 ps after each rising edge, when the outputs of the cycle have settled

  function automatic void drive_tensor(int p);
    int read_row = -1;
    int write_row = -1;
    case (traffic[p])
      TRAFFIC_FULL: begin
        write_row = owned_row(p);
        read_row = (random_below(4) == 0) ? write_row : owned_row(p);
      end
      TRAFFIC_STRAY: begin
        if (random_below(100) < 30) read_row = random_below(ROWS);
        if (random_below(100) < 20) write_row = random_below(ROWS);
      end
      TRAFFIC_EVERY: begin
        read_row = random_below(ROWS);
        if (random_below(2) == 0) write_row = random_below(ROWS);
      end
      default: ;
    endcase
    tc_rd_sel[p] = (read_row >= 0) ? ROWS'(1) << read_row : '0;
    tc_wr_sel[p] = (write_row >= 0) ? ROWS'(1) << write_row : '0;
    tc_wr_data[p] = random_row();
  endfunction

  // the level is held up to and including the cycle of the grant
  function automatic void drive_acquire(int p);
    tc_acq_valid[p] = acquire_wanted[p] >= 0;
    if (acquire_wanted[p] < 0) return;
    tc_acq_tile[p] = TB'(acquire_wanted[p]);
    if (tc_acq_grant[p] && cycle > acquire_raised[p]) begin
      owned[p][acquire_wanted[p]] = 1'b1;
      acquire_wanted[p] = -1;
    end
  endfunction

  function automatic void drive_release(int p);
    tc_rel_valid[p] = release_at[p] == cycle;
    if (release_at[p] != cycle) return;
    tc_rel_tile[p] = TB'(release_tile[p]);
    owned[p][release_tile[p]] = 1'b0;
    release_at[p] = -1;
  endfunction

  function automatic void drive_collector();
    vrf_cmd_valid = command_queue.size() > 0;
    if (vrf_cmd_valid) begin
      vrf_cmd_op = command_queue[0].load ? CMD_LOAD : CMD_DRAIN;
      vrf_cmd_tile = TILE_BITS'(command_queue[0].tile);
      vrf_cmd_vreg = 8'(random_below(256));
      if (vrf_cmd_ready) void'(command_queue.pop_front());
    end

    vrf_rd_ready = random_below(100) < read_ready_percent;

    if (!word_presented && word_queue.size() > 0 && random_below(100) >= word_gap_percent) word_presented = 1'b1;
    vrf_wr_valid = word_presented;
    if (word_presented) vrf_wr_data = word_queue[0];
    if (word_presented && vrf_wr_ready) begin
      void'(word_queue.pop_front());
      word_presented = 1'b0;
      loaded_words++;
    end
  endfunction

  always @(negedge clk) if (vrf_rd_valid && vrf_rd_ready) drained_words++;

  initial begin
    forever begin
      @(posedge clk);
      #0.1;
      rst_n = !(cycle >= reset_from && cycle < reset_to);
      presetn = cycle >= 4;
      for (int p = 0; p < PARTITIONS; p++) begin
        drive_acquire(p);
        drive_release(p);
        drive_tensor(p);
      end
      drive_collector();
      -> driven;
    end
  end

  // scenario steps

  task automatic wait_cycles(int count);
    repeat (count) @(driven);
  endtask

  task automatic wait_until(int target);
    while (cycle < target) @(driven);
  endtask

  function automatic void set_traffic(int partition_mask, traffic_t kind);
    for (int p = 0; p < PARTITIONS; p++) if (partition_mask[p]) traffic[p] = kind;
  endfunction

  task automatic acquire(int partition_mask, int tile);
    int limit = cycle + 400;
    bit waiting = 1'b1;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (!partition_mask[p]) continue;
      acquire_wanted[p] = tile;
      acquire_raised[p] = cycle + 1;
    end
    while (waiting && cycle < limit) begin
      @(driven);
      waiting = 1'b0;
      for (int p = 0; p < PARTITIONS; p++) if (acquire_wanted[p] >= 0) waiting = 1'b1;
    end
    if (waiting) fail("acquire", $sformatf("cycle %0d: an acquire of local tile %0d was never granted", cycle, tile));
  endtask

  // one partition after another, so that the partition gates close at different cycles
  task automatic give_back(int partition_mask, int tile);
    for (int p = 0; p < PARTITIONS; p++) begin
      if (!partition_mask[p]) continue;
      release_at[p] = cycle + 1;
      release_tile[p] = tile;
      wait_cycles(2);
    end
  endtask

  function automatic void post_command(bit load, int tile);
    command_t entry;
    entry.load = load;
    entry.tile = tile;
    command_queue.push_back(entry);
    if (load) for (int k = 0; k < 4; k++) word_queue.push_back(random_row());
  endfunction

  function automatic bit collector_busy();
    for (int t = 0; t < TILES; t++)
      if (dut.tile_state[2*t +: 2] == TILE_DRAINING || dut.tile_state[2*t +: 2] == TILE_LOADING) return 1'b1;
    return command_queue.size() > 0 || word_queue.size() > 0 || vrf_rd_valid;
  endfunction

  task automatic wait_collector_idle();
    int limit = cycle + 3000;
    int calm = 0;
    while (calm < 8 && cycle < limit) begin
      @(driven);
      calm = collector_busy() ? 0 : calm + 1;
    end
    if (calm < 8) fail("collector", $sformatf("cycle %0d: the collector never became idle", cycle));
  endtask

  // the tensor cores and the vrf share the core reset and drop their work
  function automatic void agents_reset();
    command_queue.delete();
    word_queue.delete();
    word_presented = 1'b0;
    for (int p = 0; p < PARTITIONS; p++) begin
      owned[p] = '0;
      acquire_wanted[p] = -1;
      release_at[p] = -1;
    end
  endfunction

  int order [$];

  initial begin
    // start-up reset with reads in every cycle
    set_traffic('hff, TRAFFIC_EVERY);
    wait_cycles(reset_to + 4);
    set_traffic('hff, TRAFFIC_NONE);
    wait_cycles(16);

    // stray reads and writes with no tile owned
    set_traffic('hff, TRAFFIC_STRAY);
    wait_cycles(40);
    set_traffic('hff, TRAFFIC_NONE);
    wait_cycles(12);

    // full-rate tensor traffic on owned tiles from the cycle of the grant
    for (int j = 0; j < LOCAL_TILES; j++) begin
      set_traffic('hff, TRAFFIC_FULL);
      acquire('hff, j);
      wait_cycles(30);
      give_back('h0f, j);
      set_traffic('h0f, TRAFFIC_NONE);
      set_traffic('hf0, TRAFFIC_STRAY);
      give_back('hf0, j);
      wait_cycles(4);
      set_traffic('hff, TRAFFIC_NONE);
      wait_cycles(10);
    end

    // every tile loaded and drained, with gaps between words and read back-pressure
    word_gap_percent = 30;
    read_ready_percent = 70;
    for (int t = 0; t < TILES; t++) begin
      post_command(1'b1, t);
      post_command(1'b0, t);
    end
    wait_collector_idle();

    // loads whose words come slowly, which leave sb_busy alone on the partition gate
    word_gap_percent = 85;
    for (int t = 2; t < TILES; t += 5) post_command(1'b1, t);
    wait_collector_idle();
    word_gap_percent = 0;
    read_ready_percent = 100;
    for (int t = TILES - 1; t >= 0; t--) post_command(1'b0, t);
    wait_collector_idle();

    // the collector on tiles 0 and 2 beside tensor traffic on tile 1
    set_traffic('hff, TRAFFIC_FULL);
    acquire('hff, 1);
    word_gap_percent = 20;
    read_ready_percent = 80;
    order.delete();
    for (int p = 0; p < PARTITIONS; p++) begin
      order.push_back(p * LOCAL_TILES);
      order.push_back(p * LOCAL_TILES + 2);
    end
    order.shuffle();
    foreach (order[i]) post_command(random_below(2) == 1, order[i]);
    wait_collector_idle();
    set_traffic('hff, TRAFFIC_NONE);
    give_back('hff, 1);
    wait_cycles(12);

    // core reset in mid-drain, mid-load and mid-traffic, with reads in every cycle of it
    set_traffic('hf0, TRAFFIC_FULL);
    acquire('hf0, 0);
    for (int p = 0; p < 4; p++) begin
      post_command(1'b0, p * LOCAL_TILES + 1);
      post_command(1'b1, p * LOCAL_TILES + 2);
    end
    wait_cycles(14);
    set_traffic('hff, TRAFFIC_EVERY);
    reset_from = cycle + 2;
    reset_to = reset_from + 8;
    wait_until(reset_from);
    agents_reset();
    wait_until(reset_to + 2);

    // first normal cycle: a command and an acquire
    set_traffic('hff, TRAFFIC_NONE);
    post_command(1'b0, 4);
    set_traffic('h08, TRAFFIC_FULL);
    acquire('h08, 0);
    wait_collector_idle();
    set_traffic('h08, TRAFFIC_NONE);
    give_back('h08, 0);
    wait_cycles(20);

    report();
    $finish;
  end

  // sb_busy and sb_owned are registered decodes of the tile states
  logic [PARTITIONS-1:0] busy_expected = '0;
  logic [PARTITIONS-1:0][LOCAL_TILES-1:0] owned_expected = '0;
  logic decode_checking = 1'b0;
  logic [PARTITIONS-1:0] busy_next;
  logic [PARTITIONS-1:0][LOCAL_TILES-1:0] owned_next;
  logic [1:0] state;

  always @(negedge clk) begin
    if (decode_checking) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        if (dut.sb_busy[p] != busy_expected[p])
          fail("sb_busy", $sformatf("cycle %0d: sb_busy of partition %0d is %0d, but the tile states of the cycle before give %0d",
                         cycle, p, dut.sb_busy[p], busy_expected[p]));
        if (dut.sb_owned[p] != owned_expected[p])
          fail("sb_owned", $sformatf("cycle %0d: sb_owned of partition %0d is %b, but the tile states of the cycle before give %b",
                         cycle, p, dut.sb_owned[p], owned_expected[p]));
      end
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      busy_next[p] = 1'b0;
      for (int j = 0; j < LOCAL_TILES; j++) begin
        state = dut.tile_state[2 * (p * LOCAL_TILES + j) +: 2];
        owned_next[p][j] = dut.core_rst_n && state == TILE_OWNED;
        if (dut.core_rst_n && (state == TILE_DRAINING || state == TILE_LOADING)) busy_next[p] = 1'b1;
      end
    end
    busy_expected <= busy_next;
    owned_expected <= owned_next;
    if (!dut.core_rst_n) decode_checking <= 1'b1;
  end

  // the run must have reached every situation the checks are there for
  function automatic void report();
    string line = "";
    for (int term = 0; term < TERMS; term++) line = {line, $sformatf(" %s %0d", term_name(term), sole_term[term])};
    $display("gating: %0d cycles, %0d partition edges checked, %0d words drained, %0d words loaded", cycle, checked_edges,
             drained_words, loaded_words);
    $display("gating: cycles with a single enable condition:%s", line);
    if (checkers != PARTITIONS) fail("coverage", $sformatf("%0d gating checkers bound, expected %0d", checkers, PARTITIONS));
    if (checked_edges < 1000 * PARTITIONS) fail("coverage", $sformatf("only %0d partition edges checked", checked_edges));
    // the collector valids at the pins always come with sb_busy, so they are never alone
    for (int term = 0; term < TERMS; term++)
      if (term != 3 && term != 4 && sole_term[term] == 0)
        fail("coverage", $sformatf("no cycle had %s as the only enable condition of a partition gate", term_name(term)));
    if (failures == 0) $display("GATING_BENCH PASS");
    else $display("GATING_BENCH FAIL %0d failures in all", failures);
  endfunction

  initial begin
    #20000;
    fail("watchdog", "watchdog: the run did not finish in 20 us");
    $finish;
  end

endmodule
