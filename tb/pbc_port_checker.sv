// Stream port assertions

module pbc_port_checker
  import pbc_tb_pkg::*;
(
  input logic         core_clk,
  input logic         core_rst_n,
  input logic         enable,
  input logic         vin_valid,
  input logic         vin_ready,
  input logic         tin_valid,
  input logic         tin_ready,
  input logic         pb_valid,
  input logic         pb_ready,
  input logic [26:0]  pb_addr,
  input logic [255:0] pb_data
);

  int edges_in_reset = 0;
  int edges_out_of_reset = 0;
  bit reset_since_edge = 1'b0;
  bit held = 1'b0;
  logic [26:0] held_addr = '0;
  logic [255:0] held_data = '0;

  always @(negedge core_rst_n) begin
    reset_since_edge = 1'b1;
  end

  always @(posedge core_clk) begin
    bit in_reset;

    // The first three edges after core_rst_n falls may still move a beat.
    in_reset = !core_rst_n && edges_in_reset >= 3;
    if (enable && in_reset) begin
      assert (!(vin_valid && vin_ready)) else begin
        fail($sformatf("a vertex beat moved at the edge %0d after core_rst_n fell", edges_in_reset + 1));
      end
      assert (!(tin_valid && tin_ready)) else begin
        fail($sformatf("a triangle beat moved at the edge %0d after core_rst_n fell", edges_in_reset + 1));
      end
      assert (!(pb_valid && pb_ready)) else begin
        fail($sformatf("an output beat at 0x%07h moved at the edge %0d after core_rst_n fell", pb_addr,
                       edges_in_reset + 1));
      end
    end
    if (!core_rst_n) begin
      edges_in_reset <= edges_in_reset + 1;
      edges_out_of_reset <= 0;
    end else begin
      edges_in_reset <= 0;
      edges_out_of_reset <= edges_out_of_reset + 1;
    end

    // A waiting output beat stays until it moves, reset aside.
    if (enable && held && core_rst_n && !reset_since_edge) begin
      assert (pb_valid) else begin
        fail($sformatf("pb_valid fell before the beat at 0x%07h moved", held_addr));
      end
      assert (!pb_valid || (pb_addr == held_addr && pb_data == held_data)) else begin
        fail($sformatf("the waiting beat at 0x%07h changed to 0x%07h before it moved", held_addr, pb_addr));
      end
    end
    held <= pb_valid && !pb_ready && core_rst_n;
    held_addr <= pb_addr;
    held_data <= pb_data;
    // A pulse shorter than the synchronizer delay resets the ports after
    // core_rst_n has risen again, so the exemption lasts four more edges.
    if (core_rst_n && edges_out_of_reset >= 3) begin
      reset_since_edge = 1'b0;
    end
  end

endmodule
