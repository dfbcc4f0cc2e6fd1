// Triangle broadcast with its frame RAM read ports

module triangle_read_port (
  input  logic                                       clk,
  input  logic                                       ce,
  input  logic                                       we,
  input  logic [pbc_pkg::TRIANGLE_BITS-1:0]          word,
  output logic [pbc_pkg::TRIANGLE_BITS-1:0]          rdata
);

  // read as fakeram7_128x64 does, with the output held between reads
  always_ff @(posedge clk) begin
    if (ce && !we) begin
      rdata <= word;
    end
  end

endmodule

module broadcast_reads
  import pbc_pkg::*;
#(
  localparam int NUM_LANES = 8,
  localparam int PASS_BITS = 1
) (
  input  logic                                       clk,
  input  logic                                       rst_n,

  // triangle frame writes from the ingress
  input  logic                                       write_valid,
  input  logic [FRAME_BITS-1:0]                      tw_frame,
  input  logic [TRIANGLE_INDEX_BITS-1:0]             tw_addr,
  input  logic [TRIANGLE_BITS-1:0]                   tw_data,

  // RAM side, write port only
  output logic [FRAMES-1:0]                          tram_we,
  output logic [FRAMES-1:0][TRIANGLE_INDEX_BITS-1:0] tram_addr,
  output logic [TRIANGLE_BITS-1:0]                   tram_wdata,

  // filled passes from the prefix-sum unit
  input  logic                                       tables_valid,
  input  logic [FRAME_BITS-1:0]                      tables_frame,
  input  logic [TRIANGLE_COUNT_BITS-1:0]             tables_triangles,
  input  logic [VERTEX_COUNT_BITS-1:0]               tables_vertices,
  input  logic [PASS_BITS-1:0]                       tables_pass,
  input  logic                                       tables_bank,
  output logic                                       tables_take,
  output logic                                       tables_release,
  output logic                                       tables_release_bank,

  // record to the lanes
  output logic                                       rec_valid,
  output triangle_t                                  rec_triangle,
  output logic                                       rec_first,
  output logic                                       rec_last,
  output logic                                       rec_bank,
  output logic [PASS_BITS-1:0]                       rec_pass,
  input  logic [NUM_LANES-1:0]                       lane_credit,
  input  logic [NUM_LANES-1:0]                       lane_done,

  // malformed triangles and pass completion
  output logic                                       tri_error,
  output logic                                       lanes_tiles_done,
  output logic [FRAME_BITS-1:0]                      lanes_done_frame,
  output logic [TILE_BITS:0]                         lanes_done_tiles,

  // read issue, compared so that both copies drop the same writes
  output logic                                       read_now,
  output logic [FRAME_BITS-1:0]                      read_frame,

  // word that each RAM returns to a read in this cycle
  input  logic [FRAMES-1:0][TRIANGLE_BITS-1:0]       ram_word,

  // mutant control, one bit for each frame
  input  logic [FRAMES-1:0]                          stuck
);

  logic                                 started = 1'b0;
  logic                                 run_n;
  logic                                 tw_valid;
  logic [FRAMES-1:0]                    tram_ce;
  logic [FRAMES-1:0][TRIANGLE_BITS-1:0] tram_rdata;
  logic                                 unused_stuck;
  logic                                 test_en;

  // assert reset in the first cycle
  always_ff @(posedge clk) started <= 1'b1;
  assign run_n = rst_n & started;

  // Keep the clock gates out of test mode, in which every gated register
  // loads in every cycle.
  assign test_en = 1'b0;

  // The ingress never writes the frame that is being read, which the
  // broadcast asserts. Drop such a write, because the RTL is read here
  // without its assertions.
  assign read_now = u_broadcast.read_now;
  assign read_frame = u_broadcast.issue.frame;
`ifdef WRITE_READ_FRAME
  assign tw_valid = write_valid;
`else
  assign tw_valid = write_valid & ~(read_now & (tw_frame == read_frame));
`endif

`ifdef BROADCAST_MUTANT
  pbc_broadcast_mutant #(
    .NUM_LANES(NUM_LANES)
  ) u_broadcast (
    .rst_n(run_n),
    .*
  );
  assign unused_stuck = 1'b0;
`else
  pbc_broadcast #(
    .NUM_LANES(NUM_LANES)
  ) u_broadcast (
    .rst_n(run_n),
    .*
  );
  assign unused_stuck = ^stuck;
`endif

  // The RAM contents are left free. Both copies read the same word when they
  // read in the same cycle, which holds for equal RAMs while the write ports
  // and addresses, all compared, agree. The mutant's extra reads see any word.
  for (genvar k = 0; k < FRAMES; k++) begin : gen_frame
    triangle_read_port u_triangle_ram (
      .clk  (clk),
      .ce   (tram_ce[k]),
      .we   (tram_we[k]),
      .word (ram_word[k]),
      .rdata(tram_rdata[k])
    );
  end

endmodule
