// Tile lane

module pbc_lane
  import pbc_pkg::*;
#(
  parameter int NUM_LANES = 8,
  parameter int LANE = 0,
  localparam int PASS_BITS = ((TILES + NUM_LANES - 1) / NUM_LANES > 2) ? 2 : 1
) (
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       test_en,

  // broadcast record
  input  logic                                       rec_valid,
  input  triangle_t                                  rec_triangle,
  input  logic                                       rec_first,
  input  logic                                       rec_last,
  input  logic                                       rec_bank,
  input  logic [PASS_BITS-1:0]                       rec_pass,

  // remap entries and index beat addresses from the prefix-sum unit
  input  logic                                       fill_valid,
  input  logic [2:0]                                 fill_lane,
  input  logic                                       fill_bank,
  input  logic [2:0]                                 fill_group,
  input  logic [7:0][VERTEX_INDEX_BITS-1:0]          fill_entries,
  input  logic                                       config_valid,
  input  logic [2:0]                                 config_lane,
  input  logic                                       config_bank,
  input  logic [ADDR_BITS-1:0]                       config_address,

  // buffer returns to the broadcast
  output logic                                       lane_credit,
  output logic                                       lane_done,

  // column chain, towards the column end
  input  logic [1:0]                                 chain_in_level,
  input  logic [ADDR_BITS-1:0]                       chain_in_addr,
  input  logic [BEAT_BITS-1:0]                       chain_in_data,
  output logic [1:0]                                 chain_out_level,
  output logic [ADDR_BITS-1:0]                       chain_out_addr,
  output logic [BEAT_BITS-1:0]                       chain_out_data,

  // column chain, back from the column end
  input  logic [1:0]                                 chain_in_down_level,
  output logic [1:0]                                 chain_out_down_level,

  // index bus, driven by the last lane of a column
  output logic                                       idx_valid,
  output logic [ADDR_BITS-1:0]                       idx_addr,
  output logic [BEAT_BITS-1:0]                       idx_data,
  input  logic                                       idx_ready
);

  localparam int GROUP_SIZE = 8;
  localparam int GROUPS = MAX_VERTICES / GROUP_SIZE;
  localparam int COUNT_BITS = 4;
  localparam int HELD_TRIPLES = TRIPLES_PER_BEAT - 1;
  localparam int PACKED_BITS = TRIPLES_PER_BEAT * TRIPLE_BITS;
  localparam bit COLUMN_END = (LANE == NUM_LANES / 2 - 1) || (LANE == NUM_LANES - 1);
  localparam logic [1:0] LEVEL_NONE = 2'd0;
  localparam logic [1:0] LEVEL_ONE = 2'd1;
  localparam logic [1:0] LEVEL_TWO = 2'd2;
  localparam logic [1:0] LEVEL_BLOCKED = 2'd3;

  // clocks
  logic                                              lane_enable;
  logic                                              lane_clk;
  logic [1:0]                                        bank_enable;
  logic [1:0]                                        bank_clk;
  logic                                              buffer_enable;
  logic                                              buffer_clk;

  // table writes
  logic                                              fill_hit;
  logic                                              config_hit;
  logic [1:0][MAX_VERTICES-1:0][VERTEX_INDEX_BITS-1:0] remap;
  logic [1:0][ADDR_BITS-1:0]                         first_address;

  // L0
  logic                                              l0_valid;
  triangle_t                                         l0_triangle;
  logic                                              l0_first;
  logic                                              l0_last;
  logic                                              l0_bank;
  logic [PASS_BITS-1:0]                              l0_pass;

  // L1
  logic [TILE_BITS:0]                                tile;
  logic [1:0]                                        tile_x;
  logic [1:0]                                        tile_y;
  logic                                              hit;
  logic [MAX_VERTICES-1:0][VERTEX_INDEX_BITS-1:0]    active_remap;
  logic                                              l1_valid;
  logic                                              l1_kept;
  logic [TRIPLE_BITS-1:0]                            l1_triple;
  logic                                              l1_first;
  logic                                              l1_last;
  logic                                              l1_bank;

  // L2
  logic [COUNT_BITS-1:0]                             count;
  logic [HELD_TRIPLES-1:0][TRIPLE_BITS-1:0]          held;
  logic [ADDR_BITS-1:0]                              address;
  logic [COUNT_BITS-1:0]                             new_count;
  logic [TRIPLES_PER_BEAT-1:0][TRIPLE_BITS-1:0]      inserted;
  logic [ADDR_BITS-1:0]                              beat_address;
  logic                                              make_entry;
  logic                                              new_marker;
  logic                                              new_beat;
  logic [BEAT_BITS-1:0]                              new_data;

  // beat buffer, entry 0 is the oldest
  logic [1:0]                                        entry_valid;
  logic [1:0]                                        entry_marker;
  logic [1:0]                                        entry_end;
  logic [1:0][ADDR_BITS-1:0]                         entry_addr;
  logic [1:0][BEAT_BITS-1:0]                         entry_data;
  logic                                              push;
  logic                                              pop;

  // column chain
  logic [1:0]                                        own_level;
  logic                                              own_forward;
  logic [1:0]                                        down_level;
  logic                                              take;
  logic                                              end_load;

  // Keep the lane clock running in reset so that the packing state clears.
  assign lane_enable = rec_valid | l0_valid | l1_valid | ~rst_n;

  pbc_clock_gate u_lane_gate (
    .clk        (clk),
    .enable     (lane_enable),
    .test_enable(test_en),
    .gated_clk  (lane_clk)
  );

  // writes to this lane
  assign fill_hit = fill_valid & (fill_lane == 3'(LANE));
  assign config_hit = config_valid & (config_lane == 3'(LANE));

  // remap banks
  for (genvar b = 0; b < 2; b++) begin : gen_bank
    logic [MAX_VERTICES-1:0][VERTEX_INDEX_BITS-1:0] entries;
    logic [ADDR_BITS-1:0] bank_address;

    assign bank_enable[b] = (fill_hit & (fill_bank == 1'(b))) | (config_hit & (config_bank == 1'(b)));

    pbc_clock_gate u_bank_gate (
      .clk        (clk),
      .enable     (bank_enable[b]),
      .test_enable(test_en),
      .gated_clk  (bank_clk[b])
    );

    // Write each group through a constant slice. A slice at a computed offset
    // comes out of synthesis as a negative shift, and the simulator drops the
    // data of every group above 0 when it runs that netlist.
    always_ff @(posedge bank_clk[b]) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (fill_hit && (fill_bank == 1'(b)) && (fill_group == 3'(g))) begin
          entries[g * GROUP_SIZE +: GROUP_SIZE] <= fill_entries;
        end
      end
      if (config_hit && (config_bank == 1'(b))) begin
        bank_address <= config_address;
      end
    end

    assign remap[b] = entries;
    assign first_address[b] = bank_address;
  end

  // L0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l0_valid <= 1'b0;
    end else begin
      l0_valid <= rec_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    l0_triangle <= rec_triangle;
    l0_first <= rec_first;
    l0_last <= rec_last;
    l0_bank <= rec_bank;
    l0_pass <= rec_pass;
  end

  // L1 box test, no tile past 15
  assign tile = (TILE_BITS + 1)'(int'(l0_pass) * NUM_LANES + LANE);
  assign tile_x = tile[1:0];
  assign tile_y = tile[3:2];
  assign hit = ~tile[TILE_BITS]
             & (l0_triangle.x0 <= tile_x) & (tile_x <= l0_triangle.x1)
             & (l0_triangle.y0 <= tile_y) & (tile_y <= l0_triangle.y1);

  // L1 lookups
  assign active_remap = l0_bank ? remap[1] : remap[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_valid <= 1'b0;
    end else begin
      l1_valid <= l0_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    l1_kept <= hit;
    l1_triple <= {active_remap[l0_triangle.i2], active_remap[l0_triangle.i1], active_remap[l0_triangle.i0]};
    l1_first <= l0_first;
    l1_last <= l0_last;
    l1_bank <= l0_bank;
  end

  // L2 packing
  assign new_count = count + COUNT_BITS'(l1_kept);
  assign make_entry = l1_valid & (l1_last | (new_count == COUNT_BITS'(TRIPLES_PER_BEAT)));
  assign new_marker = (new_count == '0);
  assign new_beat = make_entry & ~new_marker;
  assign beat_address = l1_first ? first_address[l1_bank] : address;
  assign new_data = {new_count, PACKED_BITS'(inserted)};

  // The 14th triple goes straight into the beat, so only 13 are held.
  always_comb begin
    inserted = {{TRIPLE_BITS{1'b0}}, held};
    for (int s = 0; s < TRIPLES_PER_BEAT; s++) begin
      if (l1_kept && (count == COUNT_BITS'(s))) begin
        inserted[s] = l1_triple;
      end
    end
  end

  // Held triples are cleared after every beat and at reset, so the unused
  // slots of a short beat are zero.
  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      count <= '0;
      held <= '0;
    end else if (l1_valid) begin
      if (make_entry) begin
        count <= '0;
        held <= '0;
      end else begin
        count <= new_count;
        held <= inserted[HELD_TRIPLES-1:0];
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    if (l1_valid) begin
      address <= beat_address + ADDR_BITS'(new_beat);
    end
  end

  // beat buffer
  assign push = make_entry;
  assign pop = entry_valid[0] & (entry_marker[0] | take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid[0] <= pop ? (entry_valid[1] | push) : (entry_valid[0] | push);
      entry_valid[1] <= entry_valid[1] ? (~pop | push) : (entry_valid[0] & ~pop & push);
    end
  end

  always_ff @(posedge buffer_clk) begin
    if (pop && entry_valid[1]) begin
      entry_marker[0] <= entry_marker[1];
      entry_end[0] <= entry_end[1];
      entry_addr[0] <= entry_addr[1];
      entry_data[0] <= entry_data[1];
    end else if (pop || !entry_valid[0]) begin
      entry_marker[0] <= new_marker;
      entry_end[0] <= l1_last;
      entry_addr[0] <= beat_address;
      entry_data[0] <= new_data;
    end
    if (pop || !entry_valid[1]) begin
      entry_marker[1] <= new_marker;
      entry_end[1] <= l1_last;
      entry_addr[1] <= beat_address;
      entry_data[1] <= new_data;
    end
  end

  // A freed entry returns one credit. The entry that closed a pass also
  // reports the tile finished.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_credit <= 1'b0;
      lane_done <= 1'b0;
    end else begin
      lane_credit <= pop;
      lane_done <= pop & entry_end[0];
    end
  end

  // offer level, the beats waiting
  always_comb begin
    if (entry_valid[0] && !entry_marker[0]) begin
      if (entry_valid[1] && !entry_marker[1]) begin
        own_level = LEVEL_TWO;
      end else begin
        own_level = LEVEL_ONE;
      end
    end else begin
      own_level = LEVEL_NONE;
    end
  end

  // The column carries the offer of the highest level, and on a tie the one
  // nearest the column end. A lane is taken when its level is at least that
  // of every lane before it and above that of every lane after it, so a lane
  // with two beats waiting is served first.
  assign own_forward = (own_level != LEVEL_NONE) & (own_level >= chain_in_level);
  assign take = own_forward & (own_level > down_level);
  assign chain_out_level = own_forward ? own_level : chain_in_level;
  assign chain_out_down_level = (own_level > down_level) ? own_level : down_level;
  assign chain_out_addr = own_forward ? entry_addr[0] : chain_in_addr;
  assign chain_out_data = own_forward ? entry_data[0] : chain_in_data;

  // column end
  if (COLUMN_END) begin : gen_end
    logic                 out_valid;
    logic [ADDR_BITS-1:0] out_addr;
    logic [BEAT_BITS-1:0] out_data;
    logic                 unused_down_level;

    assign unused_down_level = ^chain_in_down_level;

    // The index register refills in the cycle it empties.
    assign down_level = (out_valid & ~idx_ready) ? LEVEL_BLOCKED : LEVEL_NONE;
    assign end_load = (chain_out_level != LEVEL_NONE) & (~out_valid | idx_ready);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid <= 1'b0;
      end else begin
        out_valid <= end_load | (out_valid & ~idx_ready);
      end
    end

    always_ff @(posedge buffer_clk) begin
      if (end_load) begin
        out_addr <= chain_out_addr;
        out_data <= chain_out_data;
      end
    end

    assign idx_valid = out_valid;
    assign idx_addr = out_addr;
    assign idx_data = out_data;
  end else begin : gen_link
    logic unused_ready;

    assign unused_ready = idx_ready;
    assign down_level = chain_in_down_level;
    assign end_load = 1'b0;
    assign idx_valid = 1'b0;
    assign idx_addr = '0;
    assign idx_data = '0;
  end

  // buffer clock
  assign buffer_enable = push | pop | end_load;

  pbc_clock_gate u_buffer_gate (
    .clk        (clk),
    .enable     (buffer_enable),
    .test_enable(test_en),
    .gated_clk  (buffer_clk)
  );

  // The broadcast sends a record that makes an entry only against a free one.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(push && entry_valid[1] && !pop));

  // A table is never written while a record reads it.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(l0_valid && fill_hit && (fill_bank == l0_bank)));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(l1_valid && l1_first && config_hit && (config_bank == l1_bank)));

endmodule
