// Prefix-sum unit

module pbc_prefix_sum
  import pbc_pkg::*;
#(
  parameter int NUM_LANES = 8,
  localparam int PASS_BITS = ((TILES + NUM_LANES - 1) / NUM_LANES > 2) ? 2 : 1
) (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      test_en,

  // blocks from the frame allocator
  input  logic                                      pass_valid,
  input  logic [FRAME_BITS-1:0]                     pass_frame,
  input  block_desc_t                               pass_desc,
  output logic                                      pass_take,

  // keep RAM read port
  output logic                                      keep_re,
  output logic [KEEP_ADDR_BITS-1:0]                 keep_raddr,
  input  logic [MAX_VERTICES-1:0]                   keep_rdata,

  // keep reads of the gather unit
  input  logic                                      gk_req,
  input  logic [KEEP_ADDR_BITS-1:0]                 gk_addr,
  output logic                                      gk_grant,
  output logic                                      gk_rdata_valid,
  output logic [MAX_VERTICES-1:0]                   gk_rdata,

  // filled passes to the broadcast
  output logic                                      tables_valid,
  output logic [FRAME_BITS-1:0]                     tables_frame,
  output logic [TRIANGLE_COUNT_BITS-1:0]            tables_triangles,
  output logic [VERTEX_COUNT_BITS-1:0]              tables_vertices,
  output logic [PASS_BITS-1:0]                      tables_pass,
  output logic                                      tables_bank,
  input  logic                                      tables_take,
  input  logic                                      tables_release,
  input  logic                                      tables_release_bank,

  // table writes to the lanes
  output logic                                      fill_valid,
  output logic [2:0]                                fill_lane,
  output logic                                      fill_bank,
  output logic [2:0]                                fill_group,
  output logic [7:0][VERTEX_INDEX_BITS-1:0]         fill_entries,
  output logic                                      config_valid,
  output logic [2:0]                                config_lane,
  output logic                                      config_bank,
  output logic [ADDR_BITS-1:0]                      config_address
);

  localparam int PASSES = (TILES + NUM_LANES - 1) / NUM_LANES;
  localparam int GROUP_SIZE = 8;
  localparam int QUEUE_DEPTH = 3;
  localparam int REMAINING_BITS = 6;
  localparam int EARLY_CYCLES = 5;
  localparam int SUM_BITS = 8;
  localparam int VERTEX_SUM_BITS = 11;
  localparam int PASS_COUNT_BITS = 3;

  // one lane's fill, from the keep read to the address write
  typedef struct packed {
    logic [2:0]                  lane;
    logic                        bank;
    logic [GROUP_COUNT_BITS-1:0] groups;
    logic [ADDR_BITS-1:0]        address;
    logic                        first_of_block;
  } job_t;

  // block position
  logic [PASS_BITS-1:0]                   block_pass;
  logic [SUM_BITS-1:0]                    index_beat_sum;
  logic                                   block_has_job;
  logic                                   next_bank;
  logic                                   pending_clk;

  // pass being filled
  logic                                   issue_open;
  logic [TILES-1:0]                       issue_pending;
  logic [FRAME_BITS-1:0]                  issue_frame;
  logic [TRIANGLE_COUNT_BITS-1:0]         issue_triangles;
  logic [VERTEX_COUNT_BITS-1:0]           issue_vertices;
  logic [PASS_BITS-1:0]                   issue_pass;
  logic                                   issue_bank;
  logic [GROUP_COUNT_BITS-1:0]            issue_groups;
  logic                                   issue_last_pass;
  logic                                   issue_clk;

  // pass start
  logic                                   start_issue;
  logic                                   start_last_pass;
  logic [TILES-1:0]                       start_pending;

  // job issue
  logic [TILES-1:0]                       lowest;
  logic [TILE_BITS-1:0]                   job_tile;
  logic                                   issue_now;
  logic                                   sum_read;
  logic [KEEP_ADDR_BITS-1:0]              sum_raddr;
  job_t                                   new_job;
  job_t                                   read_job;
  logic                                   read_permit;
  logic                                   read_taken;
  logic                                   data_valid;
  job_t                                   data_job;
  logic                                   data_permit;
  logic                                   data_taken;
  logic                                   keep_read_clk;
  logic                                   data_clk;

  // keep word queue, entry 0 is walked
  logic [1:0]                             queue_count;

  // Each entry is written on its own gated clock, which the linter reports
  // as several drivers of one array.
  // verilator lint_off MULTIDRIVEN
  logic [QUEUE_DEPTH-1:0][MAX_VERTICES-1:0] queue_word;
  job_t [QUEUE_DEPTH-1:0]                 queue_job;
  // verilator lint_on MULTIDRIVEN
  logic [QUEUE_DEPTH-1:0]                 queue_permit;
  logic [QUEUE_DEPTH-1:0][MAX_VERTICES-1:0] word_shifted;
  job_t [QUEUE_DEPTH-1:0]                 job_shifted;
  logic [QUEUE_DEPTH-1:0]                 permit_shifted;
  job_t [QUEUE_DEPTH-1:0]                 next_job;
  logic [QUEUE_DEPTH-1:0]                 next_permit;
  logic [1:0]                             count_after_pop;

  // walker
  logic [1:0][PASS_COUNT_BITS-1:0]        bank_passes;
  logic [1:0]                             bank_free;
  logic                                   walk;
  logic                                   walk_pop;
  logic [2:0]                             group;
  logic [VERTEX_COUNT_BITS-1:0]           base;
  logic [GROUP_SIZE-1:0]                  walk_byte;
  logic [3:0]                             byte_ones;
  logic [7:0][VERTEX_INDEX_BITS-1:0]      entries;
  logic [REMAINING_BITS-1:0]              walk_ahead;
  logic [REMAINING_BITS-1:0]              walk_left;
  logic                                   walked;
  logic                                   move;
  logic                                   walk_clk;
  logic                                   fill_clk;

  // address writes
  logic                                   finished_valid;
  logic [2:0]                             finished_lane;
  logic                                   finished_bank;
  logic [ADDR_BITS-1:0]                   finished_address;
  logic                                   finished_first_of_block;
  logic [VERTEX_COUNT_BITS-1:0]           finished_vertices;
  logic [VERTEX_SUM_BITS-1:0]             vertex_sum;
  logic [VERTEX_SUM_BITS-1:0]             vertex_base;
  logic                                   finished_clk;
  logic                                   address_clk;
  logic                                   tables_clk;

  logic                                   unused_desc;

  assign unused_desc = ^pass_desc.block_number;

  // first tile of a pass
  function automatic int first_tile(input logic [PASS_BITS-1:0] index);
    return int'(index) * NUM_LANES;
  endfunction

  // Tiles without triangles need no remap table, and a block without a kept
  // triangle needs none at all.
  assign start_last_pass = (int'(block_pass) == PASSES - 1);

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      start_pending[t] = (pass_desc.group_count != '0)
                       & (pass_desc.tile_triangles[t] != '0)
                       & (t >= first_tile(block_pass))
                       & (t < first_tile(block_pass) + NUM_LANES);
    end
  end

  // The next pass may start in the cycle that hands the current one over.
  assign start_issue = pass_valid & (~issue_open | move);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_pass <= '0;
      next_bank <= 1'b0;
      issue_open <= 1'b0;
    end else begin
      if (start_issue) begin
        block_pass <= start_last_pass ? '0 : block_pass + 1'b1;
        next_bank <= ~next_bank;
      end
      issue_open <= start_issue | (issue_open & ~move);
    end
  end

  // The gate opens on a register-only superset of start_issue, because move
  // comes late from the walk adders. A move needs an open pass with no tile left.
  pbc_clock_gate u_issue_gate (
    .clk        (clk),
    .enable     (pass_valid & (~issue_open | (issue_pending == '0))),
    .test_enable(test_en),
    .gated_clk  (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    if (start_issue) begin
      issue_frame <= pass_frame;
      issue_triangles <= pass_desc.triangle_count;
      issue_vertices <= pass_desc.vertex_count;
      issue_pass <= block_pass;
      issue_bank <= next_bank;
      issue_groups <= pass_desc.group_count;
      issue_last_pass <= start_last_pass;
    end
  end

  // pick the lowest tile still to fill
  assign lowest = issue_pending & (~issue_pending + 1'b1);

  always_comb begin
    job_tile = '0;
    for (int t = 0; t < TILES; t++) begin
      if (lowest[t]) begin
        job_tile = TILE_BITS'(t);
      end
    end
  end

  // Reads run ahead of the walker by up to the queue depth, counting the
  // reads in flight and the entry that the walker frees in this cycle.
  assign issue_now = issue_open & (issue_pending != '0)
                   & ((3'(queue_count) + 3'(sum_read) + 3'(data_valid) - 3'(walk_pop)) < 3'(QUEUE_DEPTH));

  always_comb begin
    new_job.lane = 3'(int'(job_tile) - first_tile(issue_pass));
    new_job.bank = issue_bank;
    new_job.groups = issue_groups;
    new_job.address = pass_desc.base_addr + ADDR_BITS'(job_tile) + ADDR_BITS'(index_beat_sum) + 1'b1;
    new_job.first_of_block = ~block_has_job;
  end

  // open on a superset of both loads
  pbc_clock_gate u_pending_gate (
    .clk        (clk),
    .enable     (pass_valid | issue_open),
    .test_enable(test_en),
    .gated_clk  (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (start_issue) begin
      issue_pending <= start_pending;
    end else if (issue_now) begin
      issue_pending <= issue_pending & ~lowest;
    end
  end

  // Addresses take the headers and index beats of earlier tiles here, and
  // their vertices once the walk has counted them.
  always_ff @(posedge pending_clk) begin
    if (start_issue && (block_pass == '0)) begin
      index_beat_sum <= '0;
      block_has_job <= 1'b0;
    end else if (issue_now) begin
      index_beat_sum <= index_beat_sum + SUM_BITS'(index_beats(pass_desc.tile_triangles[job_tile]));
      block_has_job <= 1'b1;
    end
  end

  // The descriptor stays at the queue head until its last job is issued.
  assign pass_take = (start_issue & start_last_pass & (start_pending == '0))
                   | (issue_now & issue_last_pass & ((issue_pending & ~lowest) == '0));

  // keep reads, the prefix-sum unit first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_read <= 1'b0;
      data_valid <= 1'b0;
      gk_rdata_valid <= 1'b0;
    end else begin
      sum_read <= issue_now;
      data_valid <= sum_read;
      gk_rdata_valid <= gk_grant;
    end
  end

  pbc_clock_gate u_keep_read_gate (
    .clk        (clk),
    .enable     (issue_now),
    .test_enable(test_en),
    .gated_clk  (keep_read_clk)
  );

  always_ff @(posedge keep_read_clk) begin
    sum_raddr <= {issue_frame, job_tile};
    read_job <= new_job;
  end

  pbc_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (sum_read),
    .test_enable(test_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_job <= read_job;
  end

  // A take marks the jobs of its pass, wherever they are.
  assign read_taken = tables_take & (read_job.bank == tables_bank);
  assign data_taken = tables_take & (data_job.bank == tables_bank);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_permit <= 1'b0;
      data_permit <= 1'b0;
    end else begin
      read_permit <= ~issue_now & (read_permit | read_taken);
      data_permit <= read_permit | read_taken;
    end
  end

  assign keep_re = sum_read | gk_req;
  assign keep_raddr = sum_read ? sum_raddr : gk_addr;
  assign gk_grant = gk_req & ~sum_read;
  assign gk_rdata = keep_rdata;

  // Count the passes of each bank that the broadcast has taken and not yet
  // released. A pass whose tiles are all empty is handed over without a
  // walk, so a bank can hold more than one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_passes <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        bank_passes[b] <= bank_passes[b]
                        + PASS_COUNT_BITS'(tables_take & (tables_bank == 1'(b)))
                        - PASS_COUNT_BITS'(tables_release & (tables_release_bank == 1'(b)));
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_free[b] = (bank_passes[b] == '0);
    end
  end

  // A bank may be written once every pass that read it before has sent its
  // last record. Entries of a pass that the broadcast has already taken keep
  // their permission, because the take came before their walk ended.
  assign walk = (queue_count != '0) & (queue_permit[0] | bank_free[queue_job[0].bank]);
  assign walk_pop = walk & (group == 3'(queue_job[0].groups - 1'b1));

  // keep word queue
  assign count_after_pop = queue_count - 2'(walk_pop);
  assign word_shifted = {queue_word[QUEUE_DEPTH-1], queue_word[QUEUE_DEPTH-1:1]};
  assign job_shifted = {queue_job[QUEUE_DEPTH-1], queue_job[QUEUE_DEPTH-1:1]};
  assign permit_shifted = {queue_permit[QUEUE_DEPTH-1], queue_permit[QUEUE_DEPTH-1:1]};

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      next_job[i] = queue_job[i];
      next_permit[i] = queue_permit[i];
      if (walk_pop) begin
        next_job[i] = job_shifted[i];
        next_permit[i] = permit_shifted[i];
      end
      if (tables_take && (next_job[i].bank == tables_bank)) begin
        next_permit[i] = 1'b1;
      end
      if (data_valid && (count_after_pop == 2'(i))) begin
        next_job[i] = data_job;
        next_permit[i] = data_permit | data_taken;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_permit <= '0;
    end else begin
      queue_count <= count_after_pop + 2'(data_valid);
      queue_permit <= next_permit;
    end
  end

  // Each entry opens when it shifts or takes the read word. The last entry
  // shifts onto itself, so its gate leaves out walk_pop.
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : gen_queue
    logic entry_load;
    logic entry_enable;
    logic entry_clk;

    assign entry_load = data_valid & (count_after_pop == 2'(i));
    assign entry_enable = entry_load | ((i < QUEUE_DEPTH - 1) & walk_pop);

    pbc_clock_gate u_queue_gate (
      .clk        (clk),
      .enable     (entry_enable),
      .test_enable(test_en),
      .gated_clk  (entry_clk)
    );

    if (i == QUEUE_DEPTH - 1) begin : gen_load
      always_ff @(posedge entry_clk) begin
        queue_word[i] <= keep_rdata;
        queue_job[i] <= data_job;
      end
    end else begin : gen_shift
      always_ff @(posedge entry_clk) begin
        if (entry_load) begin
          queue_word[i] <= keep_rdata;
          queue_job[i] <= data_job;
        end else begin
          queue_word[i] <= word_shifted[i];
          queue_job[i] <= job_shifted[i];
        end
      end
    end
  end

  // walk eight slots per cycle
  assign walk_byte = queue_word[0][group * GROUP_SIZE +: GROUP_SIZE];

  always_comb begin
    logic [3:0] below;
    below = '0;
    for (int i = 0; i < GROUP_SIZE; i++) begin
      entries[i] = VERTEX_INDEX_BITS'(base) + VERTEX_INDEX_BITS'(below);
      below = below + 4'(walk_byte[i]);
    end
    byte_ones = below;
  end

  pbc_clock_gate u_walk_gate (
    .clk        (clk),
    .enable     (walk | ~rst_n),
    .test_enable(test_en),
    .gated_clk  (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (!rst_n) begin
      group <= '0;
      base <= '0;
    end else if (walk_pop) begin
      group <= '0;
      base <= '0;
    end else begin
      group <= group + 1'b1;
      base <= base + VERTEX_COUNT_BITS'(byte_ones);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
      finished_valid <= 1'b0;
    end else begin
      fill_valid <= walk;
      finished_valid <= walk_pop;
    end
  end

  // table writes
  pbc_clock_gate u_fill_gate (
    .clk        (clk),
    .enable     (walk),
    .test_enable(test_en),
    .gated_clk  (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_lane <= queue_job[0].lane;
    fill_bank <= queue_job[0].bank;
    fill_group <= group;
    fill_entries <= entries;
  end

  // finished lane
  pbc_clock_gate u_finished_gate (
    .clk        (clk),
    .enable     (walk_pop),
    .test_enable(test_en),
    .gated_clk  (finished_clk)
  );

  always_ff @(posedge finished_clk) begin
    finished_lane <= queue_job[0].lane;
    finished_bank <= queue_job[0].bank;
    finished_address <= queue_job[0].address;
    finished_first_of_block <= queue_job[0].first_of_block;
    finished_vertices <= base + VERTEX_COUNT_BITS'(byte_ones);
  end

  // address writes
  assign vertex_base = finished_first_of_block ? '0 : vertex_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_valid <= 1'b0;
    end else begin
      config_valid <= finished_valid;
    end
  end

  pbc_clock_gate u_address_gate (
    .clk        (clk),
    .enable     (finished_valid),
    .test_enable(test_en),
    .gated_clk  (address_clk)
  );

  always_ff @(posedge address_clk) begin
    config_lane <= finished_lane;
    config_bank <= finished_bank;
    config_address <= finished_address + ADDR_BITS'(vertex_base);
    vertex_sum <= vertex_base + VERTEX_SUM_BITS'(finished_vertices);
  end

  // Hand the pass over while at most five walk cycles are left. Its first
  // record reaches the lookups five cycles after the take, and a table write
  // lands one cycle after its walk cycle, the address write two. The walk
  // must then run without a gap, so a keep word still being read counts only
  // when two walk cycles are ahead of it.
  always_comb begin
    walk_ahead = REMAINING_BITS'(queue_job[0].groups) - REMAINING_BITS'(group);
    if (queue_count > 2'd1) begin
      walk_ahead = walk_ahead + REMAINING_BITS'(queue_job[1].groups);
    end
    if (queue_count > 2'd2) begin
      walk_ahead = walk_ahead + REMAINING_BITS'(queue_job[2].groups);
    end
    if (data_valid) begin
      walk_ahead = walk_ahead + REMAINING_BITS'(data_job.groups);
    end
    walk_left = walk_ahead;
    if (sum_read) begin
      walk_left = walk_left + REMAINING_BITS'(read_job.groups);
    end
  end

  assign walked = issue_open & (issue_pending == '0)
                & (((queue_count == '0) & ~data_valid & ~sum_read)
                   | (walk & (queue_job[0].bank == issue_bank)
                      & (walk_left <= REMAINING_BITS'(EARLY_CYCLES))
                      & (~sum_read | (walk_ahead >= REMAINING_BITS'(2)))));
  assign move = walked & ~tables_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tables_valid <= 1'b0;
    end else if (move) begin
      tables_valid <= 1'b1;
    end else if (tables_take) begin
      tables_valid <= 1'b0;
    end
  end

  // Follow the open pass while no tables are offered. The move that sets
  // tables_valid loads them at its edge, and the closed gate then holds them.
  pbc_clock_gate u_tables_gate (
    .clk        (clk),
    .enable     (~tables_valid),
    .test_enable(test_en),
    .gated_clk  (tables_clk)
  );

  always_ff @(posedge tables_clk) begin
    tables_frame <= issue_frame;
    tables_triangles <= issue_triangles;
    tables_vertices <= issue_vertices;
    tables_pass <= issue_pass;
    tables_bank <= issue_bank;
  end

endmodule
