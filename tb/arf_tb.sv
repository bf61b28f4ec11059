module arf_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import arf_pkg::*;
  import arf_model_pkg::*;

  localparam int COLLECTOR_TILE = LOCAL_TILES - 1;

  // run options
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.943;
  int high_ps = 471;
  int low_ps = 472;
  int cycle_limit = 6000;
  bit trace = 0;

  // clocks, resets and test inputs
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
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

  // random numbers of the bench's own, so that a reseeded $urandom changes nothing
  arf_random generator = new(1);

  function automatic int random_below(int limit);
    return generator.below(limit);
  endfunction

  function automatic logic [ROW_BITS-1:0] random_row();
    return generator.row();
  endfunction

  arf_model model;
  int cycle = -1;
  real edge_time [HISTORY];
  event sampled;

  // sampled outputs of the current cycle
  bit [PARTITIONS-1:0] seen_grant = '0;
  bit seen_cmd_ready = 1'b0;
  bit seen_wr_ready = 1'b0;

  // core reset plan: rst_n is low in cycles reset_from to reset_to-1
  int reset_from = -1;
  int reset_to = 12;

  // acquire agent
  typedef struct packed {
    int partition;
    int tile;
    int from;
    int hold;
    int withdraw;
  } acquire_t;

  acquire_t acquire_queue [$];
  acquire_t acquire_current [PARTITIONS];
  int acquire_phase [PARTITIONS] = '{default: 0};
  int acquire_raised [PARTITIONS] = '{default: 0};
  int acquire_hold_left [PARTITIONS] = '{default: 0};
  int grant_cycle [PARTITIONS] = '{default: -1};
  int grant_count [PARTITIONS] = '{default: 0};
  int read_on_grant [PARTITIONS] = '{default: -1};
  bit read_now [PARTITIONS] = '{default: 1'b0};
  int owned_from [PARTITIONS][LOCAL_TILES] = '{default: '{default: NEVER}};
  int owned_until [PARTITIONS][LOCAL_TILES] = '{default: '{default: NEVER}};

  // release agent
  typedef struct packed {
    int at;
    int partition;
    int tile;
  } release_t;

  release_t release_plan [$];

  // tensor traffic
  typedef struct packed {
    int at;
    int partition;
    int read_row;
    int write_row;
    logic [ROW_BITS-1:0] data;
  } access_t;

  access_t access_plan [$];
  bit traffic_full [PARTITIONS] = '{default: 1'b0};
  bit traffic_random [PARTITIONS] = '{default: 1'b0};
  bit traffic_bypass [PARTITIONS] = '{default: 1'b0};
  int traffic_tiles [PARTITIONS] = '{default: 0};
  int last_write_row [PARTITIONS] = '{default: -1};
  int last_write_cycle [PARTITIONS] = '{default: -1};

  // command agent
  typedef struct packed {
    int id;
    bit load;
    int tile;
    int vreg;
    int not_before;
  } command_t;

  command_t command_queue [$];
  int accepted_cycle [int];
  int next_command_id = 0;

  // vrf agents
  typedef struct packed {
    logic [ROW_BITS-1:0] data;
    bit first;
  } word_t;

  word_t word_queue [$];
  bit word_presented = 1'b0;
  int last_first_word = -1000;
  int word_spacing = 8;
  int word_gap_percent = 0;
  int read_ready_percent = 100;

  // apb side
  int pcycle = -1;
  bit presetn_sampled = 1'b1;
  int apb_reset_first [$];
  int apb_reset_last [$];

  // run control

  function automatic void bench_fail(string message);
    model.fail(message);
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    trace = $test$plusargs("trace");
    high_ps = int'(period_ns * 1000.0 + 0.5) / 2;
    low_ps = int'(period_ns * 1000.0 + 0.5) - high_ps;
    generator = new(seed);
    model = new();
    model.apb_reset_margin = int'(40.0 / period_ns) + 2;
  end

  // clocks: clk from +period_ns, pclk at 10 ns with a phase of its own
  initial begin
    #0.001;
    forever begin
      #(real'(low_ps) / 1000.0) clk = 1'b1;
      #(real'(high_ps) / 1000.0) clk = 1'b0;
    end
  end

  initial begin
    #0.001;
    #(real'(random_below(9000) + 500) / 1000.0);
    forever #5.0 pclk = ~pclk;
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle >= 0 && cycle < HISTORY) edge_time[cycle] = $realtime;
  end

  function automatic real time_of(int n);
    return (n >= 0 && n < HISTORY) ? edge_time[n] : 0.0;
  endfunction

  // every cycle: judge the outputs, choose the inputs, hand both to the model
  always @(negedge clk) begin
    if (model != null && cycle >= 0) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        seen_grant[p] = tc_acq_grant[p];
        model.out_grant[p] = tc_acq_grant[p];
        model.out_tc_rd_data[p] = tc_rd_data[p];
      end
      seen_cmd_ready = vrf_cmd_ready;
      seen_wr_ready = vrf_wr_ready;
      model.out_cmd_ready = vrf_cmd_ready;
      model.out_wr_ready = vrf_wr_ready;
      model.out_rd_valid = vrf_rd_valid;
      model.out_rd_data = vrf_rd_data;
      model.out_rd_vreg = vrf_rd_vreg;
      model.sample(cycle);

      drive(cycle);

      model.in_rst_n = rst_n;
      for (int p = 0; p < PARTITIONS; p++) begin
        model.in_rd_sel[p] = tc_rd_sel[p];
        model.in_wr_sel[p] = tc_wr_sel[p];
        model.in_wr_data[p] = tc_wr_data[p];
        model.in_acq_valid[p] = tc_acq_valid[p];
        model.in_acq_tile[p] = tc_acq_tile[p];
        model.in_rel_valid[p] = tc_rel_valid[p];
        model.in_rel_tile[p] = tc_rel_tile[p];
      end
      model.in_cmd_valid = vrf_cmd_valid;
      model.in_cmd_op = vrf_cmd_op;
      model.in_cmd_tile = vrf_cmd_tile;
      model.in_cmd_vreg = vrf_cmd_vreg;
      model.in_rd_ready = vrf_rd_ready;
      model.in_wr_valid = vrf_wr_valid;
      model.in_wr_data_vrf = vrf_wr_data;
      model.record_inputs(cycle);
      if (trace) print_cycle(cycle);

      if (model.errors >= 40) begin
        $display("BENCH FAIL: stopped after %0d errors", model.errors);
        $finish;
      end
      if (cycle >= cycle_limit) begin
        model.describe();
        $display("BENCH FAIL watchdog: cycle limit %0d reached in test %s", cycle_limit, test_name);
        $finish;
      end
      -> sampled;
    end
  end

  function automatic void print_cycle(int n);
    string text = $sformatf("%0d rst %0d", n, rst_n);
    for (int p = 0; p < PARTITIONS; p++) begin
      if (tc_acq_valid[p] || tc_acq_grant[p] || tc_rel_valid[p] || tc_rd_sel[p] != 0 || tc_wr_sel[p] != 0)
        text = {text, $sformatf(" | tc%0d acq %0d:%0d g %0d rel %0d:%0d rd %03x wr %03x", p, tc_acq_valid[p], tc_acq_tile[p],
                                tc_acq_grant[p], tc_rel_valid[p], tc_rel_tile[p], tc_rd_sel[p], tc_wr_sel[p])};
    end
    text = {text, $sformatf(" | cmd %0d/%0d %0d:%0d | rd %0d/%0d v%0d | wr %0d/%0d", vrf_cmd_valid, vrf_cmd_ready, vrf_cmd_op,
                            vrf_cmd_tile, vrf_rd_valid, vrf_rd_ready, vrf_rd_vreg, vrf_wr_valid, vrf_wr_ready)};
    $display("%s", text);
  endfunction

  // drivers

  function automatic void drive(int n);
    rst_n = !(n >= reset_from && n < reset_to);
    drive_acquires(n);
    drive_releases(n);
    drive_tensor(n);
    drive_commands(n);
    drive_vrf(n);
  endfunction

  function automatic void drive_acquires(int n);
    int index;
    bit valid;
    for (int p = 0; p < PARTITIONS; p++) begin
      valid = 0;
      if (acquire_phase[p] == 2) begin
        if (acquire_hold_left[p] > 0) begin
          valid = 1;
          acquire_hold_left[p]--;
        end else begin
          acquire_phase[p] = 0;
        end
      end
      if (acquire_phase[p] == 0) begin
        index = -1;
        foreach (acquire_queue[i]) if (index < 0 && acquire_queue[i].partition == p) index = i;
        if (index >= 0 && acquire_queue[index].from <= n) begin
          acquire_current[p] = acquire_queue[index];
          acquire_queue.delete(index);
          acquire_phase[p] = 1;
          acquire_raised[p] = n;
        end
      end
      if (acquire_phase[p] == 1) begin
        valid = 1;
        tc_acq_tile[p] = TB'(acquire_current[p].tile);
        if (seen_grant[p] && n > acquire_raised[p]) begin
          grant_cycle[p] = n;
          grant_count[p]++;
          if (acquire_current[p].tile < LOCAL_TILES) begin
            owned_from[p][acquire_current[p].tile] = n;
            owned_until[p][acquire_current[p].tile] = NEVER;
          end
          acquire_phase[p] = 2;
          acquire_hold_left[p] = acquire_current[p].hold;
          if (read_on_grant[p] >= 0) read_now[p] = 1;
        end else if (acquire_current[p].withdraw > 0 && n - acquire_raised[p] >= acquire_current[p].withdraw) begin
          valid = 0;
          acquire_phase[p] = 0;
        end
      end
      tc_acq_valid[p] = valid;
    end
  endfunction

  function automatic void drive_releases(int n);
    for (int p = 0; p < PARTITIONS; p++) tc_rel_valid[p] = 1'b0;
    foreach (release_plan[i]) begin
      if (release_plan[i].at != n) continue;
      tc_rel_valid[release_plan[i].partition] = 1'b1;
      tc_rel_tile[release_plan[i].partition] = TB'(release_plan[i].tile);
      if (release_plan[i].tile < LOCAL_TILES && owned_until[release_plan[i].partition][release_plan[i].tile] > n)
        owned_until[release_plan[i].partition][release_plan[i].tile] = n;
    end
    while (release_plan.size() > 0 && release_plan[0].at <= n) void'(release_plan.pop_front());
  endfunction

  function automatic bit release_pending(int p, int j);
    foreach (release_plan[i]) if (release_plan[i].partition == p && release_plan[i].tile == j) return 1;
    return 0;
  endfunction

  function automatic bit bench_owns(int p, int j, int n);
    return owned_from[p][j] <= n && n <= owned_until[p][j];
  endfunction

  function automatic void drive_tensor(int n);
    int rows [$];
    int read_row;
    int write_row;
    logic [ROW_BITS-1:0] data;
    for (int p = 0; p < PARTITIONS; p++) begin
      rows.delete();
      for (int j = 0; j < LOCAL_TILES; j++)
        if (traffic_tiles[p][j] && bench_owns(p, j, n))
          for (int r = 0; r < 4; r++) rows.push_back(4 * j + r);
      read_row = -1;
      write_row = -1;
      data = tc_wr_data[p];
      if (traffic_full[p] && rows.size() > 0) begin
        write_row = rows[random_below(rows.size())];
        if (rows.size() > 1) while (write_row == last_write_row[p]) write_row = rows[random_below(rows.size())];
        read_row = rows[random_below(rows.size())];
        if (last_write_cycle[p] == n - 1)
          foreach (rows[i]) if (rows[i] == last_write_row[p]) read_row = last_write_row[p];
        if (traffic_bypass[p]) read_row = write_row;
        data = random_row();
      end else if (traffic_random[p]) begin
        if (random_below(100) < 60) begin
          write_row = (rows.size() > 0 && random_below(100) < 90) ? rows[random_below(rows.size())] : random_below(ROWS);
          data = random_row();
        end
        if (random_below(100) < 60)
          read_row = (rows.size() > 0 && random_below(100) < 90) ? rows[random_below(rows.size())] : random_below(ROWS);
      end
      if (read_now[p]) begin
        read_row = read_on_grant[p];
        read_now[p] = 0;
        read_on_grant[p] = -1;
      end
      foreach (access_plan[i]) begin
        if (access_plan[i].at != n || access_plan[i].partition != p) continue;
        read_row = access_plan[i].read_row;
        write_row = access_plan[i].write_row;
        data = access_plan[i].data;
      end
      tc_rd_sel[p] = (read_row >= 0) ? (ROWS'(1) << read_row) : '0;
      tc_wr_sel[p] = (write_row >= 0) ? (ROWS'(1) << write_row) : '0;
      if (write_row >= 0) begin
        tc_wr_data[p] = data;
        last_write_row[p] = write_row;
        last_write_cycle[p] = n;
      end
    end
    while (access_plan.size() > 0 && access_plan[0].at <= n) void'(access_plan.pop_front());
  endfunction

  function automatic void drive_commands(int n);
    vrf_cmd_valid = 1'b0;
    if (command_queue.size() > 0 && command_queue[0].not_before <= n) begin
      vrf_cmd_valid = 1'b1;
      vrf_cmd_op = command_queue[0].load;
      vrf_cmd_tile = TILE_BITS'(command_queue[0].tile);
      vrf_cmd_vreg = 8'(command_queue[0].vreg);
      if (seen_cmd_ready) begin
        accepted_cycle[command_queue[0].id] = n;
        void'(command_queue.pop_front());
      end
    end
  endfunction

  function automatic void drive_vrf(int n);
    bit allowed;
    vrf_rd_ready = (read_ready_percent >= 100) ? 1'b1 : (random_below(100) < read_ready_percent);
    if (!word_presented && word_queue.size() > 0) begin
      allowed = 1;
      if (word_queue[0].first && n < last_first_word + word_spacing) allowed = 0;
      if (word_gap_percent > 0 && random_below(100) < word_gap_percent) allowed = 0;
      if (allowed) word_presented = 1;
    end
    vrf_wr_valid = word_presented;
    if (word_presented) vrf_wr_data = word_queue[0].data;
    if (word_presented && seen_wr_ready) begin
      if (word_queue[0].first) last_first_word = n;
      void'(word_queue.pop_front());
      word_presented = 0;
    end
  endfunction

  // the tensor cores and the vrf share the core reset, so every agent drops its work
  function automatic void agents_reset();
    acquire_queue.delete();
    release_plan.delete();
    command_queue.delete();
    word_queue.delete();
    word_presented = 0;
    last_first_word = -1000;
    for (int p = 0; p < PARTITIONS; p++) begin
      acquire_phase[p] = 0;
      traffic_full[p] = 0;
      traffic_random[p] = 0;
      traffic_bypass[p] = 0;
      for (int j = 0; j < LOCAL_TILES; j++) begin
        owned_from[p][j] = NEVER;
        owned_until[p][j] = NEVER;
      end
    end
  endfunction

  // test steps

  task automatic wait_cycles(int count);
    repeat (count) @(sampled);
  endtask

  task automatic wait_until(int target);
    while (cycle < target) @(sampled);
  endtask

  function automatic void post_acquire(int p, int j, int from, int hold = 0, int withdraw = 0);
    acquire_t request;
    request.partition = p;
    request.tile = j;
    request.from = from;
    request.hold = hold;
    request.withdraw = withdraw;
    acquire_queue.push_back(request);
  endfunction

  task automatic wait_grant(int p, int count_before, output int granted);
    int limit = cycle + 400;
    while (grant_count[p] <= count_before && cycle < limit) @(sampled);
    if (grant_count[p] <= count_before) bench_fail($sformatf("tc%0d acquire never granted", p));
    granted = grant_cycle[p];
  endtask

  task automatic acquire(int p, int j, output int granted);
    int count_before = grant_count[p];
    post_acquire(p, j, cycle + 1);
    wait_grant(p, count_before, granted);
  endtask

  // one release per tensor core and cycle, so a second one moves to the next free cycle
  function automatic void post_release(int p, int j, int at);
    release_t entry;
    bit taken = 1;
    while (taken) begin
      taken = 0;
      foreach (release_plan[i]) if (release_plan[i].partition == p && release_plan[i].at == at) taken = 1;
      if (taken) at++;
    end
    entry.at = at;
    entry.partition = p;
    entry.tile = j;
    release_plan.push_back(entry);
    release_plan.sort() with (item.at);
  endfunction

  function automatic void plan_access(int at, int p, int read_row, int write_row);
    access_t entry;
    entry.at = at;
    entry.partition = p;
    entry.read_row = read_row;
    entry.write_row = write_row;
    entry.data = random_row();
    access_plan.push_back(entry);
    access_plan.sort() with (item.at);
  endfunction

  function automatic int post_command(bit load, int tile, int vreg, int not_before = 0);
    command_t entry;
    entry.id = next_command_id;
    entry.load = load;
    entry.tile = tile;
    entry.vreg = vreg;
    entry.not_before = not_before;
    command_queue.push_back(entry);
    next_command_id++;
    return entry.id;
  endfunction

  function automatic int post_load(int tile, int not_before = 0);
    word_t entry;
    for (int k = 0; k < 4; k++) begin
      entry.data = random_row();
      entry.first = (k == 0);
      word_queue.push_back(entry);
    end
    return post_command(1'b1, tile, 0, not_before);
  endfunction

  function automatic int post_drain(int tile, int not_before = 0);
    return post_command(1'b0, tile, random_below(256), not_before);
  endfunction

  task automatic wait_accepted(int id, output int accepted);
    int limit = cycle + 2000;
    while (!accepted_cycle.exists(id) && cycle < limit) @(sampled);
    if (!accepted_cycle.exists(id)) begin
      bench_fail($sformatf("command %0d never accepted", id));
      accepted = -1;
    end else begin
      accepted = accepted_cycle[id];
    end
  endtask

  task automatic wait_quiet(int limit_cycles = 3000);
    int limit = cycle + limit_cycles;
    int calm = 0;
    while (calm < 4 && cycle < limit) begin
      @(sampled);
      if (command_queue.size() == 0 && word_queue.size() == 0 && model.collector_quiet()) calm++;
      else calm = 0;
    end
    if (calm < 4) bench_fail("collector never became idle");
  endtask

  task automatic wait_acquires_done(int limit_cycles = 2000);
    int limit = cycle + limit_cycles;
    bit busy = 1;
    while (busy && cycle < limit) begin
      @(sampled);
      busy = acquire_queue.size() > 0;
      for (int p = 0; p < PARTITIONS; p++) if (acquire_phase[p] != 0) busy = 1;
    end
    if (busy) bench_fail("acquires still waiting");
  endtask

  function automatic int tile_number(int p, int j);
    return p * LOCAL_TILES + j;
  endfunction

  // every partition in the mask writes every row of the tiles in the mask, one tile after another
  task automatic fill(int tile_mask, int partition_mask = 'hff);
    int count_before [PARTITIONS];
    int granted;
    int base;
    for (int j = 0; j < LOCAL_TILES; j++) begin
      if (!tile_mask[j]) continue;
      base = cycle + 1;
      for (int p = 0; p < PARTITIONS; p++) begin
        count_before[p] = grant_count[p];
        if (partition_mask[p]) post_acquire(p, j, base);
      end
      for (int p = 0; p < PARTITIONS; p++) if (partition_mask[p]) wait_grant(p, count_before[p], granted);
      base = cycle + 1;
      for (int p = 0; p < PARTITIONS; p++) begin
        if (!partition_mask[p]) continue;
        for (int r = 0; r < 4; r++) plan_access(base + r, p, -1, 4 * j + r);
        post_release(p, j, base + 4);
      end
      wait_until(base + 8);
    end
  endtask

  // every partition in the mask takes the tiles in the mask and keeps them
  task automatic take_tiles(int tile_mask, int partition_mask);
    int count_before [PARTITIONS];
    int granted;
    for (int j = 0; j < LOCAL_TILES; j++) begin
      if (!tile_mask[j]) continue;
      for (int p = 0; p < PARTITIONS; p++) begin
        count_before[p] = grant_count[p];
        if (partition_mask[p]) post_acquire(p, j, cycle + 1);
      end
      for (int p = 0; p < PARTITIONS; p++) if (partition_mask[p]) wait_grant(p, count_before[p], granted);
      wait_cycles(4);
    end
  endtask

  task automatic give_back_tiles(int partition_mask);
    int at = cycle + 2;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (!partition_mask[p]) continue;
      traffic_full[p] = 0;
      traffic_random[p] = 0;
    end
    for (int j = 0; j < LOCAL_TILES; j++) begin
      for (int p = 0; p < PARTITIONS; p++)
        if (partition_mask[p] && bench_owns(p, j, at)) post_release(p, j, at);
      at = at + 1;
    end
    wait_until(at + 4);
  endtask

  // apb

  always @(posedge pclk) begin
    pcycle = pcycle + 1;
    if (!presetn && presetn_sampled) begin
      apb_reset_first.push_back(pcycle);
      apb_reset_last.push_back(NEVER);
    end
    if (presetn && !presetn_sampled && apb_reset_last.size() > 0) apb_reset_last[apb_reset_last.size() - 1] = pcycle;
    presetn_sampled = presetn;
  end

  function automatic bit apb_shows_reset(int m);
    foreach (apb_reset_first[i])
      if (m >= apb_reset_first[i] + 2 && m <= apb_reset_last[i] + 1) return 1;
    return 0;
  endfunction

  always @(negedge pclk) begin
    if (model != null && pcycle >= 2 && apb_shows_reset(pcycle) && (pready !== 1'b0 || pslverr !== 1'b0))
      bench_fail($sformatf("pready or pslverr high in pclk cycle %0d during apb reset", pcycle));
  end

  function automatic bit apb_reset_near(int first, int last);
    foreach (apb_reset_first[i])
      if (last >= apb_reset_first[i] && first <= apb_reset_last[i] + 2) return 1;
    return 0;
  endfunction

  function automatic bit core_register(int address);
    int index = address >> 2;
    return index >= ADDRESS_STATE_LOW && index <= ADDRESS_LOADS;
  endfunction

  function automatic void apb_judge(bit write, int address, logic [31:0] wdata, logic [31:0] rdata, bit error,
                                    int waits, int first, int last, int apb_first);
    int index = (address & 'hfff) >> 2;
    logic [31:0] expected;
    bit quiet = !apb_reset_near(apb_first, pcycle);
    if (!core_register(address)) begin
      if (waits != 0 && quiet) bench_fail($sformatf("apb access to 0x%03x took %0d wait states, expected none", address, waits));
      if (error) bench_fail($sformatf("apb access to 0x%03x completed with pslverr", address));
      expected = (index == ADDRESS_ID) ? ID_VALUE : 32'h0;
      if (!write && rdata !== expected)
        bench_fail($sformatf("apb read of 0x%03x returned 0x%08x, expected 0x%08x", address, rdata, expected));
      return;
    end
    if (waits == 0 && quiet && (!write || index == ADDRESS_ERROR) && model.reset_relation(first, last) == NO)
      bench_fail($sformatf("apb access to core register 0x%03x completed without a wait state", address));
    model.apb_done(write, index, write ? wdata : rdata, error, first, last);
  endfunction

  // one process makes every transfer, so the transfer code exists once
  typedef struct packed {
    bit write;
    int address;
    logic [31:0] data;
    bit keep;
  } apb_request_t;

  apb_request_t apb_requests [$];
  logic [31:0] prdata_held;
  bit prdata_known = 1'b0;
  int apb_posted = 0;
  int apb_completed = 0;
  bit apb_paused = 0;

  initial begin
    apb_request_t request;
    int first;
    int apb_first;
    int waits;
    bit chain;
    forever begin
      @(negedge pclk);
      if (apb_paused || apb_requests.size() == 0) continue;
      chain = 1;
      while (chain) begin
        request = apb_requests.pop_front();
        psel = 1'b1;
        penable = 1'b0;
        pwrite = request.write;
        paddr = request.address[11:0];
        pwdata = request.data;
        first = cycle;
        apb_first = pcycle;
        @(negedge pclk);
        penable = 1'b1;
        waits = 0;
        while (pready !== 1'b1 && waits < 300) begin
          waits++;
          @(negedge pclk);
        end
        if (pready !== 1'b1) bench_fail($sformatf("apb access to 0x%03x never completed", request.address));
        apb_judge(request.write, request.address, request.data, prdata, pslverr === 1'b1, waits, first, cycle, apb_first);
        if (request.write && prdata !== 32'h0) bench_fail($sformatf("prdata 0x%08x at the completion of a write", prdata));
        prdata_held = prdata;
        prdata_known = 1'b1;
        apb_completed++;
        @(negedge pclk);
        chain = request.keep && apb_requests.size() > 0;
        if (!chain) begin
          psel = 1'b0;
          penable = 1'b0;
        end
      end
    end
  end

  // prdata holds between completions, and an apb reset clears it
  always @(negedge pclk) begin
    if (presetn !== 1'b1) begin
      prdata_known = 1'b0;
    end else if (prdata_known && pready !== 1'b1 && prdata !== prdata_held) begin
      bench_fail($sformatf("prdata changed from 0x%08x to 0x%08x between completions", prdata_held, prdata));
      prdata_held = prdata;
    end
  end

  function automatic void apb_post(bit write, int address, logic [31:0] value, bit keep = 0);
    apb_request_t request;
    request.write = write;
    request.address = address;
    request.data = value;
    request.keep = keep;
    apb_requests.push_back(request);
    apb_posted++;
  endfunction

  task automatic apb_wait();
    int deadline = cycle + 20000;
    while (apb_completed < apb_posted && cycle < deadline) @(sampled);
  endtask

  task automatic apb_read(int address);
    apb_post(1'b0, address, 32'h0);
    apb_wait();
  endtask

  task automatic apb_write(int address, logic [31:0] value);
    apb_post(1'b1, address, value);
    apb_wait();
  endtask

  task automatic apb_read_all();
    for (int index = 0; index <= ADDRESS_LOADS; index++) apb_post(1'b0, 4 * index, 32'h0);
    apb_wait();
  endtask

  // common start: both resets from time zero, core reset released first

  task automatic start_up();
    reset_from = -1;
    reset_to = 12;
    fork
      begin
        repeat (4) @(negedge pclk);
        presetn = 1'b1;
      end
    join_none
    wait_until(reset_to + 4);
    while (!presetn) @(sampled);
    wait_cycles(2);
  endtask

  task automatic core_reset(int length);
    reset_from = cycle + 1;
    reset_to = cycle + 1 + length;
    wait_until(reset_to + 1);
  endtask

  task automatic finish_run();
    wait_cycles(FLAG_DELAY + 24);
    model.finish_checks();
    if (model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in test %s", model.errors, test_name);
    $finish;
  endtask

  // collector work in the background: drains and loads of the last local tile of each partition
  bit background_on = 0;

  task automatic background_collector(int steps);
    int k = 0;
    background_on = 1;
    while (k < steps && background_on) begin
      if (command_queue.size() < 2) begin
        void'(post_drain(tile_number(k % PARTITIONS, COLLECTOR_TILE)));
        void'(post_load(tile_number((k + 4) % PARTITIONS, COLLECTOR_TILE)));
        k++;
      end
      @(sampled);
    end
    background_on = 0;
  endtask

  // runs

  task automatic test_workload();
    int tiles [PARTITIONS];
    int id;
    int accepted;
    int steps = 48;
    int first_step;
    int starts [$];
    int window_from;
    int window_to;
    real interval;
    arf_transfer t;

    start_up();
    for (int p = 0; p < PARTITIONS; p++) begin
      tiles[p] = tile_number(p, COLLECTOR_TILE);
      traffic_tiles[p] = (1 << COLLECTOR_TILE) - 1;
    end

    // collector tiles get data, then one drain with everything idle gives the latency
    for (int k = 0; k < PARTITIONS / 2; k++) void'(post_load(tiles[k]));
    wait_quiet();
    id = post_drain(tiles[0], cycle + 2);
    wait_accepted(id, accepted);
    wait_quiet();
    foreach (model.transfers[i]) if (model.transfers[i].accepted == accepted) t = model.transfers[i];
    if (t == null || t.first_valid == NEVER) bench_fail("latency drain gave no word");
    else $display("FIGURE drain_latency_cycles %0d", t.first_valid - accepted);

    // tensor cores take every tile but the collector's and use it every cycle
    take_tiles((1 << COLLECTOR_TILE) - 1, 'hff);
    for (int p = 0; p < PARTITIONS; p++) traffic_full[p] = 1;
    wait_cycles(12);

    // sustained drains and loads
    first_step = model.transfers.size();
    for (int k = 0; k < steps; k++) begin
      void'(post_drain(tiles[k % PARTITIONS]));
      void'(post_load(tiles[(k + 4) % PARTITIONS]));
    end
    wait_quiet(steps * 12 + 200);
    for (int i = first_step; i < model.transfers.size(); i++)
      if (!model.transfers[i].load) starts.push_back(model.transfers[i].first_valid);
    if (starts.size() != steps) begin
      bench_fail($sformatf("workload finished %0d drains of %0d", starts.size(), steps));
    end else begin
      window_from = starts[4];
      window_to = starts[steps - 4];
      interval = real'(window_to - window_from) / real'(steps - 8);
      $display("FIGURE drain_cycles_per_row %0.3f", interval / 4.0);
      $display("FIGURE tensor_accesses_per_cycle %0.3f",
               real'(model.confirmed_between(window_from, window_to)) / real'(PARTITIONS * (window_to - window_from)));
      $display("FIGURE full_start_ns %0.3f", time_of(window_from));
      $display("FIGURE full_end_ns %0.3f", time_of(window_to));
    end
    give_back_tiles('hff);
    apb_read_all();
    finish_run();
  endtask

  task automatic test_idle();
    int from;
    start_up();
    fill(1);
    void'(post_drain(tile_number(0, 0)));
    void'(post_load(tile_number(1, COLLECTOR_TILE)));
    wait_quiet();
    apb_read(4 * ADDRESS_ERROR);
    wait_cycles(8);
    from = cycle + 1;
    wait_until(from + 400);
    $display("FIGURE idle_start_ns %0.3f", time_of(from));
    $display("FIGURE idle_end_ns %0.3f", time_of(from + 400));
    void'(post_drain(tile_number(1, COLLECTOR_TILE)));
    void'(post_drain(tile_number(7, 0)));
    wait_quiet();
    apb_read(4 * ADDRESS_DRAINS);
    finish_run();
  endtask

  task automatic test_quarter();
    int from;
    int busy = (1 << 0) | (1 << 5);
    start_up();
    take_tiles((1 << COLLECTOR_TILE) - 1, busy);
    for (int p = 0; p < PARTITIONS; p++) begin
      traffic_tiles[p] = (1 << COLLECTOR_TILE) - 1;
      traffic_full[p] = busy[p];
    end
    traffic_bypass[5] = 1;
    wait_cycles(12);
    from = cycle + 1;
    wait_until(from + 400);
    $display("FIGURE quarter_start_ns %0.3f", time_of(from));
    $display("FIGURE quarter_end_ns %0.3f", time_of(from + 400));
    give_back_tiles(busy);
    apb_read(4 * ADDRESS_STATE_LOW);
    apb_read(4 * ADDRESS_ERROR);
    finish_run();
  endtask

  bit apb_background = 0;

  task automatic random_apb(int count);
    int choices [4] = '{4 * ADDRESS_STATE_LOW, 4 * ADDRESS_ERROR, 4 * ADDRESS_DRAINS, 4 * ADDRESS_LOADS};
    apb_background = 1;
    for (int i = 0; i < count; i++) begin
      repeat (random_below(12) + 4) @(negedge pclk);
      apb_read(choices[random_below(4)]);
    end
    apb_background = 0;
  endtask

  task automatic test_random();
    int length = 3000;
    int deadline;
    int j;
    bit any;
    start_up();
    fill((1 << LOCAL_TILES) - 1);
    read_ready_percent = 65;
    word_gap_percent = 25;
    word_spacing = 0;
    for (int p = 0; p < PARTITIONS; p++) begin
      traffic_tiles[p] = (1 << LOCAL_TILES) - 1;
      traffic_random[p] = 1;
    end
    fork
      random_apb(6);
    join_none
    deadline = cycle + length;
    while (cycle < deadline) begin
      @(sampled);
      for (int p = 0; p < PARTITIONS; p++) begin
        any = 0;
        foreach (acquire_queue[i]) if (acquire_queue[i].partition == p) any = 1;
        if (acquire_phase[p] == 0 && !any && random_below(100) < 5) begin
          j = random_below(LOCAL_TILES);
          if ((1 << TB) > LOCAL_TILES && random_below(100) < 6) begin
            post_acquire(p, LOCAL_TILES, cycle + 1, 0, 2 + random_below(5));
          end else if ((owned_from[p][j] == NEVER || owned_until[p][j] + 3 < cycle) && !release_pending(p, j)) begin
            post_acquire(p, j, cycle + 1);
          end
        end
        for (j = 0; j < LOCAL_TILES; j++) begin
          if (bench_owns(p, j, cycle + 1) && owned_until[p][j] == NEVER && !release_pending(p, j)
              && acquire_phase[p] != 2 && random_below(1000) < 30)
            post_release(p, j, cycle + 1);
        end
        if (random_below(1000) < 4) begin
          j = random_below(1 << TB);
          if (acquire_phase[p] != 0 && acquire_current[p].tile == j) j = -1;
          foreach (acquire_queue[i]) if (acquire_queue[i].partition == p && acquire_queue[i].tile == j) j = -1;
          if (j >= LOCAL_TILES || (j >= 0 && !bench_owns(p, j, cycle + 1) && owned_until[p][j] + 3 < cycle && !release_pending(p, j)))
            post_release(p, j, cycle + 1);
        end
      end
      if (command_queue.size() < 2 && random_below(100) < 12) begin
        int tile = (random_below(100) < 3) ? TILES + random_below(32 - TILES) : random_below(TILES);
        if (random_below(100) < 55) void'(post_drain(tile));
        else void'(post_load(tile));
      end
    end

    // wind down: no new work, every owned tile returned
    for (int p = 0; p < PARTITIONS; p++) traffic_random[p] = 0;
    deadline = cycle + 3000;
    any = 1;
    while (any && cycle < deadline) begin
      @(sampled);
      any = acquire_queue.size() > 0;
      for (int p = 0; p < PARTITIONS; p++) begin
        if (acquire_phase[p] != 0) any = 1;
        for (j = 0; j < LOCAL_TILES; j++) begin
          if (bench_owns(p, j, cycle + 1) && owned_until[p][j] == NEVER && !release_pending(p, j) && acquire_phase[p] != 2) begin
            post_release(p, j, cycle + 1);
            any = 1;
          end
        end
      end
    end
    read_ready_percent = 100;
    word_gap_percent = 0;
    wait_quiet();
    while (apb_background) @(sampled);
    wait_cycles(40);
    apb_read_all();
    finish_run();
  endtask

  task automatic test_ownership();
    int count_before;
    int granted;
    int again;
    int a;
    int c;
    int id;
    int release_at;
    int p;
    int x;

    start_up();
    fill((1 << LOCAL_TILES) - 1);

    // accesses in every cycle around a grant and a release (partition 2, tile 1)
    p = 2;
    a = cycle + 3;
    count_before = grant_count[p];
    post_acquire(p, 1, a);
    for (int t = a - 1; t <= a + 5; t++) plan_access(t, p, 4 + (t % 4), 4 + ((t + 1) % 4));
    wait_grant(p, count_before, granted);
    release_at = granted + 6;
    post_release(p, 1, release_at);
    for (int t = release_at - 1; t <= release_at + 5; t++) plan_access(t, p, 4 + (t % 4), 4 + ((t + 2) % 4));
    wait_until(release_at + 10);
    count_before = grant_count[p];
    post_acquire(p, 1, cycle + 1);
    wait_grant(p, count_before, again);
    for (int r = 0; r < 4; r++) plan_access(again + 2 + r, p, 4 + r, -1);
    post_release(p, 1, again + 7);
    wait_until(again + 12);

    // acquire and command for one tile: same cycle, command first, acquire first
    p = 3;
    x = tile_number(p, 0);
    for (int order = 0; order < 3; order++) begin
      wait_quiet();
      a = cycle + 4;
      c = (order == 0) ? a : (order == 1) ? a - 1 : a + 1;
      count_before = grant_count[p];
      post_acquire(p, 0, a);
      id = post_command(order == 2, x, 8 * order, c);
      if (order == 2) begin
        word_t entry;
        for (int k = 0; k < 4; k++) begin
          entry.data = random_row();
          entry.first = (k == 0);
          word_queue.push_back(entry);
        end
      end
      read_on_grant[p] = 3;
      wait_grant(p, count_before, granted);
      for (int r = 0; r < 4; r++) plan_access(cycle + 1 + r, p, r, -1);
      post_release(p, 0, cycle + 6);
      wait_cycles(8);
    end
    wait_quiet();

    // release during a drain: ignored and flagged
    p = 4;
    x = tile_number(p, COLLECTOR_TILE);
    id = post_drain(x, cycle + 2);
    wait_accepted(id, c);
    post_release(p, COLLECTOR_TILE, c + 4);
    wait_quiet();

    // out-of-range acquire, then a valid one
    p = 5;
    if ((1 << TB) > LOCAL_TILES) begin
      post_acquire(p, LOCAL_TILES, cycle + 1, 0, 6);
      wait_cycles(12);
    end
    acquire(p, 0, granted);
    post_release(p, 0, granted + 2);
    wait_cycles(6);

    // a level still high in the cycle after its grant is a new request, which waits for the release
    p = 6;
    count_before = grant_count[p];
    post_acquire(p, 1, cycle + 1);
    post_acquire(p, 1, 0);
    wait_grant(p, count_before, granted);
    post_release(p, 1, granted + 1);
    wait_grant(p, count_before + 1, again);
    wait_cycles(8);

    // release of tile 1 and acquire of tile 0 in one cycle, then a new request right after the grant
    a = cycle + 2;
    count_before = grant_count[p];
    post_release(p, 1, a);
    post_acquire(p, 0, a);
    post_acquire(p, COLLECTOR_TILE, 0);
    wait_grant(p, count_before, granted);
    wait_grant(p, count_before + 1, again);
    post_release(p, 0, again + 1);
    post_release(p, COLLECTOR_TILE, again + 2);
    wait_cycles(8);

    // acquire waiting on a drain, then on a load, with a read in the first owned cycle
    p = 1;
    x = tile_number(p, COLLECTOR_TILE);
    id = post_drain(x, cycle + 2);
    wait_accepted(id, c);
    count_before = grant_count[p];
    post_acquire(p, COLLECTOR_TILE, c + 3);
    wait_grant(p, count_before, granted);
    post_release(p, COLLECTOR_TILE, granted + 1);
    wait_cycles(6);
    wait_quiet();
    id = post_load(x, cycle + 2);
    wait_accepted(id, c);
    count_before = grant_count[p];
    read_on_grant[p] = 4 * COLLECTOR_TILE;
    post_acquire(p, COLLECTOR_TILE, c + 2);
    wait_grant(p, count_before, granted);
    for (int r = 1; r < 4; r++) plan_access(granted + r, p, 4 * COLLECTOR_TILE + r, -1);
    post_release(p, COLLECTOR_TILE, granted + 6);
    wait_cycles(10);

    // release before the grant reaches the port, a counterexample of the pipeline model: the
    // tile is freed without a flag, the grant still comes in a+3, the held level is not
    // granted again, and only accesses up to R+2 are honoured
    count_before = grant_count[p];
    a = cycle + 2;
    post_acquire(p, COLLECTOR_TILE, a);
    post_release(p, COLLECTOR_TILE, a + 1);
    wait_grant(p, count_before, granted);
    plan_access(granted, p, -1, 4 * COLLECTOR_TILE);
    plan_access(granted + 1, p, 4 * COLLECTOR_TILE, -1);
    wait_cycles(12);
    if (grant_count[p] != count_before + 1) bench_fail($sformatf("tc%0d granted %0d times for one held acquire", p, grant_count[p] - count_before));

    // releases of a free tile and of an out-of-range tile
    post_release(0, 1, cycle + 2);
    post_release(7, (1 << TB) - 1, cycle + 2);
    wait_cycles(20);

    apb_read(4 * ADDRESS_ERROR);
    apb_write(4 * ADDRESS_ERROR, 32'h01ff_ffff);
    apb_read(4 * ADDRESS_ERROR);
    apb_read(4 * ADDRESS_STATE_LOW);
    apb_read(4 * ADDRESS_STATE_HIGH);
    finish_run();
  endtask

  task automatic test_errors();
    int base;
    start_up();
    fill((1 << LOCAL_TILES) - 1);

    // out-of-range drains: taken at once, no word
    for (int k = 0; k < 3; k++) void'(post_drain(TILES + 3 * k + 1));
    wait_quiet();

    // out-of-range load takes its words, the loads after it stay aligned
    void'(post_load(31));
    void'(post_load(tile_number(0, 1)));
    void'(post_load(tile_number(3, 0)));
    void'(post_load(TILES));
    void'(post_load(tile_number(6, 2)));
    wait_quiet();
    void'(post_drain(tile_number(0, 1)));
    void'(post_drain(tile_number(3, 0)));
    void'(post_drain(tile_number(6, 2)));
    wait_quiet();

    // every flag of every partition in a burst
    base = cycle + 2;
    for (int p = 0; p < PARTITIONS; p++) begin
      plan_access(base, p, p % ROWS, (p + 1) % ROWS);
      plan_access(base + 1, p, (p + 5) % ROWS, -1);
      post_release(p, p % LOCAL_TILES, base + 1);
      if ((1 << TB) > LOCAL_TILES) post_acquire(p, LOCAL_TILES, base, 0, 4);
    end
    wait_cycles(24);
    apb_read(4 * ADDRESS_ERROR);

    // clear one group at a time
    apb_write(4 * ADDRESS_ERROR, 32'h0000_00ff);
    apb_read(4 * ADDRESS_ERROR);
    apb_write(4 * ADDRESS_ERROR, 32'h0000_ff00);
    apb_read(4 * ADDRESS_ERROR);
    apb_write(4 * ADDRESS_ERROR, 32'h00ff_0000);
    apb_read(4 * ADDRESS_ERROR);
    apb_write(4 * ADDRESS_ERROR, 32'h0100_0000);
    apb_read(4 * ADDRESS_ERROR);

    // a flag set again and again while it is cleared stays set
    base = cycle + 1;
    for (int t = 0; t < 260; t++) plan_access(base + t, 2, 1, -1);
    wait_cycles(20);
    apb_write(4 * ADDRESS_ERROR, 32'h0000_0004);
    apb_read(4 * ADDRESS_ERROR);
    wait_until(base + 270);
    apb_write(4 * ADDRESS_ERROR, 32'h0000_0004);
    apb_read(4 * ADDRESS_ERROR);

    // back-to-back completions, counted
    for (int k = 0; k < 10; k++) begin
      void'(post_drain(tile_number(k % PARTITIONS, k % LOCAL_TILES)));
      void'(post_load(tile_number((k + 3) % PARTITIONS, (k + 1) % LOCAL_TILES)));
    end
    void'(post_drain(TILES + 2));
    wait_quiet();
    apb_read(4 * ADDRESS_DRAINS);
    apb_read(4 * ADDRESS_LOADS);
    apb_read(4 * ADDRESS_ERROR);
    apb_read(4 * ADDRESS_STATE_LOW);
    finish_run();
  endtask

  task automatic test_reset_core();
    int id;
    int c;
    int f;
    int count_before;
    int granted;
    int start;
    int length;
    int x_drain = tile_number(4, COLLECTOR_TILE);
    int x_load = tile_number(5, COLLECTOR_TILE);
    start_up();
    fill((1 << LOCAL_TILES) - 1);
    for (int p = 0; p < 4; p++) traffic_tiles[p] = (1 << COLLECTOR_TILE) - 1;
    take_tiles((1 << COLLECTOR_TILE) - 1, 'h0f);
    for (int p = 0; p < 4; p++) traffic_full[p] = 1;
    apb_read(4 * ADDRESS_ERROR);

    // reset in mid-drain and mid-load
    void'(post_drain(tile_number(6, COLLECTOR_TILE)));
    id = post_drain(x_drain);
    void'(post_load(x_load));
    wait_accepted(id, c);
    wait_cycles(6);
    start = cycle + 1;
    length = 12;
    agents_reset();
    reset_from = start;
    reset_to = start + length;
    f = reset_to + 1;

    // tensor reads in every reset cycle
    // cycle f is the last one in reset, so its read returns zero and must leave no error flag
    for (int p = 0; p < 4; p++)
      for (int t = start + 2; t <= f; t++) plan_access(t, p, random_below(ROWS), -1);
    wait_until(f + 1);

    // first normal cycle: a command and an acquire
    void'(post_drain(tile_number(7, COLLECTOR_TILE), f + 2));
    count_before = grant_count[1];
    post_acquire(1, 0, f + 2);
    wait_grant(1, count_before, granted);
    for (int r = 0; r < 4; r++) plan_access(granted + 1 + r, 1, r, r);
    post_release(1, 0, granted + 6);
    wait_quiet();
    apb_read(4 * ADDRESS_ERROR);
    apb_read(4 * ADDRESS_DRAINS);
    apb_read(4 * ADDRESS_LOADS);
    apb_read(4 * ADDRESS_STATE_LOW);
    apb_read(4 * ADDRESS_ID);

    // reset while a load writes its half-rows, then the same tile loaded again
    id = post_load(x_load, cycle + 2);
    wait_accepted(id, c);
    wait_until(c + 9);
    start = cycle + 1;
    agents_reset();
    reset_from = start;
    reset_to = start + 6;
    f = reset_to + 1;
    wait_until(f + 2);
    void'(post_load(x_load));
    wait_quiet();
    void'(post_drain(x_load));
    acquire(5, COLLECTOR_TILE, granted);
    for (int r = 0; r < 4; r++) plan_access(granted + 1 + r, 5, 4 * COLLECTOR_TILE + r, -1);
    post_release(5, COLLECTOR_TILE, granted + 6);
    wait_quiet();

    // reset with drained words held back by vrf_rd_ready
    void'(post_drain(x_drain));
    void'(post_drain(tile_number(2, 0)));
    read_ready_percent = 0;
    wait_cycles(30);
    start = cycle + 1;
    agents_reset();
    reset_from = start;
    reset_to = start + 8;
    wait_until(reset_to + 4);
    read_ready_percent = 100;
    void'(post_drain(tile_number(2, 0)));
    wait_quiet();
    apb_read_all();
    finish_run();
  endtask

  // the bench drives the apb pins itself here, with the transfer process paused
  task automatic manual_transfer(int address, int first, int apb_first);
    int waits = 0;
    while (pready !== 1'b1 && waits < 300) begin
      @(negedge pclk);
      waits++;
    end
    if (pready !== 1'b1) bench_fail($sformatf("apb access to 0x%03x after the apb reset never completed", address));
    apb_judge(1'b0, address, 32'h0, prdata, pslverr === 1'b1, waits, first, cycle, apb_first);
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic test_reset_apb();
    int first;
    int apb_first;
    start_up();
    fill((1 << LOCAL_TILES) - 1);
    for (int p = 0; p < 2; p++) traffic_tiles[p] = (1 << COLLECTOR_TILE) - 1;
    take_tiles((1 << COLLECTOR_TILE) - 1, 'h03);
    for (int p = 0; p < 2; p++) traffic_full[p] = 1;
    fork
      background_collector(60);
    join_none

    // flags before the apb reset
    plan_access(cycle + 2, 6, 0, 1);
    post_release(7, 0, cycle + 2);
    wait_cycles(20);
    apb_read(4 * ADDRESS_ERROR);
    apb_read(4 * ADDRESS_DRAINS);
    apb_paused = 1;

    // reset in the middle of a transfer, which the master abandons
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = 12'(4 * ADDRESS_LOADS);
    @(negedge pclk);
    penable = 1'b1;
    @(negedge pclk);
    if (pready === 1'b1) bench_fail("apb read of a core register completed without a wait state");
    presetn = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    repeat (5) @(negedge pclk);
    presetn = 1'b1;

    // setup in the first cycle after presetn rises
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    paddr = 12'(4 * ADDRESS_DRAINS);
    first = cycle;
    apb_first = pcycle;
    @(negedge pclk);
    penable = 1'b1;
    manual_transfer(4 * ADDRESS_DRAINS, first, apb_first);

    // one-cycle reset late in a core-register read, then a new read at once
    // presetn is low for a single pclk edge so that the APB side is out of reset before the
    // core has let go of the abandoned read. A flag set between the two reads must show in
    // the new one, which catches a snapshot left over from the abandoned read.
    repeat (3) @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = 12'(4 * ADDRESS_ERROR);
    @(negedge pclk);
    penable = 1'b1;
    @(negedge pclk);
    if (pready === 1'b1) bench_fail("apb read of a core register completed without a wait state");
    presetn = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    plan_access(cycle + 2, 5, 0, 1);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge pclk);
    psel = 1'b1;
    first = cycle;
    apb_first = pcycle;
    @(negedge pclk);
    penable = 1'b1;
    @(negedge pclk);
    if (pready === 1'b1) bench_fail("apb read of a core register after a one-cycle apb reset completed without a wait state");
    manual_transfer(4 * ADDRESS_ERROR, first, apb_first);

    // a transfer held through the reset starts when the reset ends
    repeat (3) @(negedge pclk);
    presetn = 1'b0;
    repeat (2) @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    paddr = 12'(4 * ADDRESS_LOADS);
    first = cycle;
    apb_first = pcycle;
    @(negedge pclk);
    penable = 1'b1;
    repeat (3) @(negedge pclk);
    if (pready === 1'b1) bench_fail("pready high during the apb reset");
    presetn = 1'b1;
    manual_transfer(4 * ADDRESS_LOADS, first, apb_first);
    apb_paused = 0;
    apb_read(4 * ADDRESS_ERROR);

    // reset alone with no transfer, then a write and reads
    apb_paused = 1;
    repeat (2) @(negedge pclk);
    presetn = 1'b0;
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    repeat (4) @(negedge pclk);
    apb_paused = 0;
    apb_read(4 * ADDRESS_ID);
    apb_write(4 * ADDRESS_ERROR, 32'h0000_ff00);
    apb_read(4 * ADDRESS_ERROR);
    apb_read(4 * ADDRESS_STATE_LOW);
    background_on = 0;
    give_back_tiles('hff);
    wait_quiet();
    apb_read_all();
    finish_run();
  endtask

  task automatic test_apb();
    int unmapped [8] = '{'h018, 'h01c, 'h020, 'h0fc, 'h100, 'h400, 'h800, 'hffc};
    int start;
    start_up();
    fill((1 << LOCAL_TILES) - 1);
    for (int p = 0; p < 2; p++) traffic_tiles[p] = (1 << COLLECTOR_TILE) - 1;
    take_tiles((1 << COLLECTOR_TILE) - 1, 'h30);
    for (int p = 4; p < 6; p++) begin
      traffic_tiles[p] = (1 << COLLECTOR_TILE) - 1;
      traffic_full[p] = 1;
    end
    traffic_bypass[4] = 1;
    fork
      background_collector(70);
    join_none

    // every register read during traffic, some back to back
    apb_read_all();
    apb_post(1'b0, 4 * ADDRESS_STATE_LOW, 32'h0, 1);
    apb_post(1'b0, 4 * ADDRESS_STATE_HIGH, 32'h0, 1);
    apb_post(1'b0, 4 * ADDRESS_ID, 32'h0, 1);
    apb_post(1'b0, 4 * ADDRESS_ERROR, 32'h0, 1);
    apb_post(1'b0, 4 * ADDRESS_DRAINS, 32'h0);
    apb_wait();

    // writes to read-only registers change nothing
    for (int index = ADDRESS_ID; index <= ADDRESS_LOADS; index++)
      if (index != ADDRESS_ERROR) apb_post(1'b1, 4 * index, 32'hffff_ffff);
    apb_read_all();

    // unmapped and unaligned addresses
    foreach (unmapped[i]) begin
      apb_post(1'b1, unmapped[i], 32'hffff_ffff);
      apb_post(1'b0, unmapped[i], 32'h0);
    end
    apb_post(1'b0, 'h001, 32'h0);
    apb_post(1'b0, 'h00e, 32'h0);
    apb_post(1'b0, 'h013, 32'h0);
    apb_wait();

    // each flag group set and cleared on its own
    for (int group = 0; group < 4; group++) begin
      int base = cycle + 2;
      for (int p = 0; p < PARTITIONS; p++) begin
        if (group == 0 && p >= 6) plan_access(base, p, ROWS - 1, -1);
        if (group == 1 && p >= 6) post_release(p, 1, base);
        if (group == 2 && p >= 6 && (1 << TB) > LOCAL_TILES) post_acquire(p, LOCAL_TILES, base, 0, 3);
      end
      if (group == 3) void'(post_drain(TILES + 5));
      wait_cycles(24);
      apb_read(4 * ADDRESS_ERROR);
      apb_write(4 * ADDRESS_ERROR, 32'(1) << (group == 3 ? 24 : 8 * group + 6));
      apb_read(4 * ADDRESS_ERROR);
      apb_write(4 * ADDRESS_ERROR, 32'h01ff_ffff);
      apb_read(4 * ADDRESS_ERROR);
    end

    // core registers during a core reset answer with pslverr
    background_on = 0;
    give_back_tiles('hff);
    wait_quiet();
    agents_reset();
    apb_post(1'b0, 4 * ADDRESS_DRAINS, 32'h0);
    while (psel !== 1'b1) @(sampled);
    wait_cycles(random_below(12));
    start = cycle + 1;
    reset_from = start;
    reset_to = start + 400;
    wait_until(start + 80);
    apb_read(4 * ADDRESS_ERROR);
    apb_read(4 * ADDRESS_DRAINS);
    apb_read(4 * ADDRESS_ID);
    apb_write(4 * ADDRESS_ERROR, 32'h01ff_ffff);
    apb_read('h018);
    wait_until(reset_to + 100);
    apb_read_all();
    void'(post_drain(tile_number(3, 1)));
    wait_quiet();
    apb_read(4 * ADDRESS_DRAINS);
    finish_run();
  endtask

  task automatic test_gating();
    int granted;
    int id;
    int c;
    int at;
    start_up();
    fill((1 << LOCAL_TILES) - 1);

    // drains back to back, each from another partition, then the same with gaps
    for (int p = 0; p < PARTITIONS; p++) void'(post_drain(tile_number(p, p % LOCAL_TILES)));
    wait_quiet();
    for (int p = 0; p < PARTITIONS; p++) void'(post_drain(tile_number(7 - p, 1), cycle + 20 * p));
    wait_quiet();

    // loads back to back, then drained back
    for (int p = 0; p < PARTITIONS; p++) void'(post_load(tile_number(p, 0)));
    for (int p = 0; p < PARTITIONS; p++) void'(post_drain(tile_number(p, 0)));
    wait_quiet();

    // a load followed at once by a drain of the same tile
    void'(post_load(tile_number(2, 2)));
    void'(post_drain(tile_number(2, 2)));
    void'(post_load(tile_number(2, 2)));
    wait_quiet();

    // a load, then a grant, with reads from the first owned cycle
    for (int p = 0; p < PARTITIONS; p += 3) begin
      id = post_load(tile_number(p, 1), cycle + 2);
      wait_accepted(id, c);
      read_on_grant[p] = 4 + p % 4;
      post_acquire(p, 1, c + 3);
      wait_acquires_done();
      granted = grant_cycle[p];
      at = cycle + 1;
      for (int r = 0; r < 4; r++) plan_access(at + r, p, 4 + r, (r == 3) ? 4 : -1);
      post_release(p, 1, at + 4);
      wait_cycles(8);
    end
    wait_quiet();

    // a write in the last honoured cycle, then nothing for a while
    acquire(4, 0, granted);
    at = cycle + 2;
    post_release(4, 0, at);
    plan_access(at + 2, 4, -1, 3);
    plan_access(at + 3, 4, 3, -1);
    wait_cycles(40);
    acquire(4, 0, granted);
    plan_access(granted + 1, 4, 3, -1);
    post_release(4, 0, granted + 2);
    wait_cycles(40);
    void'(post_drain(tile_number(4, 0)));
    wait_quiet();
    apb_read(4 * ADDRESS_DRAINS);
    apb_read(4 * ADDRESS_LOADS);
    finish_run();
  endtask

  task automatic test_contention();
    int p;
    int j;
    int x;
    int a;
    int c;
    int offset;
    int kind;
    int count_before;
    int granted;
    int owner_granted;
    start_up();
    fill((1 << LOCAL_TILES) - 1);
    for (int round = 0; round < 24; round++) begin
      wait_quiet();
      p = random_below(PARTITIONS);
      j = random_below(LOCAL_TILES);
      x = tile_number(p, j);
      offset = random_below(7) - 3;
      kind = random_below(3);

      // the tile is free (kind 0), being drained (kind 1) or owned and then released (kind 2)
      if (kind == 1) void'(post_drain(x, cycle + 2));
      if (kind == 2) acquire(p, j, owner_granted);
      c = cycle + 6;
      a = c + offset;
      if (kind == 2) post_release(p, j, c + 1);
      count_before = grant_count[p];
      if (random_below(2) == 0) begin
        void'(post_command(1'b0, x, random_below(256), c));
      end else begin
        void'(post_load(x, c));
      end
      post_acquire(p, j, a);
      wait_grant(p, count_before, granted);
      for (int r = 0; r < 4; r++) plan_access(cycle + 1 + r, p, 4 * j + r, (r == 2) ? 4 * j + 1 : -1);
      post_release(p, j, cycle + 5 + random_below(4));
      wait_cycles(12);
    end

    // two commands on tiles of one partition back to back, an acquire of the second tile
    // waiting: the first completion must leave the second tile with the collector, for every
    // tile of every partition as the second one
    for (int pair = 0; pair < 2 * PARTITIONS * LOCAL_TILES; pair++) begin
      wait_quiet();
      p = (pair / 2) / LOCAL_TILES;
      j = ((pair / 2) % LOCAL_TILES + 1) % LOCAL_TILES;
      c = cycle + 2;
      if (pair % 2 == 0) begin
        void'(post_drain(tile_number(p, (pair / 2) % LOCAL_TILES), c));
        void'(post_drain(tile_number(p, j), c));
      end else begin
        void'(post_load(tile_number(p, (pair / 2) % LOCAL_TILES), c));
        void'(post_load(tile_number(p, j), c));
      end
      count_before = grant_count[p];
      post_acquire(p, j, c + 4);
      wait_grant(p, count_before, granted);
      post_release(p, j, granted + 2);
      wait_cycles(8);
    end

    wait_quiet();
    apb_read(4 * ADDRESS_DRAINS);
    apb_read(4 * ADDRESS_LOADS);
    apb_read(4 * ADDRESS_ERROR);
    finish_run();
  endtask

  initial begin
    #0.003;
    case (test_name)
      "workload": cycle_limit = 1600;
      "random": cycle_limit = 8000;
      "apb": cycle_limit = 9000;
      "errors": cycle_limit = 5000;
      default: cycle_limit = 5000;
    endcase
    fork
      begin
        #(real'(cycle_limit + 100) * period_ns * 1.2);
        $display("BENCH FAIL watchdog: time limit in test %s", test_name);
        $finish;
      end
    join_none
    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "quarter": test_quarter();
      "random": test_random();
      "ownership": test_ownership();
      "errors": test_errors();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "apb": test_apb();
      "gating": test_gating();
      "contention": test_contention();
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $finish;
      end
    endcase
  end

endmodule
