module arf_drain_sequencer
  import arf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic take,
  input  logic [PB-1:0] take_partition,
  input  logic [TB-1:0] take_local,
  input  logic [7:0] take_vreg,
  output logic room,

  input  logic [1:0] buffer_free,
  output logic reserve,
  output logic reserve_buffer,
  output logic [7:0] reserve_vreg,

  output logic request_valid,
  output logic [PB-1:0] request_partition,
  output logic [HB-1:0] request_address,
  output logic request_buffer,
  output logic [2:0] request_slot,

  output logic done,
  output logic [PB-1:0] done_partition,
  output logic [TB-1:0] done_local
);

  // tile in progress and next tile
  logic head_valid;
  logic [PB-1:0] head_partition;
  logic [TB-1:0] head_local;
  logic [7:0] head_vreg;
  logic tail_valid;
  logic [PB-1:0] tail_partition;
  logic [TB-1:0] tail_local;
  logic [7:0] tail_vreg;
  logic [2:0] step;
  logic buffer_pointer;

  // a tile taken while the sequencer is empty sends its first request in the same cycle
  logic active_valid;
  logic [PB-1:0] active_partition;
  logic [TB-1:0] active_local;
  logic [7:0] active_vreg;
  logic send;
  logic finish;

  assign active_valid = head_valid | take;
  assign active_partition = head_valid ? head_partition : take_partition;
  assign active_local = head_valid ? head_local : take_local;
  assign active_vreg = head_valid ? head_vreg : take_vreg;

  // the first request waits for a free drain buffer, so every return has a place to land
  assign send = active_valid & ((step != 3'd0) | buffer_free[buffer_pointer]);
  assign finish = send & (step == 3'd7);
  assign room = ~tail_valid;

  assign reserve = send & (step == 3'd0);
  assign reserve_buffer = buffer_pointer;
  assign reserve_vreg = active_vreg;

  // queue
  logic head_load;
  logic tail_load;
  logic head_clk;
  logic tail_clk;

  assign head_load = finish | (~head_valid & take);
  assign tail_load = ~finish & head_valid & take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      step <= 3'd0;
      buffer_pointer <= 1'b0;
    end else begin
      if (finish) begin
        head_valid <= tail_valid | take;
        tail_valid <= 1'b0;
        buffer_pointer <= ~buffer_pointer;
      end else begin
        head_valid <= head_valid | take;
        tail_valid <= tail_valid | (head_valid & take);
      end
      if (send) begin
        step <= step + 3'd1;
      end
    end
  end

  arf_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (tail_valid) begin
      head_partition <= tail_partition;
      head_local <= tail_local;
      head_vreg <= tail_vreg;
    end else begin
      head_partition <= take_partition;
      head_local <= take_local;
      head_vreg <= take_vreg;
    end
  end

  arf_clock_gate u_tail_gate (
    .clk(clk),
    .enable(tail_load),
    .test_enable(scan_en),
    .gated_clk(tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_partition <= take_partition;
    tail_local <= take_local;
    tail_vreg <= take_vreg;
  end

  // request register
  logic request_last;
  logic request_clk;

  arf_clock_gate u_request_gate (
    .clk(clk),
    .enable(send),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_partition <= active_partition;
    request_address <= HB'({active_local, step[1:0], step[2]});
    request_buffer <= buffer_pointer;
    request_slot <= step;
    request_last <= step == 3'd7;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= send;
    end
  end

  assign done = request_valid & request_last;
  assign done_partition = request_partition;
  assign done_local = TB'(request_address >> 3);

endmodule
