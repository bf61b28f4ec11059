module arf_apb_regs
  import arf_pkg::*;
#(
  parameter int ERROR_BITS = 3 * PARTITIONS + 1
) (
  input  logic pclk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [11:0] paddr,
  input  logic psel,
  input  logic penable,
  input  logic pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,

  input  logic core_rst_n,
  output logic snapshot_request,
  output logic [ERROR_BITS-1:0] clear_mask,
  input  logic snapshot_acknowledge,
  input  logic [2*TILES-1:0] snapshot_tile_state,
  input  logic [ERROR_BITS-1:0] snapshot_error,
  input  logic [15:0] snapshot_drain_count,
  input  logic [15:0] snapshot_load_count
);

  typedef enum logic [1:0] {
    ACCESS_IDLE = 2'd0,
    ACCESS_REQUEST = 2'd1,
    ACCESS_WAIT = 2'd2
  } access_state_t;

  localparam logic [9:0] REGISTER_ID = 10'd0;
  localparam logic [9:0] REGISTER_TILE_STATE_LO = 10'd1;
  localparam logic [9:0] REGISTER_TILE_STATE_HI = 10'd2;
  localparam logic [9:0] REGISTER_ERROR = 10'd3;
  localparam logic [9:0] REGISTER_DRAIN_COUNT = 10'd4;
  localparam logic [9:0] REGISTER_LOAD_COUNT = 10'd5;

  // core domain status
  logic core_reset_n_sync;
  logic acknowledge_sync;
  logic core_in_reset;

  arf_sync #(
    .WIDTH(2)
  ) u_core_sync (
    .clk(pclk),
    .async_in({core_rst_n, snapshot_acknowledge}),
    .sync_out({core_reset_n_sync, acknowledge_sync})
  );

  assign core_in_reset = ~core_reset_n_sync;

  // address decode
  // a transfer starts on psel alone, so one whose setup phase fell inside the APB reset still starts
  logic [9:0] register_index;
  logic core_register;
  access_state_t state;
  logic start;
  logic start_core;

  assign register_index = paddr[11:2];
  assign core_register = (register_index >= REGISTER_TILE_STATE_LO) & (register_index <= REGISTER_LOAD_COUNT);
  assign start = (state == ACCESS_IDLE) & psel & ~pready;
  assign start_core = start & core_register & ~core_in_reset;

  // request side of the handshake, the mask and register select held while the request is high
  logic [2:0] core_select;
  logic core_write;
  logic hold_clk;

  arf_clock_gate u_hold_gate (
    .clk(pclk),
    .enable(start_core),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    core_select <= register_index[2:0];
    core_write <= pwrite;
    if (pwrite & (register_index == REGISTER_ERROR)) begin
      clear_mask <= pwdata[ERROR_BITS-1:0];
    end else begin
      clear_mask <= '0;
    end
  end

  // snapshot fields
  logic [63:0] tile_state_wide;
  logic [31:0] tile_state_low;
  logic [31:0] tile_state_high;
  logic [31:0] core_data;

  assign tile_state_wide = 64'(snapshot_tile_state);
  assign tile_state_low = tile_state_wide[31:0];
  assign tile_state_high = tile_state_wide[63:32];

  always_comb begin
    case (core_select)
      REGISTER_TILE_STATE_LO[2:0]: core_data = tile_state_low;
      REGISTER_TILE_STATE_HI[2:0]: core_data = tile_state_high;
      REGISTER_ERROR[2:0]: core_data = 32'(snapshot_error);
      REGISTER_DRAIN_COUNT[2:0]: core_data = {16'd0, snapshot_drain_count};
      REGISTER_LOAD_COUNT[2:0]: core_data = {16'd0, snapshot_load_count};
      default: core_data = 32'd0;
    endcase
  end

  // completion
  logic finish_local;
  logic finish_core;
  logic finish;
  logic [31:0] finish_data;
  logic finish_error;

  assign finish_local = start & ~start_core;
  assign finish_core = (state == ACCESS_WAIT) & acknowledge_sync;
  assign finish = finish_local | finish_core;

  always_comb begin
    if (finish_core) begin
      finish_error = core_in_reset;
      finish_data = (core_in_reset | core_write) ? 32'd0 : core_data;
    end else begin
      finish_error = core_register;
      finish_data = (~pwrite & (register_index == REGISTER_ID)) ? ARF_ID : 32'd0;
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state <= ACCESS_IDLE;
      snapshot_request <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      pready <= finish;
      pslverr <= finish & finish_error;
      case (state)
        ACCESS_IDLE: begin
          if (start_core) begin
            state <= ACCESS_REQUEST;
          end
        end
        // a new request waits for the acknowledge of the last one to fall, also after an APB reset
        ACCESS_REQUEST: begin
          if (!acknowledge_sync) begin
            snapshot_request <= 1'b1;
            state <= ACCESS_WAIT;
          end
        end
        ACCESS_WAIT: begin
          if (acknowledge_sync) begin
            snapshot_request <= 1'b0;
            state <= ACCESS_IDLE;
          end
        end
        default: begin
          state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  logic read_clk;

  arf_clock_gate u_read_gate (
    .clk(pclk),
    .enable(~rst_n | finish),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      prdata <= 32'd0;
    end else begin
      prdata <= finish_data;
    end
  end

endmodule
