module arf_load_sequencer
  import arf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic take,
  input  logic take_discard,
  input  logic [PB-1:0] take_partition,
  input  logic [TB-1:0] take_local,
  output logic room,

  input  logic [1:0][3:0] word_valid,
  output logic release_valid,
  output logic release_buffer,
  output logic read_buffer,
  output logic [2:0] read_slot,
  input  logic [HALF_BITS-1:0] read_data,

  output logic request_valid,
  output logic [PB-1:0] request_partition,
  output logic [HB-1:0] request_address,
  output logic [HALF_BITS-1:0] request_data,

  output logic done,
  output logic [PB-1:0] done_partition,
  output logic [TB-1:0] done_local
);

  // tile in progress and next tile, each owning one load buffer in turn
  logic head_valid;
  logic head_discard;
  logic [PB-1:0] head_partition;
  logic [TB-1:0] head_local;
  logic tail_valid;
  logic tail_discard;
  logic [PB-1:0] tail_partition;
  logic [TB-1:0] tail_local;
  logic [2:0] step;
  logic buffer_pointer;

  // a half-row goes out once both words that carry it are in the buffer
  logic [3:0] head_words;
  logic half_ready;
  logic send;
  logic finish;

  assign head_words = word_valid[buffer_pointer];
  assign half_ready = step[2] ? (head_words[2] & head_words[3]) : (head_words[0] & head_words[1]);
  assign send = head_valid & ~head_discard & half_ready;

  // an out-of-range load writes nothing and gives its buffer back once its four words are in
  assign finish = (send & (step == 3'd7)) | (head_valid & head_discard & (&head_words));
  assign room = ~tail_valid;

  assign release_valid = finish;
  assign release_buffer = buffer_pointer;
  assign read_buffer = buffer_pointer;
  assign read_slot = step;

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
      head_discard <= tail_discard;
      head_partition <= tail_partition;
      head_local <= tail_local;
    end else begin
      head_discard <= take_discard;
      head_partition <= take_partition;
      head_local <= take_local;
    end
  end

  arf_clock_gate u_tail_gate (
    .clk(clk),
    .enable(tail_load),
    .test_enable(scan_en),
    .gated_clk(tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_discard <= take_discard;
    tail_partition <= take_partition;
    tail_local <= take_local;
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
    request_partition <= head_partition;
    request_address <= HB'({head_local, step[1:0], step[2]});
    request_data <= read_data;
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
