module arf_transposer
  import arf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic reserve,
  input  logic reserve_buffer,
  input  logic [7:0] reserve_vreg,
  output logic [1:0] drain_buffer_free,
  input  logic return_valid,
  input  logic return_buffer,
  input  logic [2:0] return_slot,
  input  logic [HALF_BITS-1:0] return_data,

  output logic vrf_rd_valid,
  input  logic vrf_rd_ready,
  output logic [ROW_BITS-1:0] vrf_rd_data,
  output logic [7:0] vrf_rd_vreg,

  input  logic load_take,
  output logic [1:0][3:0] load_word_valid,
  input  logic load_release,
  input  logic load_release_buffer,
  input  logic load_read_buffer,
  input  logic [2:0] load_read_slot,
  output logic [HALF_BITS-1:0] load_read_data,

  input  logic vrf_wr_valid,
  output logic vrf_wr_ready,
  input  logic [ROW_BITS-1:0] vrf_wr_data
);

  // drain buffers, slot {buffer, half, row} holds one returned half-row
  logic [HALF_BITS-1:0] drain_slot [16];
  logic [7:0] drain_vreg [2];
  logic [1:0] reserved;
  logic [3:0] half_done;

  for (genvar b = 0; b < 2; b++) begin : gen_drain_buffer
    for (genvar s = 0; s < 8; s++) begin : gen_slot
      logic slot_clk;

      arf_clock_gate u_slot_gate (
        .clk(clk),
        .enable(return_valid & (return_buffer == 1'(b)) & (return_slot == 3'(s))),
        .test_enable(scan_en),
        .gated_clk(slot_clk)
      );

      logic [HALF_BITS-1:0] slot_data;

      always_ff @(posedge slot_clk) begin
        slot_data <= return_data;
      end

      assign drain_slot[8 * b + s] = slot_data;
    end

    logic vreg_clk;

    arf_clock_gate u_vreg_gate (
      .clk(clk),
      .enable(reserve & (reserve_buffer == 1'(b))),
      .test_enable(scan_en),
      .gated_clk(vreg_clk)
    );

    logic [7:0] vreg_data;

    always_ff @(posedge vreg_clk) begin
      vreg_data <= reserve_vreg;
    end

    assign drain_vreg[b] = vreg_data;
  end

  assign drain_buffer_free = ~reserved;

  // drained words
  logic output_buffer;
  logic [1:0] output_word;
  logic word_ready;
  logic output_load;
  logic output_last;
  logic [ROW_BITS-1:0] word_data;

  assign word_ready = reserved[output_buffer] & half_done[{output_buffer, output_word[1]}];
  assign output_load = word_ready & (~vrf_rd_valid | vrf_rd_ready);
  assign output_last = output_load & (output_word == 2'd3);

  // word k takes elements 2k and 2k+1 of every row, from half k/2
  for (genvar row = 0; row < 4; row++) begin : gen_lane
    logic [HALF_BITS-1:0] source;

    assign source = drain_slot[{output_buffer, output_word[1], 2'(row)}];
    assign word_data[32 * row +: 32] = source[64 * output_word[0] +: 32];
    assign word_data[32 * (row + 4) +: 32] = source[64 * output_word[0] + 32 +: 32];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= 2'b00;
      half_done <= 4'b0000;
      output_buffer <= 1'b0;
      output_word <= 2'd0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (reserve & (reserve_buffer == 1'(b))) begin
          reserved[b] <= 1'b1;
        end
        if (return_valid & (return_buffer == 1'(b)) & (return_slot == 3'd3)) begin
          half_done[2 * b] <= 1'b1;
        end
        if (return_valid & (return_buffer == 1'(b)) & (return_slot == 3'd7)) begin
          half_done[2 * b + 1] <= 1'b1;
        end
        if (output_last & (output_buffer == 1'(b))) begin
          reserved[b] <= 1'b0;
          half_done[2 * b] <= 1'b0;
          half_done[2 * b + 1] <= 1'b0;
        end
      end
      if (output_load) begin
        output_word <= output_word + 2'd1;
      end
      if (output_last) begin
        output_buffer <= ~output_buffer;
      end
    end
  end

  // read channel output register
  logic output_clk;

  arf_clock_gate u_output_gate (
    .clk(clk),
    .enable(output_load),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    vrf_rd_data <= word_data;
    vrf_rd_vreg <= drain_vreg[output_buffer] + 8'(output_word);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vrf_rd_valid <= 1'b0;
    end else begin
      vrf_rd_valid <= output_load | (vrf_rd_valid & ~vrf_rd_ready);
    end
  end

  // write channel input register
  logic accept;
  logic fill_buffer;
  logic [1:0] fill_word;
  logic [1:0] pending;
  logic [1:0] pending_next;
  logic input_valid;
  logic input_buffer;
  logic [1:0] input_word;
  logic [ROW_BITS-1:0] input_data;
  logic input_clk;

  assign accept = vrf_wr_valid & vrf_wr_ready;

  // loads waiting for words, at most the two tiles the load path holds
  always_comb begin
    pending_next = pending;
    if (load_take) begin
      pending_next = pending_next + 2'd1;
    end
    if (accept & (fill_word == 2'd3)) begin
      pending_next = pending_next - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 2'd0;
      vrf_wr_ready <= 1'b0;
      fill_buffer <= 1'b0;
      fill_word <= 2'd0;
      input_valid <= 1'b0;
    end else begin
      pending <= pending_next;
      vrf_wr_ready <= pending_next != 2'd0;
      if (accept) begin
        fill_word <= fill_word + 2'd1;
      end
      if (accept & (fill_word == 2'd3)) begin
        fill_buffer <= ~fill_buffer;
      end
      input_valid <= accept;
    end
  end

  arf_clock_gate u_input_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= vrf_wr_data;
    input_buffer <= fill_buffer;
    input_word <= fill_word;
  end

  // load buffers, entry {buffer, word} holds one word as it arrived
  logic [ROW_BITS-1:0] load_word [8];

  for (genvar b = 0; b < 2; b++) begin : gen_load_buffer
    for (genvar k = 0; k < 4; k++) begin : gen_word
      logic word_write;
      logic word_clk;

      assign word_write = input_valid & (input_buffer == 1'(b)) & (input_word == 2'(k));

      arf_clock_gate u_word_gate (
        .clk(clk),
        .enable(word_write),
        .test_enable(scan_en),
        .gated_clk(word_clk)
      );

      logic [ROW_BITS-1:0] stored_word;

      always_ff @(posedge word_clk) begin
        stored_word <= input_data;
      end

      assign load_word[4 * b + k] = stored_word;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          load_word_valid[b][k] <= 1'b0;
        end else if (word_write) begin
          load_word_valid[b][k] <= 1'b1;
        end else if (load_release & (load_release_buffer == 1'(b))) begin
          load_word_valid[b][k] <= 1'b0;
        end
      end
    end
  end

  // half-row for the load sequencer, elements 0 to 3 from words 2h and 2h+1
  logic [ROW_BITS-1:0] low_word;
  logic [ROW_BITS-1:0] high_word;
  int read_row;

  assign low_word = load_word[{load_read_buffer, load_read_slot[2], 1'b0}];
  assign high_word = load_word[{load_read_buffer, load_read_slot[2], 1'b1}];
  assign read_row = int'(load_read_slot[1:0]);

  assign load_read_data = {
    high_word[32 * (read_row + 4) +: 32],
    high_word[32 * read_row +: 32],
    low_word[32 * (read_row + 4) +: 32],
    low_word[32 * read_row +: 32]
  };

endmodule
