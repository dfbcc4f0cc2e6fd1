// Parameter-buffer writer

module pbc_stream_sink (
  input  logic clk,
  output logic ready
);

  // controls set by the test
  int ready_percent = 100;
  bit hold_low = 1'b1;

  initial begin
    ready = 1'b0;
  end

  always @(posedge clk) begin
    if (hold_low) begin
      ready <= 1'b0;
    end else if (ready_percent >= 100) begin
      ready <= 1'b1;
    end else begin
      ready <= $urandom_range(99) < ready_percent;
    end
  end

endmodule
