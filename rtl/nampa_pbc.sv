// Parameter-buffer compactor

module nampa_pbc
  import pbc_pkg::*;
#(
  parameter int NUM_LANES = 8
) (
  input  logic                     core_clk,
  input  logic                     hclk,
  input  logic                     core_rst_n,
  input  logic                     hresetn,

  // vertex stream
  input  logic                     vin_valid,
  output logic                     vin_ready,
  input  logic [VERTEX_BITS-1:0]   vin_data,
  input  logic                     vin_last,

  // triangle stream
  input  logic                     tin_valid,
  output logic                     tin_ready,
  input  logic [TRIANGLE_BITS-1:0] tin_data,
  input  logic                     tin_last,

  // parameter-buffer writer
  output logic                     pb_valid,
  input  logic                     pb_ready,
  output logic [31:5]              pb_addr,
  output logic [BEAT_BITS-1:0]     pb_data,

  // AHB-Lite slave
  input  logic                     hsel,
  input  logic [7:0]               haddr,
  input  logic [1:0]               htrans,
  input  logic                     hwrite,
  input  logic [2:0]               hsize,
  input  logic [31:0]              hwdata,
  input  logic                     hready,
  output logic [31:0]              hrdata,
  output logic                     hreadyout,
  output logic                     hresp,

  // scan
  input  logic                     scan_en,
  input  logic [15:0]              scan_in,
  output logic [15:0]              scan_out,

  // process and thermal monitor feedthroughs
  input  logic [7:0]               mon_ctrl_in,
  output logic [7:0]               mon_ctrl_out,
  input  logic [7:0]               mon_status_in,
  output logic [7:0]               mon_status_out
);

  // Two passes need one bit of pass number, three or more need two.
  localparam int PASS_BITS = ((TILES + NUM_LANES - 1) / NUM_LANES > 2) ? 2 : 1;

  // resets and test
  logic rst_n;
  logic port_rst_n;
  logic test_en;

  // configuration in the core
  logic                 enable;
  logic [ADDR_BITS-1:0] cfg_out_base;
  logic                 cfg_base_load;
  logic                 cfg_capture;

  // frame allocation
  logic                  alloc_valid;
  logic [FRAME_BITS-1:0] alloc_frame;
  logic                  alloc_take;

  // frame writes from the ingress
  logic                           vw_valid;
  logic [FRAME_BITS-1:0]          vw_frame;
  logic [VERTEX_INDEX_BITS-1:0]   vw_addr;
  logic [VERTEX_BITS-1:0]         vw_data;
  logic                           tw_valid;
  logic [FRAME_BITS-1:0]          tw_frame;
  logic [TRIANGLE_INDEX_BITS-1:0] tw_addr;
  logic [TRIANGLE_BITS-1:0]       tw_data;

  // ingress to union unit
  logic                           tri_valid;
  triangle_t                      tri_data;
  logic                           tri_ready;
  logic                           end_valid;
  logic [FRAME_BITS-1:0]          end_frame;
  logic [VERTEX_COUNT_BITS-1:0]   end_vertex_count;
  logic [TRIANGLE_COUNT_BITS-1:0] end_triangle_count;
  logic                           end_base_load;
  logic [ADDR_BITS-1:0]           end_base;
  logic                           end_ready;

  // keep RAM
  logic                      keep_we;
  logic [KEEP_ADDR_BITS-1:0] keep_waddr;
  logic [MAX_VERTICES-1:0]   keep_wdata;
  logic                      keep_re;
  logic [KEEP_ADDR_BITS-1:0] keep_raddr;
  logic [MAX_VERTICES-1:0]   keep_rdata;

  // union unit to frame allocator
  logic                                      done_valid;
  logic [FRAME_BITS-1:0]                     done_frame;
  logic [VERTEX_COUNT_BITS-1:0]              done_vertex_count;
  logic [TRIANGLE_COUNT_BITS-1:0]            done_triangle_count;
  logic [GROUP_COUNT_BITS-1:0]               done_group_count;
  logic [TILES-1:0][TRIANGLE_COUNT_BITS-1:0] done_tile_triangles;
  logic [RECORD_BEATS_BITS-1:0]              done_record_beats;
  logic                                      done_base_load;
  logic [ADDR_BITS-1:0]                      done_base;
  logic                                      done_ready;

  // block queue heads
  logic                  pass_valid;
  logic [FRAME_BITS-1:0] pass_frame;
  block_desc_t           pass_desc;
  logic                  pass_take;
  logic                  gather_valid;
  logic [FRAME_BITS-1:0] gather_frame;
  block_desc_t           gather_desc;
  logic                  gather_take;

  // tile parts written
  logic                  gather_tile_done;
  logic [FRAME_BITS-1:0] gather_tile_frame;
  logic                  lanes_tiles_done;
  logic [FRAME_BITS-1:0] lanes_done_frame;
  logic [TILE_BITS:0]    lanes_done_tiles;

  // keep reads for the gather unit
  logic                      gk_req;
  logic [KEEP_ADDR_BITS-1:0] gk_addr;
  logic                      gk_grant;
  logic                      gk_rdata_valid;
  logic [MAX_VERTICES-1:0]   gk_rdata;

  // triangle frames
  logic [FRAMES-1:0]                          tram_ce;
  logic [FRAMES-1:0]                          tram_we;
  logic [FRAMES-1:0][TRIANGLE_INDEX_BITS-1:0] tram_addr;
  logic [TRIANGLE_BITS-1:0]                   tram_wdata;
  logic [FRAMES-1:0][TRIANGLE_BITS-1:0]       tram_rdata;

  // vertex frames
  logic [FRAMES-1:0]                        vram_ce;
  logic [FRAMES-1:0]                        vram_we;
  logic [FRAMES-1:0][VERTEX_INDEX_BITS-1:0] vram_addr;
  logic [VERTEX_BITS-1:0]                   vram_wdata;
  logic [FRAMES-1:0][VERTEX_BITS-1:0]       vram_rdata;

  // prefix-sum unit to broadcast
  logic                           tables_valid;
  logic [FRAME_BITS-1:0]          tables_frame;
  logic [TRIANGLE_COUNT_BITS-1:0] tables_triangles;
  logic [VERTEX_COUNT_BITS-1:0]   tables_vertices;
  logic [PASS_BITS-1:0]           tables_pass;
  logic                           tables_bank;
  logic                           tables_take;
  logic                           tables_release;
  logic                           tables_release_bank;

  // remap tables and record addresses to the lanes
  logic                                fill_valid;
  logic [2:0]                          fill_lane;
  logic                                fill_bank;
  logic [2:0]                          fill_group;
  logic [7:0][VERTEX_INDEX_BITS-1:0]   fill_entries;
  logic                                config_valid;
  logic [2:0]                          config_lane;
  logic                                config_bank;
  logic [ADDR_BITS-1:0]                config_address;

  // broadcast record
  logic                 rec_valid;
  triangle_t            rec_triangle;
  logic                 rec_first;
  logic                 rec_last;
  logic                 rec_bank;
  logic [PASS_BITS-1:0] rec_pass;
  logic [NUM_LANES-1:0] lane_credit;
  logic [NUM_LANES-1:0] lane_done;

  // lane column chains
  logic [NUM_LANES-1:0][1:0]           chain_level;
  logic [NUM_LANES-1:0][ADDR_BITS-1:0] chain_addr;
  logic [NUM_LANES-1:0][BEAT_BITS-1:0] chain_data;
  logic [NUM_LANES-1:0][1:0]           chain_down_level;
  logic [NUM_LANES-1:0]                lane_idx_valid;
  logic [NUM_LANES-1:0][ADDR_BITS-1:0] lane_idx_addr;
  logic [NUM_LANES-1:0][BEAT_BITS-1:0] lane_idx_data;

  // gather unit to arbiter
  logic                 fifo_in_valid;
  logic                 fifo_in_start;
  logic [ADDR_BITS-1:0] fifo_in_addr;
  logic [BEAT_BITS-1:0] fifo_in_data;
  logic                 fifo_in_pending;
  logic                 fifo_in_credit;
  logic                 fifo_run_credit;

  // output FIFO banks
  logic [1:0]                fifo_ce;
  logic [1:0]                fifo_we;
  logic [1:0][5:0]           fifo_addr;
  logic [1:0][BEAT_BITS-1:0] fifo_wdata;
  logic [1:0][BEAT_BITS-1:0] fifo_rdata;

  // index buses
  logic [1:0]                idx_valid;
  logic [1:0][ADDR_BITS-1:0] idx_addr;
  logic [1:0][BEAT_BITS-1:0] idx_data;
  logic [1:0]                idx_ready;

  // events and status
  logic                  drop_vertex;
  logic                  drop_triangle;
  logic                  tri_error;
  logic                  ingress_busy;
  logic                  tile_written;
  logic                  beat_taken;
  logic                  out_empty;
  logic                  block_released;
  logic [FRAME_BITS:0]   frames_in_use;
  logic [1:0]            err_inc;
  logic                  core_idle;

  // register file to crossings
  logic        cfg_ctrl_enable;
  logic [26:0] cfg_out_base_h;
  logic        cfg_send;
  logic        cfg_restart;
  logic [31:0] st_status;
  logic [31:0] st_blocks;
  logic [31:0] st_tiles;
  logic [31:0] st_beats;
  logic [31:0] st_errors;
  logic        need_config;

  // The scan chains are stitched after placement, which drives scan_out and
  // reads scan_in. Until then scan_out is held low.
  assign scan_out = 16'd0;
  assign test_en = scan_en;

  // synchronize the core reset
  pbc_reset_sync u_reset_sync (
    .clk        (core_clk),
    .rst_async_n(core_rst_n),
    .rst_n      (rst_n),
    .port_rst_n (port_rst_n)
  );

  // register file and crossings
  pbc_regs u_regs (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .test_en        (test_en),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .cfg_ctrl_enable(cfg_ctrl_enable),
    .cfg_out_base_h (cfg_out_base_h),
    .cfg_send       (cfg_send),
    .cfg_restart    (cfg_restart),
    .st_status      (st_status),
    .st_blocks      (st_blocks),
    .st_tiles       (st_tiles),
    .st_beats       (st_beats),
    .st_errors      (st_errors),
    .need_config    (need_config)
  );

  // count errors and tell idle
  assign err_inc = {1'b0, drop_vertex} + {1'b0, drop_triangle} + {1'b0, tri_error};
  assign core_idle = !ingress_busy && (frames_in_use == '0) && out_empty;

  pbc_cdc u_cdc (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .test_en        (test_en),
    .blk_inc        (block_released),
    .tile_inc       (tile_written),
    .beat_inc       (beat_taken),
    .err_inc        (err_inc),
    .idle           (core_idle),
    .frames_in_use  (frames_in_use),
    .enable         (enable),
    .cfg_out_base   (cfg_out_base),
    .cfg_base_load  (cfg_base_load),
    .cfg_capture    (cfg_capture),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .cfg_ctrl_enable(cfg_ctrl_enable),
    .cfg_out_base_h (cfg_out_base_h),
    .cfg_send       (cfg_send),
    .cfg_restart    (cfg_restart),
    .st_status      (st_status),
    .st_blocks      (st_blocks),
    .st_tiles       (st_tiles),
    .st_beats       (st_beats),
    .st_errors      (st_errors),
    .need_config    (need_config)
  );

  // input streams
  pbc_ingress u_ingress (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .test_en           (test_en),
    .port_rst_n        (port_rst_n),
    .enable            (enable),
    .cfg_base_load     (cfg_base_load),
    .cfg_capture       (cfg_capture),
    .cfg_out_base      (cfg_out_base),
    .vin_valid         (vin_valid),
    .vin_ready         (vin_ready),
    .vin_data          (vin_data),
    .vin_last          (vin_last),
    .tin_valid         (tin_valid),
    .tin_ready         (tin_ready),
    .tin_data          (tin_data),
    .tin_last          (tin_last),
    .alloc_valid       (alloc_valid),
    .alloc_frame       (alloc_frame),
    .alloc_take        (alloc_take),
    .vw_valid          (vw_valid),
    .vw_frame          (vw_frame),
    .vw_addr           (vw_addr),
    .vw_data           (vw_data),
    .tw_valid          (tw_valid),
    .tw_frame          (tw_frame),
    .tw_addr           (tw_addr),
    .tw_data           (tw_data),
    .tri_valid         (tri_valid),
    .tri_data          (tri_data),
    .tri_ready         (tri_ready),
    .end_valid         (end_valid),
    .end_frame         (end_frame),
    .end_vertex_count  (end_vertex_count),
    .end_triangle_count(end_triangle_count),
    .end_base_load     (end_base_load),
    .end_base          (end_base),
    .end_ready         (end_ready),
    .drop_vertex       (drop_vertex),
    .drop_triangle     (drop_triangle),
    .busy              (ingress_busy)
  );

  // tile masks
  pbc_union u_union (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .test_en            (test_en),
    .tri_valid          (tri_valid),
    .tri_data           (tri_data),
    .tri_ready          (tri_ready),
    .end_valid          (end_valid),
    .end_frame          (end_frame),
    .end_vertex_count   (end_vertex_count),
    .end_triangle_count (end_triangle_count),
    .end_base_load      (end_base_load),
    .end_base           (end_base),
    .end_ready          (end_ready),
    .keep_we            (keep_we),
    .keep_waddr         (keep_waddr),
    .keep_wdata         (keep_wdata),
    .done_valid         (done_valid),
    .done_frame         (done_frame),
    .done_vertex_count  (done_vertex_count),
    .done_triangle_count(done_triangle_count),
    .done_group_count   (done_group_count),
    .done_tile_triangles(done_tile_triangles),
    .done_record_beats  (done_record_beats),
    .done_base_load     (done_base_load),
    .done_base          (done_base),
    .done_ready         (done_ready)
  );

  // frames
  pbc_frame_alloc u_frame_alloc (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .test_en            (test_en),
    .alloc_valid        (alloc_valid),
    .alloc_frame        (alloc_frame),
    .alloc_take         (alloc_take),
    .done_valid         (done_valid),
    .done_frame         (done_frame),
    .done_vertex_count  (done_vertex_count),
    .done_triangle_count(done_triangle_count),
    .done_group_count   (done_group_count),
    .done_tile_triangles(done_tile_triangles),
    .done_record_beats  (done_record_beats),
    .done_base_load     (done_base_load),
    .done_base          (done_base),
    .done_ready         (done_ready),
    .pass_valid         (pass_valid),
    .pass_frame         (pass_frame),
    .pass_desc          (pass_desc),
    .pass_take          (pass_take),
    .gather_valid       (gather_valid),
    .gather_frame       (gather_frame),
    .gather_desc        (gather_desc),
    .gather_take        (gather_take),
    .gather_tile_done   (gather_tile_done),
    .gather_tile_frame  (gather_tile_frame),
    .lanes_tiles_done   (lanes_tiles_done),
    .lanes_done_frame   (lanes_done_frame),
    .lanes_done_tiles   (lanes_done_tiles),
    .block_released     (block_released),
    .frames_in_use      (frames_in_use)
  );

  // keep RAM reads and remap tables
  pbc_prefix_sum #(
    .NUM_LANES(NUM_LANES)
  ) u_prefix_sum (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .test_en            (test_en),
    .pass_valid         (pass_valid),
    .pass_frame         (pass_frame),
    .pass_desc          (pass_desc),
    .pass_take          (pass_take),
    .keep_re            (keep_re),
    .keep_raddr         (keep_raddr),
    .keep_rdata         (keep_rdata),
    .gk_req             (gk_req),
    .gk_addr            (gk_addr),
    .gk_grant           (gk_grant),
    .gk_rdata_valid     (gk_rdata_valid),
    .gk_rdata           (gk_rdata),
    .tables_valid       (tables_valid),
    .tables_frame       (tables_frame),
    .tables_triangles   (tables_triangles),
    .tables_vertices    (tables_vertices),
    .tables_pass        (tables_pass),
    .tables_bank        (tables_bank),
    .tables_take        (tables_take),
    .tables_release     (tables_release),
    .tables_release_bank(tables_release_bank),
    .fill_valid         (fill_valid),
    .fill_lane          (fill_lane),
    .fill_bank          (fill_bank),
    .fill_group         (fill_group),
    .fill_entries       (fill_entries),
    .config_valid       (config_valid),
    .config_lane        (config_lane),
    .config_bank        (config_bank),
    .config_address     (config_address)
  );

  // triangle records to the lanes
  pbc_broadcast #(
    .NUM_LANES(NUM_LANES)
  ) u_broadcast (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .test_en            (test_en),
    .tw_valid           (tw_valid),
    .tw_frame           (tw_frame),
    .tw_addr            (tw_addr),
    .tw_data            (tw_data),
    .tram_ce            (tram_ce),
    .tram_we            (tram_we),
    .tram_addr          (tram_addr),
    .tram_wdata         (tram_wdata),
    .tram_rdata         (tram_rdata),
    .tables_valid       (tables_valid),
    .tables_frame       (tables_frame),
    .tables_triangles   (tables_triangles),
    .tables_vertices    (tables_vertices),
    .tables_pass        (tables_pass),
    .tables_bank        (tables_bank),
    .tables_take        (tables_take),
    .tables_release     (tables_release),
    .tables_release_bank(tables_release_bank),
    .rec_valid          (rec_valid),
    .rec_triangle       (rec_triangle),
    .rec_first          (rec_first),
    .rec_last           (rec_last),
    .rec_bank           (rec_bank),
    .rec_pass           (rec_pass),
    .lane_credit        (lane_credit),
    .lane_done          (lane_done),
    .tri_error          (tri_error),
    .lanes_tiles_done   (lanes_tiles_done),
    .lanes_done_frame   (lanes_done_frame),
    .lanes_done_tiles   (lanes_done_tiles)
  );

  // Lanes form two columns, and each column passes its index beats along a chain
  // to its last lane, which drives one index bus.
  for (genvar l = 0; l < NUM_LANES; l++) begin : gen_lane
    localparam int COLUMN = (l < NUM_LANES / 2) ? 0 : 1;
    localparam bit COLUMN_START = (l == 0) || (l == NUM_LANES / 2);
    localparam bit COLUMN_END = (l == NUM_LANES / 2 - 1) || (l == NUM_LANES - 1);

    logic [1:0]           chain_in_level;
    logic [ADDR_BITS-1:0] chain_in_addr;
    logic [BEAT_BITS-1:0] chain_in_data;
    logic [1:0]           chain_in_down_level;
    logic                 idx_ready_in;

    // start and end each column
    if (COLUMN_START) begin : gen_start
      assign chain_in_level = 2'd0;
      assign chain_in_addr = '0;
      assign chain_in_data = '0;
    end else begin : gen_next
      assign chain_in_level = chain_level[l-1];
      assign chain_in_addr = chain_addr[l-1];
      assign chain_in_data = chain_data[l-1];
    end

    if (COLUMN_END) begin : gen_end
      assign chain_in_down_level = 2'd0;
      assign idx_ready_in = idx_ready[COLUMN];
    end else begin : gen_link
      assign chain_in_down_level = chain_down_level[l+1];
      assign idx_ready_in = 1'b0;
    end

    pbc_lane #(
      .NUM_LANES(NUM_LANES),
      .LANE     (l)
    ) u_lane (
      .clk                 (core_clk),
      .rst_n               (rst_n),
      .test_en             (test_en),
      .rec_valid           (rec_valid),
      .rec_triangle        (rec_triangle),
      .rec_first           (rec_first),
      .rec_last            (rec_last),
      .rec_bank            (rec_bank),
      .rec_pass            (rec_pass),
      .fill_valid          (fill_valid),
      .fill_lane           (fill_lane),
      .fill_bank           (fill_bank),
      .fill_group          (fill_group),
      .fill_entries        (fill_entries),
      .config_valid        (config_valid),
      .config_lane         (config_lane),
      .config_bank         (config_bank),
      .config_address      (config_address),
      .lane_credit         (lane_credit[l]),
      .lane_done           (lane_done[l]),
      .chain_in_level      (chain_in_level),
      .chain_in_addr       (chain_in_addr),
      .chain_in_data       (chain_in_data),
      .chain_out_level     (chain_level[l]),
      .chain_out_addr      (chain_addr[l]),
      .chain_out_data      (chain_data[l]),
      .chain_in_down_level (chain_in_down_level),
      .chain_out_down_level(chain_down_level[l]),
      .idx_valid           (lane_idx_valid[l]),
      .idx_addr            (lane_idx_addr[l]),
      .idx_data            (lane_idx_data[l]),
      .idx_ready           (idx_ready_in)
    );
  end

  // one index bus from the last lane of each column
  assign idx_valid = {lane_idx_valid[NUM_LANES-1], lane_idx_valid[NUM_LANES/2-1]};
  assign idx_addr = {lane_idx_addr[NUM_LANES-1], lane_idx_addr[NUM_LANES/2-1]};
  assign idx_data = {lane_idx_data[NUM_LANES-1], lane_idx_data[NUM_LANES/2-1]};

  // vertex records
  pbc_gather u_gather (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .test_en          (test_en),
    .gather_valid     (gather_valid),
    .gather_frame     (gather_frame),
    .gather_desc      (gather_desc),
    .gather_take      (gather_take),
    .gk_req           (gk_req),
    .gk_addr          (gk_addr),
    .gk_grant         (gk_grant),
    .gk_rdata_valid   (gk_rdata_valid),
    .gk_rdata         (gk_rdata),
    .vw_valid         (vw_valid),
    .vw_frame         (vw_frame),
    .vw_addr          (vw_addr),
    .vw_data          (vw_data),
    .vram_ce          (vram_ce),
    .vram_we          (vram_we),
    .vram_addr        (vram_addr),
    .vram_wdata       (vram_wdata),
    .vram_rdata       (vram_rdata),
    .fifo_in_valid    (fifo_in_valid),
    .fifo_in_start    (fifo_in_start),
    .fifo_in_addr     (fifo_in_addr),
    .fifo_in_data     (fifo_in_data),
    .fifo_in_pending  (fifo_in_pending),
    .fifo_in_credit   (fifo_in_credit),
    .fifo_run_credit  (fifo_run_credit),
    .gather_tile_done (gather_tile_done),
    .gather_tile_frame(gather_tile_frame),
    .tile_written     (tile_written)
  );

  // output
  pbc_arbiter u_arbiter (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .test_en        (test_en),
    .port_rst_n     (port_rst_n),
    .fifo_in_valid  (fifo_in_valid),
    .fifo_in_start  (fifo_in_start),
    .fifo_in_addr   (fifo_in_addr),
    .fifo_in_data   (fifo_in_data),
    .fifo_in_pending(fifo_in_pending),
    .fifo_in_credit (fifo_in_credit),
    .fifo_run_credit(fifo_run_credit),
    .fifo_ce        (fifo_ce),
    .fifo_we        (fifo_we),
    .fifo_addr      (fifo_addr),
    .fifo_wdata     (fifo_wdata),
    .fifo_rdata     (fifo_rdata),
    .idx_valid      (idx_valid),
    .idx_addr       (idx_addr),
    .idx_data       (idx_data),
    .idx_ready      (idx_ready),
    .pb_valid       (pb_valid),
    .pb_ready       (pb_ready),
    .pb_addr        (pb_addr),
    .pb_data        (pb_data),
    .beat_taken     (beat_taken),
    .out_empty      (out_empty)
  );

  // vertex and triangle frames
  for (genvar k = 0; k < FRAMES; k++) begin : gen_frame
    pbc_sram_64x256 u_vertex_ram (
      .clk  (core_clk),
      .ce   (vram_ce[k]),
      .we   (vram_we[k]),
      .addr (vram_addr[k]),
      .wdata(vram_wdata),
      .rdata(vram_rdata[k])
    );

    pbc_sram_128x64 u_triangle_ram (
      .clk  (core_clk),
      .ce   (tram_ce[k]),
      .we   (tram_we[k]),
      .addr (tram_addr[k]),
      .wdata(tram_wdata),
      .rdata(tram_rdata[k])
    );
  end

  // keep vectors of all frames
  pbc_rf_128x64 u_keep_ram (
    .clk  (core_clk),
    .we   (keep_we),
    .waddr(keep_waddr),
    .wdata(keep_wdata),
    .re   (keep_re),
    .raddr(keep_raddr),
    .rdata(keep_rdata)
  );

  // output FIFO, even entries in bank 0
  for (genvar b = 0; b < 2; b++) begin : gen_fifo_bank
    pbc_sram_64x256 u_fifo_ram (
      .clk  (core_clk),
      .ce   (fifo_ce[b]),
      .we   (fifo_we[b]),
      .addr (fifo_addr[b]),
      .wdata(fifo_wdata[b]),
      .rdata(fifo_rdata[b])
    );
  end

  // Pass the monitor's signals through
  // They pass no clock, reset or register of the block, so they follow their inputs in every mode.
  assign mon_ctrl_out   = mon_ctrl_in;
  assign mon_status_out = mon_status_in;

endmodule
