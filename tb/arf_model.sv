package arf_model_pkg;

  import arf_pkg::*;

  localparam int NEVER = 32'h3fff_ffff;
  localparam int HISTORY = 1 << 15;

  // tile states as the TILE_STATE registers encode them
  localparam int FREE = 0;
  localparam int OWNED = 1;
  localparam int DRAINING = 2;
  localparam int LOADING = 3;

  // answers to "can this happen in this cycle"
  localparam int NO = 0;
  localparam int MAYBE = 1;
  localparam int YES = 2;

  // acquire tracking per tensor core
  localparam int ACQUIRE_IDLE = 0;
  localparam int ACQUIRE_PENDING = 1;
  localparam int ACQUIRE_HELD = 2;

  // error register bits
  localparam int FLAG_ACCESS = 0;
  localparam int FLAG_RELEASE = 8;
  localparam int FLAG_ACQUIRE = 16;
  localparam int FLAG_COMMAND = 24;
  localparam int FLAGS = 25;

  // the interface leaves these latencies open, so the model allows them as slack
  localparam int FLAG_DELAY = 10;
  localparam int COUNT_DELAY = 3;
  localparam int ROOM_SLACK = 2;

  localparam logic [31:0] ID_VALUE = {24'hA2F001, 8'(ROWS)};

  localparam int ADDRESS_ID = 0;
  localparam int ADDRESS_STATE_LOW = 1;
  localparam int ADDRESS_STATE_HIGH = 2;
  localparam int ADDRESS_ERROR = 3;
  localparam int ADDRESS_DRAINS = 4;
  localparam int ADDRESS_LOADS = 5;

  function automatic int max2(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int min2(int a, int b);
    return (a < b) ? a : b;
  endfunction

  class arf_random;
    logic [63:0] state;

    function new(int seed);
      state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h2545_f491_4f6c_dd1d);
      for (int i = 0; i < 8; i++) void'(next());
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[31:0] ^ state[63:32];
    endfunction

    function int below(int limit);
      return (limit <= 1) ? 0 : int'(next() % limit);
    endfunction

    function logic [ROW_BITS-1:0] row();
      logic [ROW_BITS-1:0] value;
      for (int i = 0; i < ROW_BITS / 32; i++) value[32*i +: 32] = next();
      return value;
    endfunction
  endclass

  class cycle_list;
    int cycles [$];
  endclass

  class arf_transfer;
    bit load;
    bit outside;
    int tile;
    int vreg;
    int epoch;
    int accepted;
    int taken;
    bit exact;
    int start;
    int last_earliest;
    int last_latest;
    int first_word;
    int words;
    bit word2_seen;
    bit cancelled;
    int first_valid;
    int word_cycle [4];
    logic [ROW_BITS-1:0] word [4];
    bit [7:0] known [4];

    function new(bit load, int tile, int vreg, int accepted);
      this.load = load;
      this.tile = tile;
      this.vreg = vreg;
      this.outside = (tile >= TILES);
      this.accepted = accepted;
      taken = NEVER;
      epoch = 0;
      exact = 0;
      start = 0;
      last_earliest = NEVER;
      last_latest = NEVER;
      first_word = -1;
      words = 0;
      word2_seen = 0;
      cancelled = 0;
      first_valid = NEVER;
      for (int k = 0; k < 4; k++) begin
        word_cycle[k] = NEVER;
        word[k] = '0;
        known[k] = '0;
      end
    endfunction
  endclass

  class apb_record;
    bit write;
    int address;
    logic [31:0] data;
    bit error;
    int first;
    int last;
    int due;

    function new(bit write, int address, logic [31:0] data, bit error, int first, int last);
      this.write = write;
      this.address = address;
      this.data = data;
      this.error = error;
      this.first = first;
      this.last = last;
      this.due = last + FLAG_DELAY + 6;
    endfunction
  endclass

  class arf_model;

    int errors;
    int now;

    // clk cycles in which the apb side may still see the core's reset, about four pclk periods
    int apb_reset_margin;

    // outputs of the cycle being sampled, written by the bench
    bit [PARTITIONS-1:0] out_grant;
    logic [PARTITIONS-1:0][ROW_BITS-1:0] out_tc_rd_data;
    bit out_cmd_ready;
    bit out_rd_valid;
    logic [ROW_BITS-1:0] out_rd_data;
    logic [7:0] out_rd_vreg;
    bit out_wr_ready;

    // inputs of the cycle being recorded, written by the bench
    bit in_rst_n;
    logic [PARTITIONS-1:0][ROWS-1:0] in_rd_sel;
    logic [PARTITIONS-1:0][ROWS-1:0] in_wr_sel;
    logic [PARTITIONS-1:0][ROW_BITS-1:0] in_wr_data;
    bit [PARTITIONS-1:0] in_acq_valid;
    logic [PARTITIONS-1:0][TB-1:0] in_acq_tile;
    bit [PARTITIONS-1:0] in_rel_valid;
    logic [PARTITIONS-1:0][TB-1:0] in_rel_tile;
    bit in_cmd_valid;
    bit in_cmd_op;
    logic [4:0] in_cmd_tile;
    logic [7:0] in_cmd_vreg;
    bit in_rd_ready;
    bit in_wr_valid;
    logic [ROW_BITS-1:0] in_wr_data_vrf;

    // recent cycles
    bit [PARTITIONS-1:0] grant_ring [16];
    bit cmd_ready_ring [16];
    bit wr_ready_ring [16];
    bit rd_valid_ring [16];
    logic [ROW_BITS-1:0] rd_data_ring [16];
    logic [7:0] rd_vreg_ring [16];
    bit rd_ready_ring [16];
    bit [PARTITIONS-1:0] acq_valid_ring [16];
    int acq_tile_ring [16][PARTITIONS];
    bit [PARTITIONS-1:0] rel_valid_ring [16];
    int rel_tile_ring [16][PARTITIONS];

    // resets, one entry per assertion of rst_n
    int reset_first [$];
    int reset_last [$];
    int reset_epoch [$];
    bit last_rst_n;
    int epoch;

    // scoreboard
    int tile_state [TILES];
    arf_transfer tile_transfer [TILES];
    logic [4*TILES-1:0] state_history [];
    int acquire_mode [PARTITIONS];
    int acquire_tile [PARTITIONS];
    int acquire_raised [PARTITIONS];
    int acquire_grant [PARTITIONS];
    arf_transfer commands [$];

    // collector
    arf_transfer drains [$];
    arf_transfer loads [$];
    arf_transfer transfers [$];
    bit drain_exact;

    // array contents
    logic [ROW_BITS-1:0] array_data [PARTITIONS][ROWS];
    bit [1:0] array_known [PARTITIONS][ROWS];
    int row_write_cycle [PARTITIONS][ROWS];

    // tensor read results in flight, by the cycle they show
    int result_cycle [PARTITIONS][4];
    logic [ROW_BITS-1:0] result_data [PARTITIONS][4];
    bit [7:0] result_known [PARTITIONS][4];
    int result_read_cycle [PARTITIONS][4];
    int result_write_cycle [PARTITIONS][4];
    bit result_honoured [PARTITIONS][4];
    logic [ROW_BITS-1:0] read_expect [PARTITIONS];
    bit [7:0] read_known [PARTITIONS];

    // error flags: set events per bit, and clears
    cycle_list flag_sets [FLAGS];
    int clear_first [$];
    int clear_last [$];
    bit [FLAGS-1:0] clear_mask [$];

    apb_record apb_pending [$];

    // how much was judged
    int judged_reads;
    int judged_words;
    int judged_grants;
    int judged_commands;
    int judged_registers;

    // load words taken before the model has decided the take of their load
    logic [ROW_BITS-1:0] spare_word [$];
    int spare_cycle [$];

    // tensor accesses confirmed by a matching read, by the cycle they were presented
    int confirmed [];
    bit write_confirmed [int];

    function new();
      errors = 0;
      now = 0;
      apb_reset_margin = 44;
      judged_reads = 0;
      judged_words = 0;
      judged_grants = 0;
      judged_commands = 0;
      judged_registers = 0;
      epoch = 0;
      last_rst_n = 0;
      reset_first.push_back(0);
      reset_last.push_back(NEVER);
      reset_epoch.push_back(1);
      for (int b = 0; b < FLAGS; b++) flag_sets[b] = new();
      state_history = new[HISTORY];
      foreach (state_history[i]) state_history[i] = '0;
      for (int x = 0; x < TILES; x++) begin
        tile_state[x] = FREE;
        tile_transfer[x] = null;
      end
      for (int i = 0; i < 16; i++) begin
        grant_ring[i] = '0;
        cmd_ready_ring[i] = 0;
        wr_ready_ring[i] = 0;
        rd_valid_ring[i] = 0;
        rd_data_ring[i] = '0;
        rd_vreg_ring[i] = '0;
        rd_ready_ring[i] = 0;
        acq_valid_ring[i] = '0;
        rel_valid_ring[i] = '0;
        for (int p = 0; p < PARTITIONS; p++) begin
          acq_tile_ring[i][p] = 0;
          rel_tile_ring[i][p] = 0;
        end
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        acquire_mode[p] = ACQUIRE_IDLE;
        acquire_tile[p] = 0;
        acquire_raised[p] = 0;
        acquire_grant[p] = 0;
        read_expect[p] = '0;
        read_known[p] = '0;
        for (int k = 0; k < 4; k++) begin
          result_cycle[p][k] = -1;
          result_data[p][k] = '0;
          result_known[p][k] = '0;
          result_read_cycle[p][k] = 0;
          result_write_cycle[p][k] = -1;
          result_honoured[p][k] = 0;
        end
        for (int r = 0; r < ROWS; r++) begin
          array_data[p][r] = '0;
          array_known[p][r] = '0;
          row_write_cycle[p][r] = -1;
        end
      end
      drain_exact = 1;
      confirmed = new[HISTORY];
      foreach (confirmed[i]) confirmed[i] = 0;
      out_grant = '0;
      out_tc_rd_data = '0;
      out_cmd_ready = 0;
      out_rd_valid = 0;
      out_rd_data = '0;
      out_rd_vreg = '0;
      out_wr_ready = 0;
      in_rst_n = 0;
      in_rd_sel = '0;
      in_wr_sel = '0;
      in_wr_data = '0;
      in_acq_valid = '0;
      in_acq_tile = '0;
      in_rel_valid = '0;
      in_rel_tile = '0;
      in_cmd_valid = 0;
      in_cmd_op = 0;
      in_cmd_tile = '0;
      in_cmd_vreg = '0;
      in_rd_ready = 0;
      in_wr_valid = 0;
      in_wr_data_vrf = '0;
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 20) $display("BENCH FAIL cycle %0d: %s", now, message);
    endfunction

    // reset windows

    function bit in_reset(int s);
      for (int i = 0; i < reset_first.size(); i++)
        if (s >= reset_first[i] + 1 && s <= reset_last[i]) return 1;
      return 0;
    endfunction

    function bit shows_reset(int m);
      return in_reset(m - 1);
    endfunction

    // the cycles E-1 and E, whose tensor writes the interface leaves open
    function bit reset_edge(int t);
      for (int i = 0; i < reset_first.size(); i++)
        if (t == reset_first[i] - 1 || t == reset_first[i]) return 1;
      return 0;
    endfunction

    // the cycles E and E+1, whose outputs come from a pipeline that the reset is about to clear
    function bit before_reset(int m);
      return in_reset(m + 1) && !shows_reset(m);
    endfunction

    function bit started(int s);
      return s > reset_first[0] && reset_first.size() > 0;
    endfunction

    function int tile_of(int partition, int local_tile);
      return partition * LOCAL_TILES + local_tile;
    endfunction

    function bit owned_in(int x, int cycle);
      if (cycle < 0 || cycle >= HISTORY) return 0;
      return state_history[cycle][4*x +: 4] == 4'b0010;
    endfunction

    // tile state and room

    function int tile_free(int x, int s);
      arf_transfer t;
      int lo;
      int hi;
      case (tile_state[x])
        FREE: return YES;
        OWNED: return NO;
        default: begin
          t = tile_transfer[x];
          lo = (t.last_earliest == NEVER) ? NEVER : t.last_earliest + 1;
          hi = (t.last_latest == NEVER) ? NEVER : t.last_latest + 1;
          if (s >= hi) begin
            tile_state[x] = FREE;
            return YES;
          end
          if (s < lo) return NO;
          return MAYBE;
        end
      endcase
    endfunction

    function int held(arf_transfer t, int s);
      int hi;
      if (t.cancelled) return NO;
      if (t.taken >= s) return NO;
      if (s < t.last_earliest) return YES;
      hi = (t.last_latest == NEVER) ? NEVER : t.last_latest + ROOM_SLACK;
      if (s > hi) return NO;
      return MAYBE;
    endfunction

    function int room(bit load, int s);
      int certain = 0;
      int possible = 0;
      int answer;
      if (load) begin
        foreach (loads[i]) begin
          answer = held(loads[i], s);
          if (answer == YES) certain++;
          if (answer == MAYBE) possible++;
        end
      end else begin
        foreach (drains[i]) begin
          answer = held(drains[i], s);
          if (answer == YES) certain++;
          if (answer == MAYBE) possible++;
        end
      end
      if (certain >= 2) return NO;
      if (certain + possible < 2) return YES;
      return MAYBE;
    endfunction

    function int both(int a, int b);
      if (a == NO || b == NO) return NO;
      if (a == YES && b == YES) return YES;
      return MAYBE;
    endfunction

    // the tile was seen free in cycle s, so its transfer ended before s
    function void tile_seen_free(int x, int s);
      arf_transfer t = tile_transfer[x];
      if (tile_state[x] != DRAINING && tile_state[x] != LOADING) return;
      if (t == null) return;
      if (t.last_latest > s - 1) t.last_latest = s - 1;
      if (t.last_earliest > t.last_latest) fail($sformatf("tile %0d free in cycle %0d, before its transfer could end", x, s));
    endfunction

    // the tile was seen busy in cycle s
    function void tile_seen_busy(int x, int s);
      arf_transfer t = tile_transfer[x];
      if (t == null) return;
      if (t.last_earliest < s) t.last_earliest = s;
      if (t.last_latest != NEVER && t.last_earliest > t.last_latest)
        fail($sformatf("tile %0d still not free in cycle %0d", x, s));
    endfunction

    // flags

    function void flag_set(int bit_index, int t);
      cycle_list list = flag_sets[bit_index];
      if (list.cycles.size() > 0 && list.cycles[list.cycles.size() - 1] == t) return;
      list.cycles.push_back(t);
    endfunction

    // returns 0 or 1 when known, 2 when either is possible
    function int flag_value(int b, int x);
      int certain = -NEVER;
      int possible = -NEVER;
      int t;
      bit survives;
      cycle_list list = flag_sets[b];
      for (int i = 0; i < reset_first.size(); i++)
        if (x >= reset_first[i] + 2 && x <= reset_last[i] + 1) return 0;
      for (int i = list.cycles.size() - 1; i >= 0; i--) begin
        t = list.cycles[i];
        if (t <= x && t > possible) possible = t;
        if (t + FLAG_DELAY <= x && t > certain) certain = t;
        if (t + FLAG_DELAY + 8 < x && certain != -NEVER) break;
      end
      if (certain != -NEVER) begin
        survives = 1;
        foreach (clear_first[j])
          if (clear_mask[j][b] && clear_first[j] <= x && clear_last[j] > certain) survives = 0;
        for (int i = 0; i < reset_first.size(); i++)
          if (reset_first[i] + 2 <= x && reset_last[i] + 1 >= certain) survives = 0;
        if (survives) return 1;
      end
      if (possible == -NEVER) return 0;
      foreach (clear_first[j])
        if (clear_mask[j][b] && clear_last[j] <= x && clear_first[j] > possible + FLAG_DELAY) return 0;
      for (int i = 0; i < reset_first.size(); i++)
        if (reset_last[i] + 1 <= x && possible + FLAG_DELAY <= reset_last[i] + 1) return 0;
      return 2;
    endfunction

    function void count_range(bit load, int x, output int lo, output int hi);
      int chosen = -1;
      lo = 0;
      hi = 0;
      for (int i = 0; i < reset_first.size(); i++) begin
        if (reset_first[i] + 2 <= x) chosen = i;
      end
      if (chosen < 0) return;
      if (x <= reset_last[chosen] + 1) return;
      foreach (transfers[i]) begin
        if (transfers[i].load != load || transfers[i].epoch != reset_epoch[chosen]) continue;
        if (transfers[i].last_earliest != NEVER && transfers[i].last_earliest + 1 <= x) hi++;
        if (transfers[i].last_latest != NEVER && transfers[i].last_latest + 1 + COUNT_DELAY <= x
            && !transfers[i].cancelled) lo++;
      end
    endfunction

    function bit register_matches(int address, logic [31:0] value, int x);
      int lo;
      int hi;
      int f;
      bit [3:0] mask;
      case (address)
        ADDRESS_STATE_LOW, ADDRESS_STATE_HIGH: begin
          if (x < 0 || x >= HISTORY) return 0;
          for (int i = 0; i < 16; i++) begin
            int x_tile = (address == ADDRESS_STATE_LOW) ? i : 16 + i;
            int state = value[2*i +: 2];
            if (x_tile >= TILES) begin
              if (state != 0) return 0;
            end else begin
              mask = state_history[x][4*x_tile +: 4];
              if (!mask[state]) return 0;
            end
          end
          return 1;
        end
        ADDRESS_ERROR: begin
          if (value[31:FLAGS] != 0) return 0;
          for (int b = 0; b < FLAGS; b++) begin
            f = flag_value(b, x);
            if (f != 2 && f != value[b]) return 0;
          end
          return 1;
        end
        ADDRESS_DRAINS, ADDRESS_LOADS: begin
          if (value[31:16] != 0) return 0;
          count_range(address == ADDRESS_LOADS, x, lo, hi);
          return value[15:0] >= lo && value[15:0] <= hi;
        end
        default: return 0;
      endcase
    endfunction

    function string describe_register(int address, int x);
      string text = "";
      int lo;
      int hi;
      int f;
      case (address)
        ADDRESS_STATE_LOW, ADDRESS_STATE_HIGH: begin
          for (int i = 15; i >= 0; i--) begin
            int x_tile = (address == ADDRESS_STATE_LOW) ? i : 16 + i;
            if (x_tile < TILES) text = {text, $sformatf("%h", state_history[x][4*x_tile +: 4])};
          end
          return {"state masks ", text};
        end
        ADDRESS_ERROR: begin
          for (int b = FLAGS - 1; b >= 0; b--) begin
            f = flag_value(b, x);
            text = {text, (f == 2) ? "x" : $sformatf("%0d", f)};
          end
          return {"flags ", text};
        end
        default: begin
          count_range(address == ADDRESS_LOADS, x, lo, hi);
          return $sformatf("count %0d to %0d", lo, hi);
        end
      endcase
    endfunction

    // apb

    function int reset_relation(int first, int last);
      bit overlap = 0;
      for (int i = 0; i < reset_first.size(); i++) begin
        int lo = reset_first[i] + 1;
        int hi = reset_last[i];
        if (first >= lo + apb_reset_margin && last <= hi) return YES;
        if (last >= lo - 4 && first <= ((hi == NEVER) ? NEVER : hi + apb_reset_margin)) overlap = 1;
      end
      return overlap ? MAYBE : NO;
    endfunction

    function void apb_done(bit write, int address, logic [31:0] data, bit error, int first, int last);
      apb_record record = new(write, address, data, error, first, last);
      apb_pending.push_back(record);
      if (write) apb_write_clear(address, data, error, first, last);
    endfunction

    function void apb_evaluate(apb_record record);
      int relation = reset_relation(record.first, record.last);
      bit found = 0;
      string text;
      if (relation == YES) begin
        if (!record.error) fail($sformatf("apb access to 0x%03x during core reset completed without pslverr", record.address * 4));
        if (!record.write && record.data != 0) fail($sformatf("apb read of 0x%03x during core reset returned 0x%08x, not zero", record.address * 4, record.data));
        return;
      end
      if (record.error) begin
        if (relation == NO) fail($sformatf("apb access to 0x%03x completed with pslverr outside core reset", record.address * 4));
        return;
      end
      if (record.write) return;
      judged_registers++;
      for (int x = record.first - 1; x <= record.last + 1 && !found; x++)
        if (register_matches(record.address, record.data, x)) found = 1;
      if (!found) begin
        text = describe_register(record.address, record.last);
        fail($sformatf("apb read of 0x%03x in cycles %0d to %0d returned 0x%08x, model at the end has %s",
                       record.address * 4, record.first, record.last, record.data, text));
      end
    endfunction

    // a clear is recorded at once, so that the reads after it are judged with it
    function void apb_write_clear(int address, logic [31:0] data, bit error, int first, int last);
      int relation = reset_relation(first, last);
      if (address != ADDRESS_ERROR) return;
      if (error || relation == YES) return;
      clear_first.push_back(first - 1);
      clear_last.push_back(last + 1);
      clear_mask.push_back(data[FLAGS-1:0]);
    endfunction

    // inputs of cycle n, once the bench has chosen them

    function void record_inputs(int n);
      int slot = n & 15;
      int x;
      int r;
      int local_tile;
      arf_transfer t;
      arf_transfer head;

      now = n;

      // reset edges
      if (!in_rst_n && last_rst_n) begin
        reset_first.push_back(n + 1);
        reset_last.push_back(NEVER);
        reset_epoch.push_back(epoch + 1);
      end
      if (in_rst_n && !last_rst_n) reset_last[reset_last.size() - 1] = n + 1;
      last_rst_n = in_rst_n;

      acq_valid_ring[slot] = in_acq_valid;
      rel_valid_ring[slot] = in_rel_valid;
      for (int p = 0; p < PARTITIONS; p++) begin
        acq_tile_ring[slot][p] = in_acq_tile[p];
        rel_tile_ring[slot][p] = in_rel_tile[p];
      end
      rd_ready_ring[slot] = in_rd_ready;

      // tensor writes, then reads, so that a read sees the write of its own cycle
      for (int p = 0; p < PARTITIONS; p++) begin
        if (in_wr_sel[p] != 0) begin
          if ($countones(in_wr_sel[p]) != 1) fail($sformatf("bench: tc%0d_wr_sel not one-hot", p));
          r = 0;
          for (int i = 0; i < ROWS; i++) if (in_wr_sel[p][i]) r = i;
          x = tile_of(p, r / 4);
          if (reset_edge(n)) begin
            array_known[p][r] = 2'b00;
          end else if (!started(n) || in_reset(n)) begin
          end else if (owned_in(x, n - 1)) begin
            array_data[p][r] = in_wr_data[p];
            array_known[p][r] = 2'b11;
            row_write_cycle[p][r] = n;
          end else begin
            flag_set(FLAG_ACCESS + p, n);
          end
        end
        if (in_rd_sel[p] != 0) begin
          int k = (n + 2) & 3;
          if ($countones(in_rd_sel[p]) != 1) fail($sformatf("bench: tc%0d_rd_sel not one-hot", p));
          r = 0;
          for (int i = 0; i < ROWS; i++) if (in_rd_sel[p][i]) r = i;
          x = tile_of(p, r / 4);
          result_cycle[p][k] = n + 2;
          result_read_cycle[p][k] = n;
          result_write_cycle[p][k] = -1;
          result_honoured[p][k] = 0;
          if (reset_edge(n) || !started(n)) begin
            result_data[p][k] = '0;
            result_known[p][k] = '0;
          end else if (in_reset(n)) begin
            result_data[p][k] = '0;
            result_known[p][k] = '1;
          end else if (owned_in(x, n - 1)) begin
            result_data[p][k] = array_data[p][r];
            result_known[p][k] = {{4{array_known[p][r][1]}}, {4{array_known[p][r][0]}}};
            result_write_cycle[p][k] = row_write_cycle[p][r];
            result_honoured[p][k] = 1;
          end else begin
            result_data[p][k] = '0;
            result_known[p][k] = '1;
            flag_set(FLAG_ACCESS + p, n);
          end
        end
      end

      // command port
      if (in_cmd_valid && out_cmd_ready && started(n) && !in_reset(n)) begin
        t = new(in_cmd_op, in_cmd_tile, in_cmd_vreg, n);
        commands.push_back(t);
      end

      // drained words
      head = null;
      foreach (drains[i]) if (head == null && !drains[i].cancelled && drains[i].words < 4) head = drains[i];
      if (out_rd_valid && in_rd_ready && head != null && !before_reset(n) && !shows_reset(n)) begin
        head.word_cycle[head.words] = n;
        head.words++;
      end
      if (!in_rd_ready && head != null) begin
        if (drain_exact) begin
          foreach (drains[i]) begin
            if (drains[i].exact) begin
              drains[i].exact = 0;
              if (drains[i].last_latest >= n) drains[i].last_latest = NEVER;
            end
          end
        end
        drain_exact = 0;
      end

      // load words, matched to loads in command order once the take is known
      if (in_wr_valid && out_wr_ready && started(n) && !before_reset(n) && !shows_reset(n)) begin
        spare_word.push_back(in_wr_data_vrf);
        spare_cycle.push_back(n);
        assign_words();
      end
    endfunction

    function void assign_words();
      foreach (loads[i]) begin
        arf_transfer t = loads[i];
        if (t.cancelled) continue;
        while (t.words < 4 && spare_word.size() > 0) begin
          t.word[t.words] = spare_word.pop_front();
          t.word_cycle[t.words] = spare_cycle.pop_front();
          t.words++;
          if (t.words == 4) load_words_done(t);
        end
      end
    endfunction

    function void load_words_done(arf_transfer t);
      arf_transfer previous = null;
      int w0 = t.word_cycle[0];
      int w1 = t.word_cycle[1];
      int w3 = t.word_cycle[3];
      int p;
      int j;
      int r;
      if (t.outside) begin
        t.last_earliest = w3;
        t.last_latest = w3 + 14;
        return;
      end
      foreach (loads[i]) begin
        if (loads[i] == t) break;
        if (!loads[i].outside && !loads[i].cancelled) previous = loads[i];
      end
      if (w3 == w0 + 3 && (previous == null || (previous.last_latest != NEVER && previous.last_latest <= w0 + 3))) begin
        t.exact = 1;
        t.last_earliest = w0 + 11;
        t.last_latest = w0 + 11;
      end else begin
        t.exact = 0;
        t.last_earliest = max2(max2(w1 + 10, w3 + 6), (previous == null) ? 0 : previous.last_earliest + 8);
        t.last_latest = NEVER;
      end

      // lane l of word k is row l%4, element 2k + l/4
      p = t.tile / LOCAL_TILES;
      j = t.tile % LOCAL_TILES;
      for (int row = 0; row < 4; row++) begin
        r = 4 * j + row;
        for (int e = 0; e < 8; e++) begin
          int k = e / 2;
          int lane = row + 4 * (e % 2);
          array_data[p][r][32*e +: 32] = t.word[k][32*lane +: 32];
        end
        array_known[p][r] = 2'b11;
        row_write_cycle[p][r] = -1;
      end
    endfunction

    function void drain_snapshot(arf_transfer t);
      int p = t.tile / LOCAL_TILES;
      int j = t.tile % LOCAL_TILES;
      int r;
      for (int k = 0; k < 4; k++) begin
        for (int lane = 0; lane < 8; lane++) begin
          r = 4 * j + lane % 4;
          t.word[k][32*lane +: 32] = array_data[p][r][32*(2*k + lane/4) +: 32];
          t.known[k][lane] = array_known[p][r][k / 2];
        end
      end
    endfunction

    function void take_command(int s);
      arf_transfer t = commands.pop_front();
      arf_transfer previous = null;
      int x = t.tile;
      t.taken = s;
      t.epoch = epoch;
      if (t.outside) begin
        flag_set(FLAG_COMMAND, s);
        if (t.load) begin
          t.last_earliest = NEVER;
          loads.push_back(t);
          assign_words();
        end
        return;
      end
      tile_seen_free(x, s);
      tile_state[x] = t.load ? LOADING : DRAINING;
      tile_transfer[x] = t;
      transfers.push_back(t);
      if (t.load) begin
        t.last_earliest = NEVER;
        t.last_latest = NEVER;
        loads.push_back(t);
        assign_words();
        return;
      end
      drain_snapshot(t);
      foreach (drains[i]) if (!drains[i].cancelled) previous = drains[i];
      t.start = s + 1;
      if (previous != null && previous.start + 8 > t.start) t.start = previous.start + 8;
      if (drain_exact) begin
        t.exact = 1;
        t.last_earliest = t.start + 7;
        t.last_latest = t.start + 7;
        t.first_word = t.start + 9;
      end else begin
        t.exact = 0;
        t.last_earliest = t.start + 7;
        t.last_latest = NEVER;
        t.first_word = -1;
      end
      drains.push_back(t);
    endfunction

    function void apply_reset(int s);
      int p;
      int j;
      int e = reset_first[reset_first.size() - 1];
      epoch = reset_epoch[reset_epoch.size() - 1];
      foreach (loads[i]) begin
        arf_transfer t = loads[i];
        if (t.outside || t.cancelled) continue;
        if (t.words >= 2 && (t.last_latest == NEVER || t.last_latest > e - 6)) begin
          p = t.tile / LOCAL_TILES;
          j = t.tile % LOCAL_TILES;
          for (int row = 0; row < 4; row++) array_known[p][4*j + row] = 2'b00;
        end
      end
      foreach (drains[i]) if (drains[i].last_latest == NEVER || drains[i].last_latest >= e) drains[i].cancelled = 1;
      foreach (loads[i]) if (loads[i].last_latest == NEVER || loads[i].last_latest >= e) loads[i].cancelled = 1;
      drains.delete();
      loads.delete();
      drain_exact = 1;
      commands.delete();
      spare_word.delete();
      spare_cycle.delete();
      for (int x = 0; x < TILES; x++) begin
        tile_state[x] = FREE;
        tile_transfer[x] = null;
      end
      for (p = 0; p < PARTITIONS; p++) acquire_mode[p] = ACQUIRE_IDLE;
    endfunction

    // scoreboard cycle s, judged at the negative edge of cycle s+2

    function void step(int s);
      int free_now [TILES];
      int next_state [TILES];
      bit taken_by_command [TILES];
      int can;
      int space;
      int x;
      int j;
      bit seen;
      bit observed;
      bit expect_ready;
      bit expect_wr_ready;
      bit [PARTITIONS-1:0] grants;
      logic [4*TILES-1:0] masks;
      arf_transfer command;

      if (!started(s) || s + 1 >= HISTORY) return;
      grants = grant_ring[(s + 2) & 15];

      if (in_reset(s)) begin
        if (!in_reset(s - 1)) apply_reset(s);
        state_history[s + 1] = '0;
        for (x = 0; x < TILES; x++) state_history[s + 1][4*x] = 1'b1;
        if (grants != 0) fail($sformatf("tcN_acq_grant 0x%02x high in cycle %0d during core reset", grants, s + 2));
        if (cmd_ready_ring[(s + 1) & 15]) fail($sformatf("vrf_cmd_ready high in cycle %0d during core reset", s + 1));
        if (wr_ready_ring[(s + 1) & 15]) fail($sformatf("vrf_wr_ready high in cycle %0d during core reset", s + 1));
        return;
      end

      for (x = 0; x < TILES; x++) begin
        free_now[x] = tile_free(x, s);
        next_state[x] = tile_state[x];
        taken_by_command[x] = 0;
      end

      // command register, decided before the acquires
      command = (commands.size() > 0) ? commands[0] : null;
      if (command != null && command.accepted <= s - 1) begin
        observed = cmd_ready_ring[(s + 1) & 15];
        if (command.outside) begin
          space = command.load ? room(1, s) : YES;
          can = space;
        end else begin
          space = room(command.load, s);
          can = both(free_now[command.tile], space);
        end
        if (can != MAYBE) judged_commands++;
        if (can == YES && !observed)
          fail($sformatf("command %s of tile %0d (accepted in cycle %0d) not taken in cycle %0d",
                         command.load ? "load" : "drain", command.tile, command.accepted, s));
        if (can == NO && observed)
          fail($sformatf("command %s of tile %0d (accepted in cycle %0d) taken in cycle %0d while its tile was busy or its path full",
                         command.load ? "load" : "drain", command.tile, command.accepted, s));
        if (observed && can != NO) begin
          x = command.tile;
          if (!command.outside) begin
            taken_by_command[x] = 1;
            next_state[x] = command.load ? LOADING : DRAINING;
          end
          take_command(s);
        end else if (!observed && can == MAYBE && !command.outside && space == YES) begin
          tile_seen_busy(command.tile, s);
        end
      end

      // releases presented in cycle s-1
      if (!in_reset(s - 1)) begin
        for (int p = 0; p < PARTITIONS; p++) begin
          if (!rel_valid_ring[(s - 1) & 15][p]) continue;
          j = rel_tile_ring[(s - 1) & 15][p];
          if (j >= LOCAL_TILES) begin
            flag_set(FLAG_RELEASE + p, s - 1);
            continue;
          end
          x = tile_of(p, j);
          if (tile_state[x] == OWNED && free_now[x] == NO) next_state[x] = FREE;
          else flag_set(FLAG_RELEASE + p, s - 1);
        end
      end

      // acquires presented in cycle s-1
      for (int p = 0; p < PARTITIONS; p++) begin
        bit valid = acq_valid_ring[(s - 1) & 15][p] && !in_reset(s - 1);
        int requested = acq_tile_ring[(s - 1) & 15][p];
        seen = 0;
        case (acquire_mode[p])
          ACQUIRE_HELD: begin
            if (!valid) acquire_mode[p] = ACQUIRE_IDLE;
            else if (requested != acquire_tile[p] || s - 1 > acquire_grant[p]) begin
              acquire_mode[p] = ACQUIRE_PENDING;
              acquire_tile[p] = requested;
              acquire_raised[p] = s - 1;
            end
          end
          ACQUIRE_IDLE: begin
            if (valid) begin
              acquire_mode[p] = ACQUIRE_PENDING;
              acquire_tile[p] = requested;
              acquire_raised[p] = s - 1;
            end
          end
          default: begin
            if (!valid) begin
              if (acquire_tile[p] < LOCAL_TILES) fail($sformatf("bench: tc%0d_acq_valid lowered before its grant", p));
              acquire_mode[p] = ACQUIRE_IDLE;
            end else if (requested != acquire_tile[p]) begin
              fail($sformatf("bench: tc%0d_acq_tile changed before its grant", p));
            end
          end
        endcase
        seen = (acquire_mode[p] == ACQUIRE_PENDING) && valid;
        observed = grants[p];

        if (in_reset(s + 1)) begin
          if (observed) fail($sformatf("tc%0d_acq_grant high in cycle %0d during core reset", p, s + 2));
          continue;
        end
        if (!seen) begin
          if (observed) fail($sformatf("tc%0d_acq_grant high in cycle %0d with no acquire waiting", p, s + 2));
          continue;
        end
        if (acquire_tile[p] >= LOCAL_TILES) begin
          flag_set(FLAG_ACQUIRE + p, s - 1);
          if (observed) fail($sformatf("tc%0d_acq_grant high in cycle %0d for an out-of-range tile", p, s + 2));
          continue;
        end
        x = tile_of(p, acquire_tile[p]);
        can = taken_by_command[x] ? NO : free_now[x];
        if (can != MAYBE) judged_grants++;
        if (can == YES && !observed)
          fail($sformatf("tc%0d acquire of tile %0d (raised in cycle %0d) not granted in cycle %0d",
                         p, acquire_tile[p], acquire_raised[p], s + 2));
        if (can == NO && observed)
          fail($sformatf("tc%0d acquire of tile %0d (raised in cycle %0d) granted in cycle %0d while the tile was not free",
                         p, acquire_tile[p], acquire_raised[p], s + 2));
        if (observed && can != NO) begin
          tile_seen_free(x, s);
          next_state[x] = OWNED;
          acquire_mode[p] = ACQUIRE_HELD;
          acquire_grant[p] = s + 2;
          if (commands.size() > 0 && !commands[0].outside && commands[0].tile == x && commands[0].accepted <= s - 1
              && room(commands[0].load, s) == YES)
            fail($sformatf("tile %0d granted to tc%0d in cycle %0d although the waiting command should have taken it", x, p, s + 2));
        end else if (!observed && can == MAYBE) begin
          tile_seen_busy(x, s);
        end
      end

      for (x = 0; x < TILES; x++) tile_state[x] = next_state[x];

      // tile states of cycle s+1
      masks = '0;
      for (x = 0; x < TILES; x++) begin
        masks[4*x + tile_state[x]] = 1'b1;
        if (tile_state[x] == DRAINING || tile_state[x] == LOADING) begin
          if (tile_transfer[x].last_earliest != NEVER && s + 1 >= tile_transfer[x].last_earliest + 1) masks[4*x + FREE] = 1'b1;
          if (tile_transfer[x].last_latest != NEVER && s + 1 >= tile_transfer[x].last_latest + 1) masks[4*x + FREE] = 1'b1;
        end
      end
      state_history[s + 1] = masks;

      // ready outputs of cycle s+1
      expect_ready = 1;
      foreach (commands[i]) if (commands[i].accepted <= s) expect_ready = 0;
      if (!before_reset(s + 1) && cmd_ready_ring[(s + 1) & 15] != expect_ready)
        fail($sformatf("vrf_cmd_ready is %0d in cycle %0d, expected %0d", cmd_ready_ring[(s + 1) & 15], s + 1, expect_ready));
      expect_wr_ready = 0;
      foreach (loads[i]) begin
        int taken_words = 0;
        if (loads[i].cancelled || loads[i].taken > s) continue;
        for (int k = 0; k < 4; k++) if (loads[i].word_cycle[k] <= s) taken_words++;
        if (taken_words < 4) expect_wr_ready = 1;
      end
      if (!before_reset(s + 1) && wr_ready_ring[(s + 1) & 15] != expect_wr_ready)
        fail($sformatf("vrf_wr_ready is %0d in cycle %0d, expected %0d", wr_ready_ring[(s + 1) & 15], s + 1, expect_wr_ready));

      if (spare_cycle.size() > 0 && spare_cycle[0] <= s) begin
        fail($sformatf("a vrf_wr word was taken in cycle %0d with no load expecting it", spare_cycle[0]));
        void'(spare_word.pop_front());
        void'(spare_cycle.pop_front());
      end

      // retire finished transfers
      while (drains.size() > 0 && drains[0].words == 4 && drains[0].last_latest != NEVER && drains[0].last_latest + ROOM_SLACK + 2 < s)
        void'(drains.pop_front());
      while (loads.size() > 0 && loads[0].words == 4 && loads[0].last_latest != NEVER && loads[0].last_latest + ROOM_SLACK + 2 < s)
        void'(loads.pop_front());
      if (drains.size() == 0) drain_exact = 1;
    endfunction

    // outputs of cycle m that are judged at once

    function void check_outputs(int m);
      int k;
      arf_transfer head;
      bit valid = rd_valid_ring[m & 15];
      int previous = (m - 1) & 15;
      int slot;
      logic [ROW_BITS-1:0] expect_word;
      logic [7:0] expect_vreg;

      if (!started(m)) return;

      // tensor read data, held between results
      for (int p = 0; p < PARTITIONS; p++) begin
        slot = m & 3;
        if (shows_reset(m) && !shows_reset(m - 1)) read_known[p] = '0;
        if (result_cycle[p][slot] == m) begin
          read_expect[p] = result_data[p][slot];
          read_known[p] = result_known[p][slot];
          result_cycle[p][slot] = -1;
          if (result_known[p][slot] != 0) judged_reads++;
          if (result_known[p][slot] == 8'hff) begin
            bit match = (out_tc_rd_data[p] === result_data[p][slot]);
            int read_cycle = result_read_cycle[p][slot];
            int write_cycle = result_write_cycle[p][slot];
            if (match && result_honoured[p][slot]) begin
              confirmed[read_cycle]++;
              if (write_cycle >= 0 && !write_confirmed.exists(p * HISTORY + write_cycle)) begin
                write_confirmed[p * HISTORY + write_cycle] = 1;
                confirmed[write_cycle]++;
              end
            end
          end
        end
        for (int e = 0; e < 8; e++) begin
          if (read_known[p][e] && out_tc_rd_data[p][32*e +: 32] !== read_expect[p][32*e +: 32]) begin
            fail($sformatf("tc%0d_rd_data element %0d is 0x%08x in cycle %0d, expected 0x%08x",
                           p, e, out_tc_rd_data[p][32*e +: 32], m, read_expect[p][32*e +: 32]));
            break;
          end
        end
      end

      // drained words
      if (shows_reset(m)) begin
        if (valid) fail($sformatf("vrf_rd_valid high in cycle %0d during core reset", m));
        return;
      end
      if (before_reset(m)) return;
      head = null;
      foreach (drains[i]) if (head == null && !drains[i].cancelled && drains[i].words < 4) head = drains[i];

      if (rd_valid_ring[previous] && !rd_ready_ring[previous] && !before_reset(m - 1) && !shows_reset(m - 1)) begin
        if (!valid) fail($sformatf("vrf_rd_valid dropped in cycle %0d before its word was taken", m));
        else if (out_rd_data !== rd_data_ring[previous] || out_rd_vreg !== rd_vreg_ring[previous])
          fail($sformatf("vrf_rd_data or vrf_rd_vreg changed in cycle %0d while waiting for vrf_rd_ready", m));
      end

      if (!valid) begin
        if (head != null && head.words == 0 && head.exact && m == head.first_word)
          fail($sformatf("first word of the drain of tile %0d (accepted in cycle %0d) missing in cycle %0d",
                         head.tile, head.accepted, m));
        return;
      end
      if (head == null) begin
        fail($sformatf("vrf_rd_valid high in cycle %0d with no drained word outstanding", m));
        return;
      end
      k = head.words;
      if (k == 0) begin
        if (head.exact && m != head.first_word)
          fail($sformatf("first word of the drain of tile %0d (accepted in cycle %0d) in cycle %0d, expected cycle %0d",
                         head.tile, head.accepted, m, head.first_word));
        if (!head.exact && m < head.start + 9)
          fail($sformatf("first word of the drain of tile %0d in cycle %0d, earlier than cycle %0d",
                         head.tile, m, head.start + 9));
        if (head.first_valid == NEVER) head.first_valid = m;
      end
      if (k == 2 && !head.word2_seen) begin
        head.word2_seen = 1;
        if (head.last_latest > m - 1) head.last_latest = m - 1;
        if (head.last_earliest > head.last_latest) fail($sformatf("word 2 of the drain of tile %0d in cycle %0d, before its last request", head.tile, m));
      end
      expect_word = head.word[k];
      expect_vreg = 8'(head.vreg + k);
      judged_words++;
      if (out_rd_vreg !== expect_vreg)
        fail($sformatf("vrf_rd_vreg is %0d in cycle %0d, expected %0d (word %0d of tile %0d)", out_rd_vreg, m, expect_vreg, k, head.tile));
      for (int lane = 0; lane < 8; lane++) begin
        if (head.known[k][lane] && out_rd_data[32*lane +: 32] !== expect_word[32*lane +: 32]) begin
          fail($sformatf("vrf_rd_data lane %0d is 0x%08x in cycle %0d, expected 0x%08x (word %0d of tile %0d)",
                         lane, out_rd_data[32*lane +: 32], m, expect_word[32*lane +: 32], k, head.tile));
          break;
        end
      end
    endfunction

    // outputs of cycle n, and every check that falls due in it
    function void sample(int n);
      int slot = n & 15;
      now = n;
      grant_ring[slot] = out_grant;
      cmd_ready_ring[slot] = out_cmd_ready;
      wr_ready_ring[slot] = out_wr_ready;
      rd_valid_ring[slot] = out_rd_valid;
      rd_data_ring[slot] = out_rd_data;
      rd_vreg_ring[slot] = out_rd_vreg;
      step(n - 2);
      check_outputs(n);
      while (apb_pending.size() > 0 && apb_pending[0].due <= n) begin
        apb_record record = apb_pending.pop_front();
        apb_evaluate(record);
      end
    endfunction

    // the collector has nothing in flight and nothing waiting
    function bit collector_quiet();
      if (commands.size() > 0) return 0;
      if (spare_cycle.size() > 0) return 0;
      foreach (drains[i]) if (!drains[i].cancelled && drains[i].words < 4) return 0;
      foreach (loads[i]) if (!loads[i].cancelled && loads[i].words < 4) return 0;
      foreach (drains[i]) if (!drains[i].cancelled && (drains[i].last_latest == NEVER || drains[i].last_latest >= now - 2)) return 0;
      foreach (loads[i]) if (!loads[i].cancelled && !loads[i].outside && loads[i].last_latest != NEVER && loads[i].last_latest >= now - 2) return 0;
      foreach (loads[i]) if (!loads[i].cancelled && loads[i].last_latest == NEVER && loads[i].last_earliest + 24 >= now) return 0;
      return 1;
    endfunction

    function int confirmed_between(int from, int to);
      int total = 0;
      for (int i = max2(from, 0); i < min2(to, HISTORY); i++) total += confirmed[i];
      return total;
    endfunction

    function void describe();
      string text = "tile states:";
      for (int x = 0; x < TILES; x++) text = {text, $sformatf(" %0d", tile_state[x])};
      $display("%s", text);
      foreach (commands[i]) $display("command waiting: %s tile %0d accepted %0d", commands[i].load ? "load" : "drain", commands[i].tile, commands[i].accepted);
      foreach (drains[i]) $display("drain tile %0d taken %0d words %0d last %0d..%0d", drains[i].tile, drains[i].taken, drains[i].words, drains[i].last_earliest, drains[i].last_latest);
      foreach (loads[i]) $display("load tile %0d taken %0d words %0d last %0d..%0d", loads[i].tile, loads[i].taken, loads[i].words, loads[i].last_earliest, loads[i].last_latest);
    endfunction

    function void finish_checks();
      while (apb_pending.size() > 0) begin
        apb_record record = apb_pending.pop_front();
        apb_evaluate(record);
      end
      $display("judged: %0d tensor read results, %0d drained words, %0d acquire cycles, %0d command cycles, %0d core register reads",
               judged_reads, judged_words, judged_grants, judged_commands, judged_registers);
    endfunction

  endclass

endpackage
