// Lanes 6 and 7, the end of the second column

// lane 6 module, the mutant when the check defines it
`ifndef LANE6_MODULE
`define LANE6_MODULE pbc_lane
`endif

module lane_pair
  import pbc_pkg::*;
#(
  localparam int NUM_LANES = 8,
  localparam int PASS_BITS = 1
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_en,

  // broadcast record and table writes
  input  logic                              rec_valid,
  input  triangle_t                         rec_triangle,
  input  logic                              rec_first,
  input  logic                              rec_last,
  input  logic                              rec_bank,
  input  logic [PASS_BITS-1:0]              rec_pass,
  input  logic                              fill_valid,
  input  logic [2:0]                        fill_lane,
  input  logic                              fill_bank,
  input  logic [2:0]                        fill_group,
  input  logic [7:0][VERTEX_INDEX_BITS-1:0] fill_entries,
  input  logic                              config_valid,
  input  logic [2:0]                        config_lane,
  input  logic                              config_bank,
  input  logic [ADDR_BITS-1:0]              config_address,
  output logic [1:0]                        lane_credit,
  output logic [1:0]                        lane_done,

  // chain from lane 5 and back to it
  input  logic [1:0]                        chain_in_level,
  input  logic [ADDR_BITS-1:0]              chain_in_addr,
  input  logic [BEAT_BITS-1:0]              chain_in_data,
  output logic [1:0]                        chain_out_down_level,

  // index bus of the column
  output logic                              idx_valid,
  output logic [ADDR_BITS-1:0]              idx_addr,
  output logic [BEAT_BITS-1:0]              idx_data,
  input  logic                              idx_ready
);

  logic                 started = 1'b0;
  logic                 run_n;
  logic [1:0]           level6;
  logic [ADDR_BITS-1:0] addr6;
  logic [BEAT_BITS-1:0] data6;
  logic [1:0]           down_level7;

  // assert reset in the first cycle
  always_ff @(posedge clk) started <= 1'b1;
  assign run_n = rst_n & started;

  `LANE6_MODULE #(
    .NUM_LANES(NUM_LANES),
    .LANE     (6)
  ) u_lane6 (
    .rst_n               (run_n),
    .lane_credit         (lane_credit[0]),
    .lane_done           (lane_done[0]),
    .chain_out_level     (level6),
    .chain_out_addr      (addr6),
    .chain_out_data      (data6),
    .chain_in_down_level (down_level7),
    .idx_valid           (),
    .idx_addr            (),
    .idx_data            (),
    .idx_ready           (1'b0),
    .*
  );

  pbc_lane #(
    .NUM_LANES(NUM_LANES),
    .LANE     (7)
  ) u_lane7 (
    .rst_n               (run_n),
    .lane_credit         (lane_credit[1]),
    .lane_done           (lane_done[1]),
    .chain_in_level      (level6),
    .chain_in_addr       (addr6),
    .chain_in_data       (data6),
    .chain_out_level     (),
    .chain_out_addr      (),
    .chain_out_data      (),
    .chain_in_down_level (2'd0),
    .chain_out_down_level(down_level7),
    .*
  );

endmodule
