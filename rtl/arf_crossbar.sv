module arf_crossbar
  import arf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic drain_take,
  input  logic load_take,
  input  logic take_discard,
  input  logic [PB-1:0] take_partition,
  input  logic [TB-1:0] take_local,
  input  logic [7:0] take_vreg,
  output logic drain_room,
  output logic load_room,
  output logic drain_done,
  output logic [PB-1:0] drain_done_partition,
  output logic [TB-1:0] drain_done_local,
  output logic load_done,
  output logic [PB-1:0] load_done_partition,
  output logic [TB-1:0] load_done_local,

  input  logic [1:0] drain_buffer_free,
  output logic reserve,
  output logic reserve_buffer,
  output logic [7:0] reserve_vreg,
  output logic return_valid,
  output logic return_buffer,
  output logic [2:0] return_slot,
  output logic [HALF_BITS-1:0] return_data,

  input  logic [1:0][3:0] load_word_valid,
  output logic load_release,
  output logic load_release_buffer,
  output logic load_read_buffer,
  output logic [2:0] load_read_slot,
  input  logic [HALF_BITS-1:0] load_read_data,

  output logic [PARTITIONS-1:0] col_rd_valid,
  output logic [PARTITIONS-1:0][HB-1:0] col_rd_addr,
  input  logic [PARTITIONS-1:0][HALF_BITS-1:0] col_rd_data,
  output logic [PARTITIONS-1:0] col_wr_valid,
  output logic [PARTITIONS-1:0][HB-1:0] col_wr_addr,
  output logic [PARTITIONS-1:0][HALF_BITS-1:0] col_wr_data
);

  localparam int COLUMNS = PARTITIONS / 2;

  // drain sequencer
  logic read_valid;
  logic [PB-1:0] read_partition;
  logic [HB-1:0] read_address;
  logic read_buffer;
  logic [2:0] read_slot;

  arf_drain_sequencer u_drain_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .take(drain_take),
    .take_partition(take_partition),
    .take_local(take_local),
    .take_vreg(take_vreg),
    .room(drain_room),
    .buffer_free(drain_buffer_free),
    .reserve(reserve),
    .reserve_buffer(reserve_buffer),
    .reserve_vreg(reserve_vreg),
    .request_valid(read_valid),
    .request_partition(read_partition),
    .request_address(read_address),
    .request_buffer(read_buffer),
    .request_slot(read_slot),
    .done(drain_done),
    .done_partition(drain_done_partition),
    .done_local(drain_done_local)
  );

  // load sequencer
  logic write_valid;
  logic [PB-1:0] write_partition;
  logic [HB-1:0] write_address;
  logic [HALF_BITS-1:0] write_data;

  arf_load_sequencer u_load_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .take(load_take),
    .take_discard(take_discard),
    .take_partition(take_partition),
    .take_local(take_local),
    .room(load_room),
    .word_valid(load_word_valid),
    .release_valid(load_release),
    .release_buffer(load_release_buffer),
    .read_buffer(load_read_buffer),
    .read_slot(load_read_slot),
    .read_data(load_read_data),
    .request_valid(write_valid),
    .request_partition(write_partition),
    .request_address(write_address),
    .request_data(write_data),
    .done(load_done),
    .done_partition(load_done_partition),
    .done_local(load_done_local)
  );

  // spine columns
  logic [COLUMNS-1:0] column_return_valid;
  logic [COLUMNS-1:0][HALF_BITS-1:0] column_return_data;

  for (genvar c = 0; c < COLUMNS; c++) begin : gen_column
    arf_column #(
      .COLUMN(c)
    ) u_column (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .read_valid(read_valid),
      .read_partition(read_partition),
      .read_address(read_address),
      .write_valid(write_valid),
      .write_partition(write_partition),
      .write_address(write_address),
      .write_data(write_data),
      .north_rd_valid(col_rd_valid[c]),
      .south_rd_valid(col_rd_valid[c + COLUMNS]),
      .rd_addr(col_rd_addr[c]),
      .north_rd_data(col_rd_data[c]),
      .south_rd_data(col_rd_data[c + COLUMNS]),
      .north_wr_valid(col_wr_valid[c]),
      .south_wr_valid(col_wr_valid[c + COLUMNS]),
      .wr_addr(col_wr_addr[c]),
      .wr_data(col_wr_data[c]),
      .return_valid(column_return_valid[c]),
      .return_data(column_return_data[c])
    );

    assign col_rd_addr[c + COLUMNS] = col_rd_addr[c];
    assign col_wr_addr[c + COLUMNS] = col_wr_addr[c];
    assign col_wr_data[c + COLUMNS] = col_wr_data[c];
  end

  // return tags
  // the buffer and slot of each read stay at the west end and line up with the returned half-row
  // four cycles after the request register
  logic [3:0] tag_valid;
  logic [3:0] tag_buffer;
  logic [3:0][2:0] tag_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= 4'b0000;
    end else begin
      tag_valid <= {tag_valid[2:0], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_buffer <= {tag_buffer[2:0], read_buffer};
    tag_slot <= {tag_slot[2:0], read_slot};
  end

  // return bus
  always_comb begin
    return_data = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      return_data = return_data | ({HALF_BITS{column_return_valid[c]}} & column_return_data[c]);
    end
  end

  assign return_valid = tag_valid[3];
  assign return_buffer = tag_buffer[3];
  assign return_slot = tag_slot[3];

endmodule
