// Block ingress

module pbc_ingress
  import pbc_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_en,
  input  logic                           port_rst_n,

  // configuration
  input  logic                           enable,
  input  logic                           cfg_base_load,
  input  logic                           cfg_capture,
  input  logic [ADDR_BITS-1:0]           cfg_out_base,

  // vertex stream
  input  logic                           vin_valid,
  output logic                           vin_ready,
  input  logic [VERTEX_BITS-1:0]         vin_data,
  input  logic                           vin_last,

  // triangle stream
  input  logic                           tin_valid,
  output logic                           tin_ready,
  input  logic [TRIANGLE_BITS-1:0]       tin_data,
  input  logic                           tin_last,

  // frame allocation
  input  logic                           alloc_valid,
  input  logic [FRAME_BITS-1:0]          alloc_frame,
  output logic                           alloc_take,

  // vertex frame write
  output logic                           vw_valid,
  output logic [FRAME_BITS-1:0]          vw_frame,
  output logic [VERTEX_INDEX_BITS-1:0]   vw_addr,
  output logic [VERTEX_BITS-1:0]         vw_data,

  // triangle frame write
  output logic                           tw_valid,
  output logic [FRAME_BITS-1:0]          tw_frame,
  output logic [TRIANGLE_INDEX_BITS-1:0] tw_addr,
  output logic [TRIANGLE_BITS-1:0]       tw_data,

  // triangles to the union unit
  output logic                           tri_valid,
  output triangle_t                      tri_data,
  input  logic                           tri_ready,

  // block end to the union unit
  output logic                           end_valid,
  output logic [FRAME_BITS-1:0]          end_frame,
  output logic [VERTEX_COUNT_BITS-1:0]   end_vertex_count,
  output logic [TRIANGLE_COUNT_BITS-1:0] end_triangle_count,
  output logic                           end_base_load,
  output logic [ADDR_BITS-1:0]           end_base,
  input  logic                           end_ready,

  // status
  output logic                           drop_vertex,
  output logic                           drop_triangle,
  output logic                           busy
);

  localparam int QUEUE_DEPTH = 4;
  localparam int QUEUE_BITS = 2;

  // block state
  logic                           started;
  logic                           vertex_done;
  logic                           triangle_done;
  logic [FRAME_BITS-1:0]          frame;
  logic [VERTEX_COUNT_BITS-1:0]   vertex_count;
  logic [TRIANGLE_COUNT_BITS-1:0] triangle_count;
  logic                           block_tag;
  logic                           block_base_load;
  logic [ADDR_BITS-1:0]           block_base;
  logic                           base_pending;

  // pending block end
  logic                           end_full;
  logic                           end_tag;

  // triangle queue to the union unit, each entry tagged with its block
  // Each entry has a gated clock of its own, which the linter reports as a
  // second driver of the array.
  // verilator lint_off MULTIDRIVEN
  logic [QUEUE_DEPTH-1:0][TRIANGLE_USED_BITS:0] queue;
  // verilator lint_on MULTIDRIVEN
  logic [QUEUE_BITS-1:0]          queue_write;
  logic [QUEUE_BITS-1:0]          queue_read;
  logic [QUEUE_BITS:0]            queue_count;
  logic                           queue_head_tag;
  logic                           queue_push;
  logic                           queue_pop;
  logic [QUEUE_BITS:0]            queue_fill;

  // handshakes
  logic                           vertex_take;
  logic                           triangle_take;
  logic                           vertex_keep;
  logic                           triangle_keep;
  logic                           block_start;
  logic                           block_complete;
  logic                           end_take;
  logic                           open_next;
  logic                           active_next;
  logic                           vertex_done_next;
  logic                           triangle_done_next;
  logic                           vin_ready_next;
  logic                           tin_ready_next;
  logic                           vertex_ready;
  logic                           triangle_ready;

  // clock gates
  logic                           block_enable;
  logic                           block_clk;
  logic                           start_clk;
  logic                           vertex_clk;
  logic                           triangle_clk;
  logic [QUEUE_DEPTH-1:0]         entry_enable;
  logic [QUEUE_DEPTH-1:0]         entry_clk;
  logic                           end_clk;

  assign vertex_take = vin_valid & vin_ready;
  assign triangle_take = tin_valid & tin_ready;

  // Beats past the frame size are taken and dropped.
  assign vertex_keep = vertex_take & ~vertex_count[VERTEX_COUNT_BITS-1];
  assign triangle_keep = triangle_take & ~triangle_count[TRIANGLE_COUNT_BITS-1];

  assign block_start = ~started & (vertex_take | triangle_take);
  assign end_take = end_valid & end_ready;
  assign block_complete = vertex_done & triangle_done & (~end_full | end_take);

  // track the block
  assign block_enable = vertex_take | triangle_take | block_complete | ~rst_n;

  pbc_clock_gate u_block_gate (
    .clk        (clk),
    .enable     (block_enable),
    .test_enable(test_en),
    .gated_clk  (block_clk)
  );

  always_ff @(posedge block_clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      vertex_done <= 1'b0;
      triangle_done <= 1'b0;
      vertex_count <= '0;
      triangle_count <= '0;
      block_tag <= 1'b0;
    end else if (block_complete) begin
      started <= 1'b0;
      vertex_done <= 1'b0;
      triangle_done <= 1'b0;
      vertex_count <= '0;
      triangle_count <= '0;
      block_tag <= ~block_tag;
    end else begin
      started <= started | block_start;
      vertex_done <= vertex_done_next;
      triangle_done <= triangle_done_next;
      vertex_count <= vertex_count + VERTEX_COUNT_BITS'(vertex_keep);
      triangle_count <= triangle_count + TRIANGLE_COUNT_BITS'(triangle_keep);
    end
  end

  // claim the frame at the first beat
  pbc_clock_gate u_start_gate (
    .clk        (clk),
    .enable     (block_start),
    .test_enable(test_en),
    .gated_clk  (start_clk)
  );

  always_ff @(posedge start_clk) begin
    frame <= alloc_frame;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_take <= 1'b0;
    end else begin
      alloc_take <= block_start;
    end
  end

  // A base written since the last block start, or the first block after
  // reset, restarts the address at the configured base.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_pending <= 1'b1;
    end else if (block_start) begin
      base_pending <= 1'b0;
    end else if (cfg_base_load) begin
      base_pending <= 1'b1;
    end
  end

  always_ff @(posedge start_clk) begin
    block_base_load <= base_pending | cfg_base_load;
    block_base <= cfg_out_base;
  end

  // compute the readies for the next cycle
  assign vertex_done_next = vertex_done | (vertex_take & vin_last);
  assign triangle_done_next = triangle_done | (triangle_take & tin_last);
  assign active_next = (started | block_start) & ~block_complete;

  // The allocator sees a take one cycle late, so alloc_valid is not trusted
  // in the cycle where the take is still on its way. A configuration captured
  // at the coming edge replaces enable and the base, so no block is opened
  // from the copy that it replaces.
  assign open_next = enable & ~cfg_capture & alloc_valid & ~alloc_take;

  assign queue_fill = queue_count + (QUEUE_BITS + 1)'(queue_push);

  always_comb begin
    if (active_next) begin
      vin_ready_next = ~vertex_done_next;
      tin_ready_next = ~triangle_done_next;
    end else begin
      vin_ready_next = open_next;
      tin_ready_next = open_next;
    end
  end

  // Readies enter reset one cycle before the logic and leave it together.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      vertex_ready <= 1'b0;
      triangle_ready <= 1'b0;
    end else begin
      vertex_ready <= vin_ready_next;
      triangle_ready <= tin_ready_next & (queue_fill != (QUEUE_BITS + 1)'(QUEUE_DEPTH));
    end
  end

  assign vin_ready = vertex_ready;
  assign tin_ready = triangle_ready;

  // write the vertex frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vw_valid <= 1'b0;
    end else begin
      vw_valid <= vertex_keep;
    end
  end

  pbc_clock_gate u_vertex_gate (
    .clk        (clk),
    .enable     (vertex_take),
    .test_enable(test_en),
    .gated_clk  (vertex_clk)
  );

  always_ff @(posedge vertex_clk) begin
    vw_frame <= started ? frame : alloc_frame;
    vw_addr <= vertex_count[VERTEX_INDEX_BITS-1:0];
    vw_data <= vin_data;
  end

  // write the triangle frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tw_valid <= 1'b0;
    end else begin
      tw_valid <= triangle_keep;
    end
  end

  pbc_clock_gate u_triangle_gate (
    .clk        (clk),
    .enable     (triangle_take),
    .test_enable(test_en),
    .gated_clk  (triangle_clk)
  );

  always_ff @(posedge triangle_clk) begin
    tw_frame <= started ? frame : alloc_frame;
    tw_addr <= triangle_count[TRIANGLE_INDEX_BITS-1:0];
    tw_data <= tin_data;
  end

  // queue the triangles for the union unit
  assign queue_push = triangle_keep;
  assign queue_pop = tri_valid & tri_ready;
  assign queue_head_tag = queue[queue_read][TRIANGLE_USED_BITS];

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : gen_queue
    assign entry_enable[i] = triangle_keep & (queue_write == QUEUE_BITS'(i));

    pbc_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (entry_enable[i]),
      .test_enable(test_en),
      .gated_clk  (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      queue[i] <= {block_tag, tin_data[TRIANGLE_USED_BITS-1:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      queue_write <= queue_write + QUEUE_BITS'(queue_push);
      queue_read <= queue_read + QUEUE_BITS'(queue_pop);
      queue_count <= queue_count + (QUEUE_BITS + 1)'(queue_push) - (QUEUE_BITS + 1)'(queue_pop);
    end
  end

  // The next block's triangles wait until the union unit has taken the end
  // of the block before them.
  assign tri_valid = (queue_count != '0) & ~(end_full & (queue_head_tag != end_tag));
  assign tri_data = triangle_t'(queue[queue_read][TRIANGLE_USED_BITS-1:0]);

  // hold the block end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_full <= 1'b0;
    end else begin
      end_full <= block_complete | (end_full & ~end_take);
    end
  end

  pbc_clock_gate u_end_gate (
    .clk        (clk),
    .enable     (block_complete),
    .test_enable(test_en),
    .gated_clk  (end_clk)
  );

  always_ff @(posedge end_clk) begin
    end_tag <= block_tag;
    end_frame <= frame;
    end_vertex_count <= vertex_count;
    end_triangle_count <= triangle_count;
    end_base_load <= block_base_load;
    end_base <= block_base;
  end

  assign end_valid = end_full & ~((queue_count != '0) & (queue_head_tag == end_tag));

  // report drops and activity
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_vertex <= 1'b0;
      drop_triangle <= 1'b0;
    end else begin
      drop_vertex <= vertex_take & ~vertex_keep;
      drop_triangle <= triangle_take & ~triangle_keep;
    end
  end

  assign busy = started | end_full | (queue_count != '0);

endmodule
