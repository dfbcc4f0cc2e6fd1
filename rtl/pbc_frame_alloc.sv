// Frame allocator

module pbc_frame_alloc
  import pbc_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      test_en,

  // allocation to the ingress
  output logic                                      alloc_valid,
  output logic [FRAME_BITS-1:0]                     alloc_frame,
  input  logic                                      alloc_take,

  // finished blocks from the union unit
  input  logic                                      done_valid,
  input  logic [FRAME_BITS-1:0]                     done_frame,
  input  logic [VERTEX_COUNT_BITS-1:0]              done_vertex_count,
  input  logic [TRIANGLE_COUNT_BITS-1:0]            done_triangle_count,
  input  logic [GROUP_COUNT_BITS-1:0]               done_group_count,
  input  logic [TILES-1:0][TRIANGLE_COUNT_BITS-1:0] done_tile_triangles,
  input  logic [RECORD_BEATS_BITS-1:0]              done_record_beats,
  input  logic                                      done_base_load,
  input  logic [ADDR_BITS-1:0]                      done_base,
  output logic                                      done_ready,

  // queue head for the passes
  output logic                                      pass_valid,
  output logic [FRAME_BITS-1:0]                     pass_frame,
  output block_desc_t                               pass_desc,
  input  logic                                      pass_take,

  // queue head for the gather unit
  output logic                                      gather_valid,
  output logic [FRAME_BITS-1:0]                     gather_frame,
  output block_desc_t                               gather_desc,
  input  logic                                      gather_take,

  // tile parts written
  input  logic                                      gather_tile_done,
  input  logic [FRAME_BITS-1:0]                     gather_tile_frame,
  input  logic                                      lanes_tiles_done,
  input  logic [FRAME_BITS-1:0]                     lanes_done_frame,
  input  logic [TILE_BITS:0]                        lanes_done_tiles,

  // status
  output logic                                      block_released,
  output logic [FRAME_BITS:0]                       frames_in_use
);

  // Every tile has a gather part and a lane part.
  localparam int PART_BITS = TILE_BITS + 2;
  localparam logic [PART_BITS-1:0] BLOCK_PARTS = PART_BITS'(2 * TILES);

  // ring of frames
  logic [FRAME_BITS-1:0]                 release_frame;
  logic                                  release_now;
  logic [FRAMES-1:0][PART_BITS-1:0]      parts_left;
  logic [FRAME_BITS:0]                   in_use_next;

  // described blocks
  // Each frame has a gated clock of its own, which the linter reports as a
  // second driver of the array.
  // verilator lint_off MULTIDRIVEN
  block_desc_t [FRAMES-1:0]              desc;
  // verilator lint_on MULTIDRIVEN
  logic [FRAMES-1:0]                     pass_pending;
  logic [FRAMES-1:0]                     gather_pending;
  logic [31:0]                           block_number;
  logic [ADDR_BITS-1:0]                  next_base;
  logic [ADDR_BITS-1:0]                  block_base;
  logic                                  done_take;

  // clock gates
  logic [FRAMES-1:0]                     desc_enable;
  logic [FRAMES-1:0]                     desc_clk;
  logic                                  number_enable;
  logic                                  number_clk;
  logic                                  parts_enable;
  logic                                  parts_clk;

  assign done_ready = 1'b1;
  assign done_take = done_valid;

  // allocate in ring order, release in block order
  assign release_now = (frames_in_use != '0) & (parts_left[release_frame] == '0);
  assign in_use_next = frames_in_use + (FRAME_BITS + 1)'(alloc_take) - (FRAME_BITS + 1)'(release_now);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_frame <= '0;
      frames_in_use <= '0;
      alloc_valid <= 1'b0;
      block_released <= 1'b0;
    end else begin
      release_frame <= release_frame + FRAME_BITS'(release_now);
      frames_in_use <= in_use_next;
      alloc_valid <= in_use_next != (FRAME_BITS + 1)'(FRAMES);
      block_released <= release_now;
    end
  end

  // take the allocated frame and count its tile parts
  assign parts_enable = alloc_take | gather_tile_done | lanes_tiles_done | ~rst_n;

  pbc_clock_gate u_parts_gate (
    .clk        (clk),
    .enable     (parts_enable),
    .test_enable(test_en),
    .gated_clk  (parts_clk)
  );

  always_ff @(posedge parts_clk) begin
    if (!rst_n) begin
      alloc_frame <= '0;
      parts_left <= '0;
    end else begin
      alloc_frame <= alloc_frame + FRAME_BITS'(alloc_take);
      for (int f = 0; f < FRAMES; f++) begin
        if (alloc_take && (alloc_frame == FRAME_BITS'(f))) begin
          parts_left[f] <= BLOCK_PARTS;
        end else begin
          parts_left[f] <= parts_left[f]
              - PART_BITS'(gather_tile_done && (gather_tile_frame == FRAME_BITS'(f)))
              - (lanes_tiles_done && (lanes_done_frame == FRAME_BITS'(f)) ? PART_BITS'(lanes_done_tiles) : '0);
        end
      end
    end
  end

  // number the blocks and place them
  assign block_base = done_base_load ? done_base : next_base;

  assign number_enable = done_take | ~rst_n;

  pbc_clock_gate u_number_gate (
    .clk        (clk),
    .enable     (number_enable),
    .test_enable(test_en),
    .gated_clk  (number_clk)
  );

  always_ff @(posedge number_clk) begin
    if (!rst_n) begin
      block_number <= '0;
      next_base <= '0;
    end else begin
      block_number <= block_number + 32'd1;
      next_base <= block_base + ADDR_BITS'(done_record_beats);
    end
  end

  // describe the block in its own frame
  for (genvar f = 0; f < FRAMES; f++) begin : gen_desc
    assign desc_enable[f] = done_take & (done_frame == FRAME_BITS'(f));

    pbc_clock_gate u_desc_gate (
      .clk        (clk),
      .enable     (desc_enable[f]),
      .test_enable(test_en),
      .gated_clk  (desc_clk[f])
    );

    always_ff @(posedge desc_clk[f]) begin
      desc[f].block_number <= block_number;
      desc[f].base_addr <= block_base;
      desc[f].vertex_count <= done_vertex_count;
      desc[f].triangle_count <= done_triangle_count;
      desc[f].group_count <= done_group_count;
      desc[f].tile_triangles <= done_tile_triangles;
    end
  end

  // track the queue heads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_pending <= '0;
      gather_pending <= '0;
      pass_frame <= '0;
      gather_frame <= '0;
    end else begin
      for (int f = 0; f < FRAMES; f++) begin
        if (done_take && (done_frame == FRAME_BITS'(f))) begin
          pass_pending[f] <= 1'b1;
          gather_pending[f] <= 1'b1;
        end else begin
          if (pass_take && (pass_frame == FRAME_BITS'(f))) begin
            pass_pending[f] <= 1'b0;
          end
          if (gather_take && (gather_frame == FRAME_BITS'(f))) begin
            gather_pending[f] <= 1'b0;
          end
        end
      end
      pass_frame <= pass_frame + FRAME_BITS'(pass_take);
      gather_frame <= gather_frame + FRAME_BITS'(gather_take);
    end
  end

  assign pass_valid = pass_pending[pass_frame];
  assign pass_desc = desc[pass_frame];
  assign gather_valid = gather_pending[gather_frame];
  assign gather_desc = desc[gather_frame];

endmodule
