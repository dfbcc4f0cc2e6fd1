// Triangle broadcast

module pbc_broadcast
  import pbc_pkg::*;
#(
  parameter int NUM_LANES = 8,
  localparam int PASS_BITS = ((TILES + NUM_LANES - 1) / NUM_LANES > 2) ? 2 : 1
) (
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       test_en,

  // triangle frame writes from the ingress
  input  logic                                       tw_valid,
  input  logic [FRAME_BITS-1:0]                      tw_frame,
  input  logic [TRIANGLE_INDEX_BITS-1:0]             tw_addr,
  input  logic [TRIANGLE_BITS-1:0]                   tw_data,

  // triangle RAMs
  output logic [FRAMES-1:0]                          tram_ce,
  output logic [FRAMES-1:0]                          tram_we,
  // Each frame has a gated clock of its own, which the linter reports as a
  // second driver of the array.
  // verilator lint_off MULTIDRIVEN
  output logic [FRAMES-1:0][TRIANGLE_INDEX_BITS-1:0] tram_addr,
  // verilator lint_on MULTIDRIVEN
  output logic [TRIANGLE_BITS-1:0]                   tram_wdata,
  input  logic [FRAMES-1:0][TRIANGLE_BITS-1:0]       tram_rdata,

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

  // malformed triangles
  output logic                                       tri_error,

  // pass completion to the frame allocator
  output logic                                       lanes_tiles_done,
  output logic [FRAME_BITS-1:0]                      lanes_done_frame,
  output logic [TILE_BITS:0]                         lanes_done_tiles
);

  localparam int QUEUE_DEPTH = 4;
  localparam int QUEUE_BITS = 3;
  localparam int DONE_DEPTH = 4;
  localparam int DONE_BITS = 3;
  localparam int COUNT_BITS = 4;
  localparam int CREDIT_BITS = 2;
  localparam int BUFFER_DEPTH = 2;

  // one read, from its issue to the queue
  typedef struct packed {
    logic                         first;
    logic                         last;
    logic                         empty;
    logic [VERTEX_COUNT_BITS-1:0] vertices;
    logic [PASS_BITS-1:0]         pass;
    logic [FRAME_BITS-1:0]        frame;
    logic                         bank;
  } read_t;

  // one record in the queue
  typedef struct packed {
    triangle_t                    triangle;
    logic [NUM_LANES-1:0]         keep;
    logic                         first;
    logic                         last;
    logic                         bank;
    logic [PASS_BITS-1:0]         pass;
    logic [FRAME_BITS-1:0]        frame;
  } record_t;

  // one pass waiting for its lanes
  typedef struct packed {
    logic [FRAME_BITS-1:0]        frame;
    logic [PASS_BITS-1:0]         pass;
  } pass_t;

  // pass being read
  logic                                   pass_active;
  logic [FRAME_BITS-1:0]                  pass_frame;
  logic [TRIANGLE_COUNT_BITS-1:0]         pass_triangles;
  logic [VERTEX_COUNT_BITS-1:0]           pass_vertices;
  logic [PASS_BITS-1:0]                   pass_index;
  logic                                   pass_bank;
  logic [TRIANGLE_COUNT_BITS-1:0]         read_index;

  // read issue
  logic [QUEUE_BITS-1:0]                  reserved;
  logic                                   room;
  logic                                   read_now;
  logic [TRIANGLE_COUNT_BITS-1:0]         issue_index;
  logic [TRIANGLE_COUNT_BITS-1:0]         issue_triangles;
  read_t                                  issue;

  // read and data stages
  logic                                   read_valid;
  read_t                                  read_info;
  logic                                   data_valid;
  read_t                                  data_info;
  triangle_t                              data_triangle;
  logic [TILES-1:0]                       data_hit;
  logic [NUM_LANES-1:0]                   data_keep;
  logic                                   data_inverted;
  logic                                   data_index_error;
  record_t                                data_record;
  logic                                   unused_rdata;

  // record queue, entry 0 is the head
  // Each entry has a gated clock of its own, which the linter reports as a
  // second driver of the array.
  // verilator lint_off MULTIDRIVEN
  record_t [QUEUE_DEPTH-1:0]              queue;
  // verilator lint_on MULTIDRIVEN
  record_t [QUEUE_DEPTH-1:0]              queue_shifted;
  logic [QUEUE_BITS-1:0]                  queue_count;
  record_t                                head;
  logic                                   push;
  logic                                   pop;

  // lane buffer model
  logic [NUM_LANES-1:0][COUNT_BITS-1:0]   lane_count;
  logic [NUM_LANES-1:0][CREDIT_BITS-1:0]  lane_credits;
  logic [NUM_LANES-1:0]                   made;
  logic [NUM_LANES-1:0]                   short_of_room;

  // pass completion, entry 0 is the oldest pass
  pass_t [DONE_DEPTH-1:0]                 done_queue;
  pass_t [DONE_DEPTH-1:0]                 done_shifted;
  pass_t                                  done_new;
  logic [DONE_BITS-1:0]                   done_count;
  logic [NUM_LANES-1:0][DONE_BITS-1:0]    lane_done_count;
  logic [NUM_LANES-1:0]                   lane_finished;
  logic                                   done_push;
  logic                                   pass_complete;
  logic [PASS_BITS-1:0]                   done_pass;

  // clock gates
  logic                                   read_clk;
  logic                                   pass_clk;
  logic [FRAMES-1:0]                      addr_enable;
  logic [FRAMES-1:0]                      addr_clk;
  logic                                   wdata_clk;
  logic                                   data_clk;
  logic [QUEUE_DEPTH-1:0]                 entry_enable;
  logic [QUEUE_DEPTH-1:0]                 entry_clk;
  logic                                   record_clk;
  logic                                   count_enable;
  logic                                   count_clk;
  logic                                   done_enable;
  logic                                   done_clk;

  // tiles served by a pass
  function automatic logic [TILE_BITS:0] pass_tiles(input logic [PASS_BITS-1:0] index);
    int first;
    first = int'(index) * NUM_LANES;
    if (TILES - first < NUM_LANES) begin
      return (TILE_BITS + 1)'(TILES - first);
    end
    return (TILE_BITS + 1)'(NUM_LANES);
  endfunction

  // choose the next read
  assign room = reserved < QUEUE_BITS'(QUEUE_DEPTH);
  assign read_now = room & (pass_active | tables_valid);
  assign tables_take = room & ~pass_active & tables_valid;
  assign issue_index = pass_active ? read_index : '0;
  assign issue_triangles = pass_active ? pass_triangles : tables_triangles;

  always_comb begin
    if (pass_active) begin
      issue.vertices = pass_vertices;
      issue.pass = pass_index;
      issue.frame = pass_frame;
      issue.bank = pass_bank;
    end else begin
      issue.vertices = tables_vertices;
      issue.pass = tables_pass;
      issue.frame = tables_frame;
      issue.bank = tables_bank;
    end
    issue.first = ~pass_active;
    issue.empty = (issue_triangles == '0);
    issue.last = ((issue_index + 1'b1) >= issue_triangles);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
    end else if (read_now) begin
      pass_active <= ~issue.last;
    end
  end

  pbc_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_now),
    .test_enable(test_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_index <= issue_index + 1'b1;
  end

  pbc_clock_gate u_pass_gate (
    .clk        (clk),
    .enable     (tables_take),
    .test_enable(test_en),
    .gated_clk  (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    pass_frame <= tables_frame;
    pass_triangles <= tables_triangles;
    pass_vertices <= tables_vertices;
    pass_index <= tables_pass;
    pass_bank <= tables_bank;
  end

  // The ingress never writes the frame that is being read, so each RAM sees
  // at most one of the two in a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tram_ce <= '0;
      tram_we <= '0;
    end else begin
      for (int f = 0; f < FRAMES; f++) begin
        tram_ce[f] <= (tw_valid & (tw_frame == FRAME_BITS'(f))) | (read_now & (issue.frame == FRAME_BITS'(f)));
        tram_we[f] <= tw_valid & (tw_frame == FRAME_BITS'(f));
      end
    end
  end

  // The address gate opens exactly when the RAM is enabled in the next cycle.
  for (genvar f = 0; f < FRAMES; f++) begin : gen_tram
    assign addr_enable[f] = (tw_valid & (tw_frame == FRAME_BITS'(f))) | (read_now & (issue.frame == FRAME_BITS'(f)));

    pbc_clock_gate u_addr_gate (
      .clk        (clk),
      .enable     (addr_enable[f]),
      .test_enable(test_en),
      .gated_clk  (addr_clk[f])
    );

    always_ff @(posedge addr_clk[f]) begin
      if (tw_valid && (tw_frame == FRAME_BITS'(f))) begin
        tram_addr[f] <= tw_addr;
      end else begin
        tram_addr[f] <= issue_index[TRIANGLE_INDEX_BITS-1:0];
      end
    end
  end

  pbc_clock_gate u_wdata_gate (
    .clk        (clk),
    .enable     (tw_valid),
    .test_enable(test_en),
    .gated_clk  (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    tram_wdata <= tw_data;
  end

  // read and data stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      read_valid <= read_now;
      data_valid <= read_valid;
    end
  end

  // Load the stage information only with a read, because nothing looks at it
  // while its valid is low.
  always_ff @(posedge read_clk) begin
    read_info <= issue;
  end

  pbc_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (read_valid),
    .test_enable(test_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_info <= read_info;
  end

  // decode the triangle
  assign data_triangle = triangle_t'(tram_rdata[data_info.frame][TRIANGLE_USED_BITS-1:0]);
  assign data_inverted = (data_triangle.x0 > data_triangle.x1) | (data_triangle.y0 > data_triangle.y1);
  assign data_index_error = ({1'b0, data_triangle.i0} >= data_info.vertices)
                       | ({1'b0, data_triangle.i1} >= data_info.vertices)
                       | ({1'b0, data_triangle.i2} >= data_info.vertices);

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      data_hit[t] = (data_triangle.x0 <= 2'(t % 4)) & (2'(t % 4) <= data_triangle.x1)
               & (data_triangle.y0 <= 2'(t / 4)) & (2'(t / 4) <= data_triangle.y1);
    end
  end

  always_comb begin
    unused_rdata = 1'b0;
    for (int f = 0; f < FRAMES; f++) begin
      unused_rdata = unused_rdata ^ (^tram_rdata[f][TRIANGLE_BITS-1:TRIANGLE_USED_BITS]);
    end
  end

  // Lane l of pass p serves tile p * NUM_LANES + l, and a lane past tile 15
  // keeps nothing.
  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      data_keep[l] = 1'b0;
      for (int t = 0; t < TILES; t++) begin
        if (int'(data_info.pass) * NUM_LANES + l == t) begin
          data_keep[l] = data_hit[t];
        end
      end
    end
  end

  // A block without triangles still sends one record, with an inverted box,
  // so that every lane closes the pass.
  always_comb begin
    data_record.triangle = data_triangle;
    data_record.keep = data_keep;
    if (data_info.empty) begin
      data_record.triangle.x0 = 2'd3;
      data_record.triangle.x1 = 2'd0;
      data_record.keep = '0;
    end
    data_record.first = data_info.first;
    data_record.last = data_info.last;
    data_record.bank = data_info.bank;
    data_record.pass = data_info.pass;
    data_record.frame = data_info.frame;
  end

  // count malformed triangles in the first pass only
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tri_error <= 1'b0;
    end else begin
      tri_error <= data_valid & (data_info.pass == '0) & ~data_info.empty & (data_inverted | data_index_error);
    end
  end

  // The model follows the triples of each lane as the lane packs them. A
  // record makes a buffer entry in a lane at its 14th triple and at the end
  // of the pass, and it waits while such a lane has no free entry.
  assign head = queue[0];

  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      made[l] = head.last | (head.keep[l] & (lane_count[l] == COUNT_BITS'(TRIPLES_PER_BEAT - 1)));
      short_of_room[l] = made[l] & (lane_credits[l] == '0);
    end
  end

  assign push = data_valid;
  assign pop = (queue_count != '0) & (short_of_room == '0);

  // record queue
  assign queue_shifted = {queue[QUEUE_DEPTH-1], queue[QUEUE_DEPTH-1:1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      reserved <= '0;
    end else begin
      queue_count <= queue_count + QUEUE_BITS'(push) - QUEUE_BITS'(pop);
      reserved <= reserved + QUEUE_BITS'(read_now) - QUEUE_BITS'(pop);
    end
  end

  // The entry enables take no term from the RAM read data in data_record.
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : gen_queue
    assign entry_enable[i] = pop ? ((QUEUE_BITS'(i + 1) < queue_count) | (push & (QUEUE_BITS'(i + 1) == queue_count)))
                                 : (push & (QUEUE_BITS'(i) == queue_count));

    pbc_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (entry_enable[i]),
      .test_enable(test_en),
      .gated_clk  (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      if (pop && (QUEUE_BITS'(i + 1) < queue_count)) begin
        queue[i] <= queue_shifted[i];
      end else begin
        queue[i] <= data_record;
      end
    end
  end

  // record to the lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
    end else begin
      rec_valid <= pop;
    end
  end

  pbc_clock_gate u_record_gate (
    .clk        (clk),
    .enable     (pop),
    .test_enable(test_en),
    .gated_clk  (record_clk)
  );

  always_ff @(posedge record_clk) begin
    rec_triangle <= head.triangle;
    rec_first <= head.first;
    rec_last <= head.last;
    rec_bank <= head.bank;
    rec_pass <= head.pass;
  end

  // lane buffer model
  assign count_enable = pop | ~rst_n;

  pbc_clock_gate u_count_gate (
    .clk        (clk),
    .enable     (count_enable),
    .test_enable(test_en),
    .gated_clk  (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      lane_count <= '0;
    end else begin
      for (int l = 0; l < NUM_LANES; l++) begin
        if (made[l]) begin
          lane_count[l] <= '0;
        end else begin
          lane_count[l] <= lane_count[l] + COUNT_BITS'(head.keep[l]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_credits <= {NUM_LANES{CREDIT_BITS'(BUFFER_DEPTH)}};
    end else begin
      for (int l = 0; l < NUM_LANES; l++) begin
        lane_credits[l] <= lane_credits[l] - CREDIT_BITS'(pop & made[l]) + CREDIT_BITS'(lane_credit[l]);
      end
    end
  end

  // The prefix-sum unit may refill the tables of a pass once its last record
  // has left. That record looks them up in the cycle after this pulse, and a
  // refill writes them two cycles after it at the earliest.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tables_release <= 1'b0;
    end else begin
      tables_release <= pop & head.last;
    end
  end

  always_ff @(posedge record_clk) begin
    tables_release_bank <= head.bank;
  end

  // A pass is complete when every lane has freed the entry that closed it.
  assign done_push = pop & head.last;
  assign done_new.frame = head.frame;
  assign done_new.pass = head.pass;
  assign done_shifted = {done_queue[DONE_DEPTH-1], done_queue[DONE_DEPTH-1:1]};

  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      lane_finished[l] = (lane_done_count[l] != '0);
    end
  end

  assign pass_complete = (done_count != '0) & (lane_finished == '1);
  assign done_enable = (lane_done != '0) | done_push | pass_complete | ~rst_n;

  pbc_clock_gate u_done_gate (
    .clk        (clk),
    .enable     (done_enable),
    .test_enable(test_en),
    .gated_clk  (done_clk)
  );

  always_ff @(posedge done_clk) begin
    if (!rst_n) begin
      done_count <= '0;
      lane_done_count <= '0;
    end else begin
      done_count <= done_count + DONE_BITS'(done_push) - DONE_BITS'(pass_complete);
      for (int l = 0; l < NUM_LANES; l++) begin
        lane_done_count[l] <= lane_done_count[l] + DONE_BITS'(lane_done[l]) - DONE_BITS'(pass_complete);
      end
    end
  end

  always_ff @(posedge done_clk) begin
    for (int i = 0; i < DONE_DEPTH; i++) begin
      if (pass_complete) begin
        if (DONE_BITS'(i + 1) < done_count) begin
          done_queue[i] <= done_shifted[i];
        end else if (done_push && (DONE_BITS'(i + 1) == done_count)) begin
          done_queue[i] <= done_new;
        end
      end else if (done_push && (DONE_BITS'(i) == done_count)) begin
        done_queue[i] <= done_new;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lanes_tiles_done <= 1'b0;
    end else begin
      lanes_tiles_done <= pass_complete;
    end
  end

  always_ff @(posedge done_clk) begin
    if (pass_complete) begin
      lanes_done_frame <= done_queue[0].frame;
      done_pass <= done_queue[0].pass;
    end
  end

  assign lanes_done_tiles = pass_tiles(done_pass);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(tw_valid && read_now && (tw_frame == issue.frame)));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(done_push && (done_count == DONE_BITS'(DONE_DEPTH)) && !pass_complete));

endmodule
