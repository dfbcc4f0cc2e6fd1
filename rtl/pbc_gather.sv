// Vertex gather

module pbc_gather
  import pbc_pkg::*;
#(
  parameter int FIFO_BEATS = 128,
  parameter int RUN_SLOTS = 16
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   test_en,

  // block queue head, whose triangle and group counts the gather does not use
  input  logic                                   gather_valid,
  input  logic [FRAME_BITS-1:0]                  gather_frame,
  // verilator lint_off UNUSEDSIGNAL
  input  block_desc_t                            gather_desc,
  // verilator lint_on UNUSEDSIGNAL
  output logic                                   gather_take,

  // keep vector reads
  output logic                                   gk_req,
  output logic [KEEP_ADDR_BITS-1:0]              gk_addr,
  input  logic                                   gk_grant,
  input  logic                                   gk_rdata_valid,
  input  logic [MAX_VERTICES-1:0]                gk_rdata,

  // vertex writes from the ingress
  input  logic                                   vw_valid,
  input  logic [FRAME_BITS-1:0]                  vw_frame,
  input  logic [VERTEX_INDEX_BITS-1:0]           vw_addr,
  input  logic [VERTEX_BITS-1:0]                 vw_data,

  // vertex frames
  output logic [FRAMES-1:0]                      vram_ce,
  output logic [FRAMES-1:0]                      vram_we,
  output logic [FRAMES-1:0][VERTEX_INDEX_BITS-1:0] vram_addr,
  output logic [VERTEX_BITS-1:0]                 vram_wdata,
  input  logic [FRAMES-1:0][VERTEX_BITS-1:0]     vram_rdata,

  // beats to the output FIFO
  output logic                                   fifo_in_valid,
  output logic                                   fifo_in_start,
  output logic [ADDR_BITS-1:0]                   fifo_in_addr,
  output logic [BEAT_BITS-1:0]                   fifo_in_data,
  output logic                                   fifo_in_pending,
  input  logic                                   fifo_in_credit,
  input  logic                                   fifo_run_credit,

  // progress
  output logic                                   gather_tile_done,
  output logic [FRAME_BITS-1:0]                  gather_tile_frame,
  output logic                                   tile_written
);

  function automatic int width_of(input int value);
    int width;
    width = 1;
    while ((1 << width) <= value) begin
      width++;
    end
    return width;
  endfunction

  // Four slots keep one tile per cycle for a keep read latency of up to two cycles.
  localparam int KEEP_SLOTS = 4;
  localparam int SLOT_BITS = 2;
  localparam int PAIRS = FRAMES / 2;
  localparam int ROWS = PAIRS / 2;
  localparam int BEAT_CREDIT_BITS = width_of(FIFO_BEATS);
  localparam int RUN_CREDIT_BITS = width_of(RUN_SLOTS);

  function automatic logic [VERTEX_COUNT_BITS-1:0] count_ones(input logic [MAX_VERTICES-1:0] bits);
    logic [15:0][2:0] nibble;
    logic [3:0][4:0]  quarter;
    for (int n = 0; n < 16; n++) begin
      nibble[n] = 3'(bits[4*n]) + 3'(bits[4*n+1]) + 3'(bits[4*n+2]) + 3'(bits[4*n+3]);
    end
    for (int q = 0; q < 4; q++) begin
      quarter[q] = (5'(nibble[4*q]) + 5'(nibble[4*q+1])) + (5'(nibble[4*q+2]) + 5'(nibble[4*q+3]));
    end
    return (7'(quarter[0]) + 7'(quarter[1])) + (7'(quarter[2]) + 7'(quarter[3]));
  endfunction

  // header fields as they travel down the pipeline
  typedef struct packed {
    logic [INDEX_BEAT_COUNT_BITS-1:0] index_beats;
    logic [TRIANGLE_COUNT_BITS-1:0]   triangles;
    logic [VERTEX_COUNT_BITS-1:0]     vertices;
    logic [TILE_BITS-1:0]             tile;
    logic [31:0]                      block_number;
  } header_fields_t;

  // beat control as it travels down the pipeline
  typedef struct packed {
    logic                  valid;
    logic                  header;
    logic                  read;
    logic                  start;
    logic [FRAME_BITS-1:0] frame;
    logic [ADDR_BITS-1:0]  addr;
    header_fields_t        fields;
  } beat_t;

  // keep fetch
  logic [TILE_BITS-1:0]                          fetch_tile;
  logic                                          fetch_grant;
  logic [FRAME_BITS-1:0]                         fetch_frame;
  logic [ADDR_BITS-1:0]                          fetch_base;
  logic [31:0]                                   fetch_number;
  logic [VERTEX_COUNT_BITS-1:0]                  fetch_vertices;
  logic                                          fetch_clk;

  // keep slots
  logic [KEEP_SLOTS-1:0][MAX_VERTICES-1:0]       slot_keep;
  logic [KEEP_SLOTS-1:0][FRAME_BITS-1:0]         slot_frame;
  logic [KEEP_SLOTS-1:0][TILE_BITS-1:0]          slot_tile;
  logic [KEEP_SLOTS-1:0][TRIANGLE_COUNT_BITS-1:0] slot_triangles;
  logic [SLOT_BITS-1:0]                          slot_alloc;
  logic [SLOT_BITS-1:0]                          slot_fill;
  logic [SLOT_BITS-1:0]                          slot_head;
  logic [SLOT_BITS:0]                            slots_used;
  logic [SLOT_BITS:0]                            slots_filled;
  logic [KEEP_SLOTS-1:0]                         slot_clk;
  logic [KEEP_SLOTS-1:0]                         keep_clk;
  logic [MAX_VERTICES-1:0]                       head_keep;
  logic [FRAME_BITS-1:0]                         head_frame;
  logic [TILE_BITS-1:0]                          head_tile;
  logic [TRIANGLE_COUNT_BITS-1:0]                head_triangles;

  // next tile
  logic                                          next_valid;
  logic [MAX_VERTICES-1:0]                       next_keep;
  logic [FRAME_BITS-1:0]                         next_frame;
  logic [TILE_BITS-1:0]                          next_tile;
  logic [TRIANGLE_COUNT_BITS-1:0]                next_triangles;
  logic [VERTEX_COUNT_BITS-1:0]                  next_vertices;
  logic [INDEX_BEAT_COUNT_BITS-1:0]              next_index_beats;
  logic                                          next_load;
  logic                                          next_clk;

  // beat engine
  logic                                          in_vertices;
  logic                                          first_vertex;
  logic [MAX_VERTICES-1:0]                       mask;
  logic [VERTEX_COUNT_BITS-1:0]                  remaining;
  logic [ADDR_BITS-1:0]                          vertex_addr;
  logic [ADDR_BITS-1:0]                          next_record;
  logic [FRAME_BITS-1:0]                         frame;
  logic [31:0]                                   block_number;
  logic [VERTEX_COUNT_BITS-1:0]                  vertex_limit;
  logic [BEAT_CREDIT_BITS-1:0]                   beat_credits;
  logic [RUN_CREDIT_BITS-1:0]                    run_credits;
  logic                                          beat_ok;
  logic                                          run_ok;
  logic                                          tile_first;
  logic                                          header_go;
  logic                                          vertex_go;
  logic                                          issue;
  logic                                          issue_start;
  logic [ADDR_BITS-1:0]                          record_addr;
  logic [31:0]                                   header_number;
  logic [6:0][MAX_VERTICES-1:0]                  spread;
  logic [MAX_VERTICES-1:0]                       lowest;
  logic [VERTEX_INDEX_BITS-1:0]                  lowest_slot;
  logic                                          issue_clk;
  logic                                          record_clk;
  logic                                          block_clk;

  // Each beat's valid runs on the free clock and its fields on a gate. Mark
  // the beats for splitting, so the simulator schedules the two parts apart.
  beat_t                                         issue_beat /* verilator split_var */;
  logic [VERTEX_INDEX_BITS-1:0]                  issue_slot;
  logic [VERTEX_COUNT_BITS-1:0]                  issue_limit;
  logic                                          issue_read;
  beat_t                                         access_beat /* verilator split_var */;
  beat_t                                         data_beat /* verilator split_var */;
  logic                                          pair_valid;
  logic                                          pair_start;
  logic [ADDR_BITS-1:0]                          pair_addr;
  header_fields_t                                pair_fields;
  logic                                          pair_take_header;
  logic [ROWS-1:0]                               pair_take_row;
  logic [ROWS-1:0]                               pair_odd;
  logic [PAIRS-1:0]                              capture;
  logic [PAIRS-1:0]                              capture_odd;
  logic [PAIRS-1:0]                              pair_clk;
  logic [PAIRS-1:0][VERTEX_BITS-1:0]             pair_data;
  logic [ROWS-1:0][VERTEX_BITS-1:0]              row_data;
  logic [63:0]                                   header_word;
  logic                                          access_clk;
  logic                                          data_clk;
  logic                                          pair_stage_clk;
  logic                                          output_clk;
  logic                                          write_clk;
  logic                                          address_clk;

  // fetch the keep vectors of the head block, tile by tile
  assign gk_req = gather_valid & (slots_used != (SLOT_BITS + 1)'(KEEP_SLOTS));
  assign gk_addr = {gather_frame, fetch_tile};
  assign fetch_grant = gk_req & gk_grant;
  assign gather_take = fetch_grant & (fetch_tile == TILE_BITS'(TILES - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_tile <= '0;
    end else if (fetch_grant) begin
      fetch_tile <= fetch_tile + 1'b1;
    end
  end

  // Copy the block's place and number at its first keep read, so the beat
  // engine never waits on the queue head. The fetch runs at most five tiles
  // ahead of the engine, so the copy is still there at the block's first header.
  pbc_clock_gate u_fetch_gate (
    .clk        (clk),
    .enable     (fetch_grant & (fetch_tile == '0)),
    .test_enable(test_en),
    .gated_clk  (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_frame <= gather_frame;
    fetch_base <= gather_desc.base_addr;
    fetch_number <= gather_desc.block_number;
    fetch_vertices <= gather_desc.vertex_count;
  end

  // reserve a slot at the grant, fill it when the data returns
  for (genvar s = 0; s < KEEP_SLOTS; s++) begin : gen_slot
    pbc_clock_gate u_slot_gate (
      .clk        (clk),
      .enable     (fetch_grant & (slot_alloc == SLOT_BITS'(s))),
      .test_enable(test_en),
      .gated_clk  (slot_clk[s])
    );

    always_ff @(posedge slot_clk[s]) begin
      slot_frame[s] <= gather_frame;
      slot_tile[s] <= fetch_tile;
      slot_triangles[s] <= gather_desc.tile_triangles[fetch_tile];
    end

    pbc_clock_gate u_keep_gate (
      .clk        (clk),
      .enable     (gk_rdata_valid & (slot_fill == SLOT_BITS'(s))),
      .test_enable(test_en),
      .gated_clk  (keep_clk[s])
    );

    always_ff @(posedge keep_clk[s]) begin
      slot_keep[s] <= gk_rdata;
    end
  end

  assign next_load = (slots_filled != '0) & (~next_valid | header_go);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_alloc <= '0;
      slot_fill <= '0;
      slot_head <= '0;
      slots_used <= '0;
      slots_filled <= '0;
    end else begin
      if (fetch_grant) begin
        slot_alloc <= slot_alloc + 1'b1;
      end
      if (gk_rdata_valid) begin
        slot_fill <= slot_fill + 1'b1;
      end
      if (next_load) begin
        slot_head <= slot_head + 1'b1;
      end
      slots_used <= slots_used + (SLOT_BITS + 1)'(fetch_grant) - (SLOT_BITS + 1)'(next_load);
      slots_filled <= slots_filled + (SLOT_BITS + 1)'(gk_rdata_valid) - (SLOT_BITS + 1)'(next_load);
    end
  end

  // count the kept vertices ahead of the header
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else begin
      next_valid <= next_load | (next_valid & ~header_go);
    end
  end

  // Read the head slot at constant indices. With a computed index the
  // simulator treats the four slots as one register on four gated clocks.
  always_comb begin
    case (slot_head)
      2'd0: begin
        head_keep = slot_keep[0];
        head_frame = slot_frame[0];
        head_tile = slot_tile[0];
        head_triangles = slot_triangles[0];
      end
      2'd1: begin
        head_keep = slot_keep[1];
        head_frame = slot_frame[1];
        head_tile = slot_tile[1];
        head_triangles = slot_triangles[1];
      end
      2'd2: begin
        head_keep = slot_keep[2];
        head_frame = slot_frame[2];
        head_tile = slot_tile[2];
        head_triangles = slot_triangles[2];
      end
      default: begin
        head_keep = slot_keep[3];
        head_frame = slot_frame[3];
        head_tile = slot_tile[3];
        head_triangles = slot_triangles[3];
      end
    endcase
  end

  pbc_clock_gate u_next_gate (
    .clk        (clk),
    .enable     (next_load),
    .test_enable(test_en),
    .gated_clk  (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_keep <= head_keep;
    next_frame <= head_frame;
    next_tile <= head_tile;
    next_triangles <= head_triangles;
    next_vertices <= count_ones(head_keep);
    next_index_beats <= index_beats(head_triangles);
  end

  // count credits for FIFO entries and address runs
  assign beat_ok = beat_credits != '0;
  assign run_ok = run_credits != '0;
  assign tile_first = next_tile == '0;

  // A record's header continues the run of the tile before it, except at
  // the first tile of a block, so only that header and each tile's first
  // vertex open a run.
  assign header_go = ~in_vertices & next_valid & beat_ok & (~tile_first | run_ok);
  assign vertex_go = in_vertices & beat_ok & (~first_vertex | run_ok);
  assign issue = header_go | vertex_go;
  assign issue_start = in_vertices ? first_vertex : tile_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_credits <= BEAT_CREDIT_BITS'(FIFO_BEATS);
      run_credits <= RUN_CREDIT_BITS'(RUN_SLOTS);
    end else begin
      beat_credits <= beat_credits - BEAT_CREDIT_BITS'(issue) + BEAT_CREDIT_BITS'(fifo_in_credit);
      run_credits <= run_credits - RUN_CREDIT_BITS'(issue & issue_start) + RUN_CREDIT_BITS'(fifo_run_credit);
    end
  end

  // place the record and number the header
  assign record_addr = tile_first ? fetch_base : next_record;
  assign header_number = tile_first ? fetch_number : block_number;

  // find the lowest kept slot by prefix OR
  assign spread[0] = mask;

  for (genvar level = 0; level < 6; level++) begin : gen_spread
    assign spread[level+1] = spread[level] | (spread[level] << (1 << level));
  end

  assign lowest = mask & ~(spread[6] << 1);

  always_comb begin
    lowest_slot = '0;
    for (int i = 0; i < MAX_VERTICES; i++) begin
      if (lowest[i]) begin
        lowest_slot = lowest_slot | VERTEX_INDEX_BITS'(i);
      end
    end
  end

  // walk the records
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_vertices <= 1'b0;
      first_vertex <= 1'b0;
    end else if (header_go) begin
      in_vertices <= next_vertices != '0;
      first_vertex <= 1'b1;
    end else if (vertex_go) begin
      in_vertices <= remaining != VERTEX_COUNT_BITS'(1);
      first_vertex <= 1'b0;
    end
  end

  pbc_clock_gate u_issue_gate (
    .clk        (clk),
    .enable     (issue),
    .test_enable(test_en),
    .gated_clk  (issue_clk)
  );

  // The gate opens on either kind of beat, so the else branch is the vertex beat.
  always_ff @(posedge issue_clk) begin
    if (header_go) begin
      mask <= next_keep;
      remaining <= next_vertices;
      vertex_addr <= record_addr + ADDR_BITS'(next_index_beats) + 1'b1;
    end else begin
      mask <= mask & ~lowest;
      remaining <= remaining - 1'b1;
      vertex_addr <= vertex_addr + 1'b1;
    end
  end

  pbc_clock_gate u_record_gate (
    .clk        (clk),
    .enable     (header_go),
    .test_enable(test_en),
    .gated_clk  (record_clk)
  );

  always_ff @(posedge record_clk) begin
    frame <= next_frame;
    next_record <= record_addr + ADDR_BITS'(next_index_beats) + ADDR_BITS'(next_vertices) + 1'b1;
  end

  pbc_clock_gate u_block_gate (
    .clk        (clk),
    .enable     (header_go & tile_first),
    .test_enable(test_en),
    .gated_clk  (block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_number <= fetch_number;
    vertex_limit <= fetch_vertices;
  end

  // report finished tiles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_tile_done <= 1'b0;
      tile_written <= 1'b0;
    end else begin
      gather_tile_done <= (header_go & (next_vertices == '0)) | (vertex_go & (remaining == VERTEX_COUNT_BITS'(1)));
      tile_written <= header_go & (next_triangles != '0);
    end
  end

  always_ff @(posedge issue_clk) begin
    gather_tile_frame <= header_go ? next_frame : frame;
  end

  // register the issued beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_beat.valid <= 1'b0;
    end else begin
      issue_beat.valid <= issue;
    end
  end

  always_ff @(posedge issue_clk) begin
    issue_beat.header <= header_go;
    issue_beat.read <= ~header_go;
    issue_beat.start <= issue_start;
    issue_beat.frame <= header_go ? next_frame : frame;
    issue_beat.addr <= header_go ? record_addr : vertex_addr;
    issue_beat.fields.block_number <= header_number;
    issue_beat.fields.tile <= next_tile;
    issue_beat.fields.vertices <= next_vertices;
    issue_beat.fields.triangles <= next_triangles;
    issue_beat.fields.index_beats <= next_index_beats;
    issue_slot <= lowest_slot;
    issue_limit <= vertex_limit;
  end

  // Slots at or above the block's vertex count are not read, and go out as zero.
  assign issue_read = issue_beat.valid & issue_beat.read & ({1'b0, issue_slot} < issue_limit);

  // drive the frame ports, ingress writes beside gather reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vram_ce <= '0;
      vram_we <= '0;
    end else begin
      for (int f = 0; f < FRAMES; f++) begin
        vram_ce[f] <= (vw_valid & (vw_frame == FRAME_BITS'(f))) | (issue_read & (issue_beat.frame == FRAME_BITS'(f)));
        vram_we[f] <= vw_valid & (vw_frame == FRAME_BITS'(f));
      end
    end
  end

  // A frame's address is used only while its enable is high, so it holds
  // in the cycles with neither a write nor an issued beat.
  pbc_clock_gate u_address_gate (
    .clk        (clk),
    .enable     (vw_valid | issue_beat.valid),
    .test_enable(test_en),
    .gated_clk  (address_clk)
  );

  always_ff @(posedge address_clk) begin
    for (int f = 0; f < FRAMES; f++) begin
      vram_addr[f] <= (vw_valid && (vw_frame == FRAME_BITS'(f))) ? vw_addr : issue_slot;
    end
  end

  // Load the write data only with a write, so it keeps the last written
  // vertex rather than following vw_data. The frames read it only with
  // write enable high.
  pbc_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (vw_valid),
    .test_enable(test_en),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    vram_wdata <= vw_data;
  end

  // register the frame access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_beat.valid <= 1'b0;
    end else begin
      access_beat.valid <= issue_beat.valid;
    end
  end

  pbc_clock_gate u_access_gate (
    .clk        (clk),
    .enable     (issue_beat.valid),
    .test_enable(test_en),
    .gated_clk  (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_beat.header <= issue_beat.header;
    access_beat.read <= issue_read;
    access_beat.start <= issue_beat.start;
    access_beat.frame <= issue_beat.frame;
    access_beat.addr <= issue_beat.addr;
    access_beat.fields <= issue_beat.fields;
  end

  // carry the beat beside the read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_beat.valid <= 1'b0;
      capture <= '0;
    end else begin
      data_beat.valid <= access_beat.valid;
      for (int p = 0; p < PAIRS; p++) begin
        capture[p] <= access_beat.valid & access_beat.read & (access_beat.frame[FRAME_BITS-1:1] == (FRAME_BITS - 1)'(p));
      end
    end
  end

  pbc_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (access_beat.valid),
    .test_enable(test_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_beat.header <= access_beat.header;
    data_beat.read <= access_beat.read;
    data_beat.start <= access_beat.start;
    data_beat.frame <= access_beat.frame;
    data_beat.addr <= access_beat.addr;
    data_beat.fields <= access_beat.fields;
    capture_odd <= {PAIRS{access_beat.frame[0]}};
  end

  // Each pair of frames has its own read register in the channel between
  // them, clocked only when that pair was read.
  for (genvar p = 0; p < PAIRS; p++) begin : gen_pair
    pbc_clock_gate u_read_gate (
      .clk        (clk),
      .enable     (capture[p]),
      .test_enable(test_en),
      .gated_clk  (pair_clk[p])
    );

    always_ff @(posedge pair_clk[p]) begin
      pair_data[p] <= capture_odd[p] ? vram_rdata[2*p+1] : vram_rdata[2*p];
    end
  end

  // Register the pair stage. Each row and the output choice get their own
  // select flop, so none of them drives more than one 256-bit mux.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= data_beat.valid;
    end
  end

  pbc_clock_gate u_pair_gate (
    .clk        (clk),
    .enable     (data_beat.valid),
    .test_enable(test_en),
    .gated_clk  (pair_stage_clk)
  );

  always_ff @(posedge pair_stage_clk) begin
    pair_start <= data_beat.start;
    pair_addr <= data_beat.addr;
    pair_fields <= data_beat.fields;
    pair_take_header <= data_beat.header;
    for (int r = 0; r < ROWS; r++) begin
      pair_odd[r] <= data_beat.frame[1];
      pair_take_row[r] <= data_beat.read & (data_beat.frame[2] == r[0]);
    end
  end

  // merge the pairs of each row
  for (genvar r = 0; r < ROWS; r++) begin : gen_row
    assign row_data[r] = pair_odd[r] ? pair_data[2*r+1] : pair_data[2*r];
  end

  always_comb begin
    header_word = '0;
    header_word[HDR_BLOCK_LSB +: 32] = pair_fields.block_number;
    header_word[HDR_TILE_LSB +: TILE_BITS] = pair_fields.tile;
    header_word[HDR_VERTICES_LSB +: VERTEX_COUNT_BITS] = pair_fields.vertices;
    header_word[HDR_TRIANGLES_LSB +: TRIANGLE_COUNT_BITS] = pair_fields.triangles;
    header_word[HDR_INDEX_BEATS_LSB +: INDEX_BEAT_COUNT_BITS] = pair_fields.index_beats;
  end

  // Merge the rows and the header into the output register. A vertex slot
  // past the block's vertex count takes neither row and goes out as zero.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_in_valid <= 1'b0;
    end else begin
      fifo_in_valid <= pair_valid;
    end
  end

  pbc_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (pair_valid),
    .test_enable(test_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    fifo_in_start <= pair_start;
    fifo_in_addr <= pair_addr;
    fifo_in_data <= ({BEAT_BITS{pair_take_row[0]}} & row_data[0])
        | ({BEAT_BITS{pair_take_row[1]}} & row_data[1])
        | {{(BEAT_BITS - 64){1'b0}}, {64{pair_take_header}} & header_word};
  end

  assign fifo_in_pending = issue_beat.valid | access_beat.valid | data_beat.valid | pair_valid | fifo_in_valid;

  // check the frame and slot rules
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) header_go && tile_first |-> fetch_frame == next_frame);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) issue_read && vw_valid |-> vw_frame != issue_beat.frame);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) gk_rdata_valid |-> slots_filled != slots_used);

endmodule
