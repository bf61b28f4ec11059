module arf_column
  import arf_pkg::*;
#(
  parameter int COLUMN = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic read_valid,
  input  logic [PB-1:0] read_partition,
  input  logic [HB-1:0] read_address,
  input  logic write_valid,
  input  logic [PB-1:0] write_partition,
  input  logic [HB-1:0] write_address,
  input  logic [HALF_BITS-1:0] write_data,

  output logic north_rd_valid,
  output logic south_rd_valid,
  output logic [HB-1:0] rd_addr,
  input  logic [HALF_BITS-1:0] north_rd_data,
  input  logic [HALF_BITS-1:0] south_rd_data,
  output logic north_wr_valid,
  output logic south_wr_valid,
  output logic [HB-1:0] wr_addr,
  output logic [HALF_BITS-1:0] wr_data,

  output logic return_valid,
  output logic [HALF_BITS-1:0] return_data
);

  localparam logic [PB-1:0] NORTH = PB'(COLUMN);
  localparam logic [PB-1:0] SOUTH = PB'(COLUMN + PARTITIONS / 2);

  // read requests
  logic read_north;
  logic read_south;

  assign read_north = read_valid & (read_partition == NORTH);
  assign read_south = read_valid & (read_partition == SOUTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_rd_valid <= 1'b0;
      south_rd_valid <= 1'b0;
    end else begin
      north_rd_valid <= read_north;
      south_rd_valid <= read_south;
    end
  end

  // each column loads only its own reads, which also keeps synthesis from merging the four copies
  logic read_clk;

  arf_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_north | read_south),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    rd_addr <= read_address;
  end

  // write requests
  logic write_north;
  logic write_south;
  logic write_clk;

  assign write_north = write_valid & (write_partition == NORTH);
  assign write_south = write_valid & (write_partition == SOUTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_wr_valid <= 1'b0;
      south_wr_valid <= 1'b0;
    end else begin
      north_wr_valid <= write_north;
      south_wr_valid <= write_south;
    end
  end

  arf_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_north | write_south),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    wr_addr <= write_address;
    wr_data <= write_data;
  end

  // read data reaches the partition pins two cycles after the request leaves this column
  logic [1:0] north_wait;
  logic [1:0] south_wait;
  logic capture;
  logic return_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_wait <= 2'b00;
      south_wait <= 2'b00;
      return_valid <= 1'b0;
    end else begin
      north_wait <= {north_wait[0], north_rd_valid};
      south_wait <= {south_wait[0], south_rd_valid};
      return_valid <= capture;
    end
  end

  assign capture = north_wait[1] | south_wait[1];

  arf_clock_gate u_return_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_data <= south_wait[1] ? south_rd_data : north_rd_data;
  end

endmodule
