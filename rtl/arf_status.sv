module arf_status
  import arf_pkg::*;
#(
  parameter int ERROR_BITS = 3 * PARTITIONS + 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [PARTITIONS-1:0] access_error,
  input  logic [PARTITIONS-1:0] release_error,
  input  logic [PARTITIONS-1:0] acquire_error,
  input  logic command_error,
  input  logic drain_done,
  input  logic load_done,
  input  logic [2*TILES-1:0] tile_state,

  input  logic snapshot_request,
  input  logic [ERROR_BITS-1:0] clear_mask,
  output logic snapshot_acknowledge,
  output logic [2*TILES-1:0] snapshot_tile_state,
  output logic [ERROR_BITS-1:0] snapshot_error,
  output logic [15:0] snapshot_drain_count,
  output logic [15:0] snapshot_load_count
);

  // handshake
  logic request_sync;
  logic capture;

  arf_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .async_in(snapshot_request),
    .sync_out(request_sync)
  );

  // no reset here: the acknowledge follows the request, which the APB reset clears, so a core reset
  // in the middle of an access can neither hang it nor retake the snapshot under it
  always_ff @(posedge clk) begin
    snapshot_acknowledge <= request_sync;
  end

  assign capture = request_sync & ~snapshot_acknowledge;

  // sticky error flags
  // the clear mask is held by the APB side while the request is high
  logic [ERROR_BITS-1:0] error_set;
  logic [ERROR_BITS-1:0] error_clear;
  logic [ERROR_BITS-1:0] error_flags;
  logic error_clk;

  assign error_set = {command_error, acquire_error, release_error, access_error};
  assign error_clear = capture ? clear_mask : '0;

  arf_clock_gate u_error_gate (
    .clk(clk),
    .enable(~rst_n | capture | (|error_set)),
    .test_enable(scan_en),
    .gated_clk(error_clk)
  );

  always_ff @(posedge error_clk) begin
    if (!rst_n) begin
      error_flags <= '0;
    end else begin
      error_flags <= error_set | (error_flags & ~error_clear);
    end
  end

  // tile counters
  logic [15:0] drain_count;
  logic [15:0] load_count;
  logic drain_count_clk;
  logic load_count_clk;

  arf_clock_gate u_drain_count_gate (
    .clk(clk),
    .enable(~rst_n | drain_done),
    .test_enable(scan_en),
    .gated_clk(drain_count_clk)
  );

  always_ff @(posedge drain_count_clk) begin
    if (!rst_n) begin
      drain_count <= 16'd0;
    end else begin
      drain_count <= drain_count + 16'd1;
    end
  end

  arf_clock_gate u_load_count_gate (
    .clk(clk),
    .enable(~rst_n | load_done),
    .test_enable(scan_en),
    .gated_clk(load_count_clk)
  );

  always_ff @(posedge load_count_clk) begin
    if (!rst_n) begin
      load_count <= 16'd0;
    end else begin
      load_count <= load_count + 16'd1;
    end
  end

  // snapshot, read by the APB side only after it has seen the acknowledge
  logic snapshot_clk;

  arf_clock_gate u_snapshot_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_tile_state <= tile_state;
    snapshot_error <= error_flags;
    snapshot_drain_count <= drain_count;
    snapshot_load_count <= load_count;
  end

endmodule
