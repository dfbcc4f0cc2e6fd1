// Tile union unit

module pbc_union
  import pbc_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      test_en,

  // triangles from the ingress
  input  logic                                      tri_valid,
  input  triangle_t                                 tri_data,
  output logic                                      tri_ready,

  // block end from the ingress
  input  logic                                      end_valid,
  input  logic [FRAME_BITS-1:0]                     end_frame,
  input  logic [VERTEX_COUNT_BITS-1:0]              end_vertex_count,
  input  logic [TRIANGLE_COUNT_BITS-1:0]            end_triangle_count,
  input  logic                                      end_base_load,
  input  logic [ADDR_BITS-1:0]                      end_base,
  output logic                                      end_ready,

  // keep RAM write port
  output logic                                      keep_we,
  output logic [KEEP_ADDR_BITS-1:0]                 keep_waddr,
  output logic [MAX_VERTICES-1:0]                   keep_wdata,

  // finished block to the frame allocator
  output logic                                      done_valid,
  output logic [FRAME_BITS-1:0]                     done_frame,
  output logic [VERTEX_COUNT_BITS-1:0]              done_vertex_count,
  output logic [TRIANGLE_COUNT_BITS-1:0]            done_triangle_count,
  output logic [GROUP_COUNT_BITS-1:0]               done_group_count,
  output logic [TILES-1:0][TRIANGLE_COUNT_BITS-1:0] done_tile_triangles,
  output logic [RECORD_BEATS_BITS-1:0]              done_record_beats,
  output logic                                      done_base_load,
  output logic [ADDR_BITS-1:0]                      done_base,
  input  logic                                      done_ready
);

  localparam int QUADRANTS = 4;
  localparam int QUADRANT_VERTICES = MAX_VERTICES / QUADRANTS;
  localparam int LAST_TILE = TILES - 1;

  typedef enum logic [1:0] {
    RUN,
    DRAIN,
    COPY
  } state_t;

  // sequencing
  state_t                                 state;
  logic                                   clearing;
  logic [TILE_BITS-1:0]                   copy_tile;
  logic                                   start_copy;
  logic                                   copy_last;
  logic                                   shift_next;
  logic                                   tri_take;
  logic                                   end_take;
  logic                                   copy_clk;

  // stage 1
  logic                                   s1_valid;
  triangle_t                              s1_triangle;
  logic                                   triangle_clk;

  // stage 2 decode
  logic [TILES-1:0]                       tile_hit;
  logic [MAX_VERTICES-1:0]                vertex_hit;
  logic                                   s1_kept;
  logic [VERTEX_INDEX_BITS-1:0]           s1_top;
  logic [VERTEX_INDEX_BITS-1:0]           pair_top;

  // stage 2, copied per quadrant of the mask array
  logic [QUADRANTS-1:0][QUADRANT_VERTICES-1:0] quadrant_vertex;
  logic [QUADRANTS-1:0][TILES-1:0]        quadrant_hit;
  logic [QUADRANTS-1:0]                   quadrant_enable;
  logic [QUADRANTS-1:0]                   quadrant_shift;
  logic [QUADRANTS-1:0]                   quadrant_clk;
  logic                                   stage_clk;

  // stage 2 for the counters
  logic                                   s2_valid;
  logic [TILES-1:0]                       s2_hit;
  logic [VERTEX_INDEX_BITS-1:0]           s2_top;

  // block counters
  logic [TILES-1:0][TRIANGLE_COUNT_BITS-1:0] tile_count;
  logic                                   any_kept;
  logic [VERTEX_INDEX_BITS-1:0]           top_index;
  logic                                   count_clk;
  logic                                   done_clk;
  logic                                   end_clk;

  // copy-out
  logic [MAX_VERTICES-1:0]                column;
  logic                                   sum_last;
  logic [VERTEX_COUNT_BITS-1:0]           sum_vertices;
  logic [INDEX_BEAT_COUNT_BITS-1:0]       sum_index_beats;
  logic                                   record_clk;

  // count the set bits of a keep vector
  function automatic logic [VERTEX_COUNT_BITS-1:0] count_ones(input logic [MAX_VERTICES-1:0] bits);
    logic [7:0][3:0] byte_count;
    logic [3:0][4:0] pair_count;
    logic [1:0][5:0] half_count;
    for (int b = 0; b < 8; b++) begin
      byte_count[b] = '0;
      for (int i = 0; i < 8; i++) begin
        byte_count[b] = byte_count[b] + 4'(bits[8 * b + i]);
      end
    end
    for (int p = 0; p < 4; p++) begin
      pair_count[p] = 5'(byte_count[2 * p]) + 5'(byte_count[2 * p + 1]);
    end
    for (int h = 0; h < 2; h++) begin
      half_count[h] = 6'(pair_count[2 * h]) + 6'(pair_count[2 * h + 1]);
    end
    return 7'(half_count[0]) + 7'(half_count[1]);
  endfunction

  // handshakes
  assign end_ready = (state == RUN) & ~done_valid & ~keep_we;
  assign end_take = end_valid & end_ready;

  // A triangle taken in the last two copy cycles reaches the masks after the
  // last shift, so the next block may start before the copy-out ends.
  assign tri_ready = ((state == RUN) & ~end_valid) | ((state == COPY) & (copy_tile >= TILE_BITS'(LAST_TILE - 1)));
  assign tri_take = tri_valid & tri_ready;

  assign start_copy = (state == DRAIN) & ~s1_valid & ~s2_valid & ~done_valid & ~keep_we;
  assign copy_last = (state == COPY) & (copy_tile == TILE_BITS'(LAST_TILE));
  assign shift_next = start_copy | ((state == COPY) & ~copy_last);

  // Reset leaves the masks unknown, so the unit starts with one copy-out
  // that only shifts zeros in.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= DRAIN;
      clearing <= 1'b1;
    end else begin
      case (state)
        RUN: begin
          if (end_take) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (start_copy) begin
            state <= COPY;
          end
        end
        default: begin
          if (copy_last) begin
            state <= RUN;
            clearing <= 1'b0;
          end
        end
      endcase
    end
  end

  // copy-out position and keep writes
  pbc_clock_gate u_copy_gate (
    .clk        (clk),
    .enable     (start_copy | (state == COPY)),
    .test_enable(test_en),
    .gated_clk  (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (start_copy) begin
      copy_tile <= '0;
    end else begin
      copy_tile <= copy_tile + 1'b1;
    end
  end

  // stage 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= tri_take;
    end
  end

  pbc_clock_gate u_triangle_gate (
    .clk        (clk),
    .enable     (tri_take),
    .test_enable(test_en),
    .gated_clk  (triangle_clk)
  );

  always_ff @(posedge triangle_clk) begin
    s1_triangle <= tri_data;
  end

  // decode the box
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      tile_hit[t] = (s1_triangle.x0 <= 2'(t % 4)) & (2'(t % 4) <= s1_triangle.x1)
                  & (s1_triangle.y0 <= 2'(t / 4)) & (2'(t / 4) <= s1_triangle.y1);
    end
  end

  // decode the indices
  always_comb begin
    vertex_hit = '0;
    vertex_hit[s1_triangle.i0] = 1'b1;
    vertex_hit[s1_triangle.i1] = 1'b1;
    vertex_hit[s1_triangle.i2] = 1'b1;
  end

  assign s1_kept = s1_valid & (tile_hit != '0);
  assign pair_top = (s1_triangle.i1 > s1_triangle.i0) ? s1_triangle.i1 : s1_triangle.i0;
  assign s1_top = (s1_triangle.i2 > pair_top) ? s1_triangle.i2 : pair_top;

  // stage 2, loaded only behind a valid triangle
  pbc_clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (s1_valid),
    .test_enable(test_en),
    .gated_clk  (stage_clk)
  );

  // copy the decode per quadrant
  always_ff @(posedge stage_clk) begin
    for (int q = 0; q < QUADRANTS; q++) begin
      quadrant_vertex[q] <= vertex_hit[q * QUADRANT_VERTICES +: QUADRANT_VERTICES];
      quadrant_hit[q] <= tile_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quadrant_enable <= '0;
      quadrant_shift <= '0;
    end else begin
      for (int q = 0; q < QUADRANTS; q++) begin
        quadrant_enable[q] <= shift_next | (s1_kept & (vertex_hit[q * QUADRANT_VERTICES +: QUADRANT_VERTICES] != '0));
        quadrant_shift[q] <= shift_next;
      end
    end
  end

  // stage 2 for the counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_kept;
    end
  end

  always_ff @(posedge stage_clk) begin
    s2_hit <= tile_hit;
    s2_top <= s1_top;
  end

  // stage 3, the mask array by quadrant
  for (genvar q = 0; q < QUADRANTS; q++) begin : gen_quadrant
    logic [QUADRANT_VERTICES-1:0][TILES-1:0] mask;

    pbc_clock_gate u_gate (
      .clk        (clk),
      .enable     (quadrant_enable[q]),
      .test_enable(test_en),
      .gated_clk  (quadrant_clk[q])
    );

    // A copy-out shifts every mask one tile down, so tile 0 is always the
    // word being written and the array is empty after the sixteenth shift.
    always_ff @(posedge quadrant_clk[q]) begin
      for (int v = 0; v < QUADRANT_VERTICES; v++) begin
        if (quadrant_shift[q]) begin
          mask[v] <= {1'b0, mask[v][TILES-1:1]};
        end else begin
          mask[v] <= mask[v] | (quadrant_hit[q] & {TILES{quadrant_vertex[q][v]}});
        end
      end
    end

    for (genvar v = 0; v < QUADRANT_VERTICES; v++) begin : gen_column
      assign column[q * QUADRANT_VERTICES + v] = mask[v][0];
    end
  end

  // stage 3, the counters
  pbc_clock_gate u_count_gate (
    .clk        (clk),
    .enable     (start_copy | s2_valid),
    .test_enable(test_en),
    .gated_clk  (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (start_copy) begin
      tile_count <= '0;
      any_kept <= 1'b0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        tile_count[t] <= tile_count[t] + TRIANGLE_COUNT_BITS'(s2_hit[t]);
      end
      any_kept <= 1'b1;
      if (!any_kept || (s2_top > top_index)) begin
        top_index <= s2_top;
      end
    end
  end

  // block end fields
  pbc_clock_gate u_end_gate (
    .clk        (clk),
    .enable     (end_take),
    .test_enable(test_en),
    .gated_clk  (end_clk)
  );

  always_ff @(posedge end_clk) begin
    done_frame <= end_frame;
    done_vertex_count <= end_vertex_count;
    done_triangle_count <= end_triangle_count;
    done_base_load <= end_base_load;
    done_base <= end_base;
  end

  // take the counts at the start of the copy-out
  pbc_clock_gate u_done_gate (
    .clk        (clk),
    .enable     (start_copy),
    .test_enable(test_en),
    .gated_clk  (done_clk)
  );

  always_ff @(posedge done_clk) begin
    done_tile_triangles <= tile_count;
    if (any_kept) begin
      done_group_count <= GROUP_COUNT_BITS'(top_index[VERTEX_INDEX_BITS-1:3]) + 1'b1;
    end else begin
      done_group_count <= '0;
    end
  end

  // write the keep vectors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keep_we <= 1'b0;
    end else begin
      keep_we <= (state == COPY) & ~clearing;
    end
  end

  always_ff @(posedge copy_clk) begin
    sum_last <= copy_last;
    keep_waddr <= {done_frame, copy_tile};
    keep_wdata <= column;
    sum_vertices <= count_ones(column);
    sum_index_beats <= index_beats(done_tile_triangles[copy_tile]);
  end

  // add up the record lengths
  pbc_clock_gate u_record_gate (
    .clk        (clk),
    .enable     (start_copy | keep_we),
    .test_enable(test_en),
    .gated_clk  (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (start_copy) begin
      done_record_beats <= '0;
    end else begin
      done_record_beats <= done_record_beats + RECORD_BEATS_BITS'(sum_vertices) + RECORD_BEATS_BITS'(sum_index_beats) + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else if (keep_we && sum_last) begin
      done_valid <= 1'b1;
    end else if (done_ready) begin
      done_valid <= 1'b0;
    end
  end

endmodule
