// Turns an asynchronous active-low reset into a synchronous active-high one.
module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  sync_2ff #(.WIDTH(1)) u_sync (
    .clk (clk),
    .d   (~rst_n_async),
    .q   (rst)
  );

endmodule
