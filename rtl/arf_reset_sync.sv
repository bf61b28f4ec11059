module arf_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n_out
);

  // no ASAP7 scan flop has an asynchronous reset, so both edges of the reset are synchronized
  arf_sync #(.WIDTH(1)) u_sync (
    .clk(clk),
    .async_in(reset_n_in),
    .sync_out(reset_n_out)
  );

endmodule
