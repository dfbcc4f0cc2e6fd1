// Core reset synchronizer

module pbc_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_n,
  output logic port_rst_n
);

  logic synced_n;

  // synchronize the pin
  pbc_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk(clk),
    .d  (rst_async_n),
    .q  (synced_n)
  );

  // delay the logic reset by one cycle
  always_ff @(posedge clk) begin
    rst_n <= synced_n;
  end

  // The port handshake flops see reset one cycle before the logic behind them,
  // so no beat is taken at the edge where the logic is cleared. Both leave reset together.
  assign port_rst_n = synced_n & rst_n;

endmodule
