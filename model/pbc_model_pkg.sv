// Compactor reference model

package pbc_model_pkg;

  import pbc_pkg::*;

  typedef logic [ADDR_BITS-1:0] beat_addr_t;
  typedef logic [BEAT_BITS-1:0] beat_data_t;
  typedef logic [VERTEX_BITS-1:0] vertex_data_t;
  typedef logic [TRIANGLE_BITS-1:0] triangle_data_t;

  typedef struct {
    beat_addr_t addr;
    beat_data_t data;
  } pbc_beat_t;

  // number of set bits
  function automatic int count_ones(input logic [MAX_VERTICES-1:0] value);
    int total;
    total = 0;
    for (int bit_index = 0; bit_index < MAX_VERTICES; bit_index++) begin
      total += int'(value[bit_index]);
    end
    return total;
  endfunction

  // One block as taken on the input streams, with its expected records.
  class pbc_block;

    int unsigned serial;
    int unsigned number;
    beat_addr_t base;
    bit restart;
    vertex_data_t vertices[$];
    triangle_data_t triangles[$];
    bit vertices_done;
    bit triangles_done;

    int vertex_count;
    int triangle_count;
    int errors;
    int dropped;
    int malformed;
    int tiles_written;
    int record_beats;
    int group_count;
    logic [MAX_VERTICES-1:0] kept[TILES];
    pbc_beat_t beats[$];

    function new(int unsigned serial);
      this.serial = serial;
      number = 0;
      base = '0;
      restart = 1'b0;
      vertices_done = 1'b0;
      triangles_done = 1'b0;
      vertex_count = 0;
      triangle_count = 0;
      errors = 0;
      dropped = 0;
      malformed = 0;
      tiles_written = 0;
      record_beats = 0;
      group_count = 0;
      for (int tile = 0; tile < TILES; tile++) begin
        kept[tile] = '0;
      end
    endfunction

    function bit ended();
      return vertices_done && triangles_done;
    endfunction

    // Build the sixteen records at base.
    function void expand();
      int members[TILES][$];
      beat_addr_t address;
      logic [MAX_VERTICES-1:0] highest;

      // keep the first 64 vertices and 128 triangles
      vertex_count = (vertices.size() > MAX_VERTICES) ? MAX_VERTICES : vertices.size();
      triangle_count = (triangles.size() > MAX_TRIANGLES) ? MAX_TRIANGLES : triangles.size();
      dropped = (vertices.size() - vertex_count) + (triangles.size() - triangle_count);
      malformed = 0;

      // sort triangles into tiles
      for (int triangle = 0; triangle < triangle_count; triangle++) begin
        triangle_t shape;
        logic [MAX_VERTICES-1:0] slots;
        shape = triangle_t'(triangles[triangle][TRIANGLE_USED_BITS-1:0]);
        if (shape.x0 > shape.x1 || shape.y0 > shape.y1) begin
          malformed++;
          continue;
        end
        if (int'(shape.i0) >= vertex_count || int'(shape.i1) >= vertex_count || int'(shape.i2) >= vertex_count) begin
          malformed++;
        end
        slots = '0;
        slots[shape.i0] = 1'b1;
        slots[shape.i1] = 1'b1;
        slots[shape.i2] = 1'b1;
        for (int y = int'(shape.y0); y <= int'(shape.y1); y++) begin
          for (int x = int'(shape.x0); x <= int'(shape.x1); x++) begin
            members[4 * y + x].push_back(triangle);
            kept[4 * y + x] |= slots;
          end
        end
      end
      errors = dropped + malformed;

      // groups of eight slots up to the highest kept one
      highest = '0;
      for (int tile = 0; tile < TILES; tile++) begin
        highest |= kept[tile];
      end
      group_count = 0;
      for (int slot = 0; slot < MAX_VERTICES; slot++) begin
        if (highest[slot]) begin
          group_count = slot / 8 + 1;
        end
      end

      // lay out header, index and vertex beats
      beats.delete();
      address = base;
      tiles_written = 0;
      for (int tile = 0; tile < TILES; tile++) begin
        int triangles_in_tile;
        int index_beats;
        int vertices_in_tile;
        beat_data_t header;

        triangles_in_tile = members[tile].size();
        index_beats = (triangles_in_tile + TRIPLES_PER_BEAT - 1) / TRIPLES_PER_BEAT;
        vertices_in_tile = count_ones(kept[tile]);
        if (triangles_in_tile > 0) begin
          tiles_written++;
        end

        header = '0;
        header[HDR_BLOCK_LSB +: 32] = number;
        header[HDR_TILE_LSB +: TILE_BITS] = TILE_BITS'(tile);
        header[HDR_VERTICES_LSB +: VERTEX_COUNT_BITS] = VERTEX_COUNT_BITS'(vertices_in_tile);
        header[HDR_TRIANGLES_LSB +: TRIANGLE_COUNT_BITS] = TRIANGLE_COUNT_BITS'(triangles_in_tile);
        header[HDR_INDEX_BEATS_LSB +: INDEX_BEAT_COUNT_BITS] = INDEX_BEAT_COUNT_BITS'(index_beats);
        beats.push_back('{addr: address, data: header});
        address++;

        for (int beat = 0; beat < index_beats; beat++) begin
          beat_data_t packed_beat;
          int first;
          int count;
          packed_beat = '0;
          first = beat * TRIPLES_PER_BEAT;
          count = triangles_in_tile - first;
          if (count > TRIPLES_PER_BEAT) begin
            count = TRIPLES_PER_BEAT;
          end
          for (int triple = 0; triple < count; triple++) begin
            triangle_t shape;
            shape = triangle_t'(triangles[members[tile][first + triple]][TRIANGLE_USED_BITS-1:0]);
            packed_beat[TRIPLE_BITS * triple +: VERTEX_INDEX_BITS] = dense_index(tile, shape.i0);
            packed_beat[TRIPLE_BITS * triple + 6 +: VERTEX_INDEX_BITS] = dense_index(tile, shape.i1);
            packed_beat[TRIPLE_BITS * triple + 12 +: VERTEX_INDEX_BITS] = dense_index(tile, shape.i2);
          end
          packed_beat[BEAT_BITS-1 -: INDEX_BEAT_COUNT_BITS] = INDEX_BEAT_COUNT_BITS'(count);
          beats.push_back('{addr: address, data: packed_beat});
          address++;
        end

        for (int slot = 0; slot < MAX_VERTICES; slot++) begin
          if (kept[tile][slot]) begin
            beat_data_t vertex;
            vertex = (slot < vertex_count) ? vertices[slot] : '0;
            beats.push_back('{addr: address, data: vertex});
            address++;
          end
        end
      end
      record_beats = beats.size();
    endfunction

    // kept slots of the tile below slot
    function logic [VERTEX_INDEX_BITS-1:0] dense_index(int tile, logic [VERTEX_INDEX_BITS-1:0] slot);
      logic [MAX_VERTICES-1:0] below;
      below = kept[tile] & ((64'd1 << slot) - 64'd1);
      return VERTEX_INDEX_BITS'(count_ones(below));
    endfunction

  endclass

  // Input segmentation, block numbering and addresses of the core.
  class pbc_model;

    int unsigned next_serial;
    int unsigned next_number;
    beat_addr_t next_base;
    bit restart_pending;
    beat_addr_t restart_base;

    // blocks started and not ended, oldest first
    pbc_block open_blocks[$];
    int vertex_segment;
    int triangle_segment;
    int blocks_started;
    int blocks_ended;
    pbc_block ended_blocks[$];

    // totals since core reset
    int unsigned total_blocks;
    int unsigned total_tiles;
    int unsigned total_errors;
    int unsigned total_beats;

    function new();
      next_serial = 0;
      core_reset('0);
    endfunction

    // Core reset: drop every block and restart at the configured base.
    function void core_reset(beat_addr_t base);
      next_number = 0;
      next_base = base;
      restart_pending = 1'b1;
      restart_base = base;
      open_blocks.delete();
      ended_blocks.delete();
      vertex_segment = 0;
      triangle_segment = 0;
      blocks_started = 0;
      blocks_ended = 0;
      total_blocks = 0;
      total_tiles = 0;
      total_errors = 0;
      total_beats = 0;
    endfunction

    // OUT_BASE write or end of a register file reset
    function void restart(beat_addr_t base);
      restart_pending = 1'b1;
      restart_base = base;
    endfunction

    // Block that a segment belongs to, started on its first beat.
    function pbc_block block_of(int segment);
      int position;
      position = segment - blocks_ended;
      while (open_blocks.size() <= position) begin
        pbc_block started;
        started = new(next_serial);
        next_serial++;
        started.restart = restart_pending;
        started.base = restart_base;
        restart_pending = 1'b0;
        blocks_started++;
        open_blocks.push_back(started);
      end
      return open_blocks[position];
    endfunction

    function void vertex_beat(vertex_data_t data, bit last);
      pbc_block target;
      target = block_of(vertex_segment);
      target.vertices.push_back(data);
      if (last) begin
        target.vertices_done = 1'b1;
        vertex_segment++;
        close_blocks();
      end
    endfunction

    function void triangle_beat(triangle_data_t data, bit last);
      pbc_block target;
      target = block_of(triangle_segment);
      target.triangles.push_back(data);
      if (last) begin
        target.triangles_done = 1'b1;
        triangle_segment++;
        close_blocks();
      end
    endfunction

    // Number and place ended blocks in input order.
    function void close_blocks();
      while (open_blocks.size() > 0 && open_blocks[0].ended()) begin
        pbc_block done;
        done = open_blocks.pop_front();
        done.number = next_number;
        next_number++;
        if (!done.restart) begin
          done.base = next_base;
        end
        done.expand();
        next_base = done.base + beat_addr_t'(done.record_beats);
        blocks_ended++;
        total_blocks++;
        total_tiles += done.tiles_written;
        total_errors += done.errors;
        total_beats += done.record_beats;
        ended_blocks.push_back(done);
      end
    endfunction

    function bit receiving();
      return open_blocks.size() > 0;
    endfunction

  endclass

endpackage
