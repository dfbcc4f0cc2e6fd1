// Compactor shared definitions

package pbc_pkg;

  // block sizes
  localparam int FRAMES = 8;
  localparam int FRAME_BITS = 3;
  localparam int TILES = 16;
  localparam int TILE_BITS = 4;
  localparam int MAX_VERTICES = 64;
  localparam int VERTEX_INDEX_BITS = 6;
  localparam int VERTEX_COUNT_BITS = 7;
  localparam int MAX_TRIANGLES = 128;
  localparam int TRIANGLE_INDEX_BITS = 7;
  localparam int TRIANGLE_COUNT_BITS = 8;
  localparam int GROUP_COUNT_BITS = 4;

  // beats
  localparam int VERTEX_BITS = 256;
  localparam int TRIANGLE_BITS = 64;
  localparam int TRIANGLE_USED_BITS = 26;
  localparam int BEAT_BITS = 256;
  localparam int ADDR_BITS = 27;
  localparam int TRIPLE_BITS = 18;
  localparam int TRIPLES_PER_BEAT = 14;
  localparam int INDEX_BEAT_COUNT_BITS = 4;
  localparam int RECORD_BEATS_BITS = 11;

  // keep RAM word address is {frame, tile}
  localparam int KEEP_ADDR_BITS = FRAME_BITS + TILE_BITS;

  // triangle beat fields
  typedef struct packed {
    logic [1:0] y1;
    logic [1:0] x1;
    logic [1:0] y0;
    logic [1:0] x0;
    logic [5:0] i2;
    logic [5:0] i1;
    logic [5:0] i0;
  } triangle_t;

  // one block as the frame allocator holds it
  typedef struct packed {
    logic [31:0] block_number;
    logic [ADDR_BITS-1:0] base_addr;
    logic [VERTEX_COUNT_BITS-1:0] vertex_count;
    logic [TRIANGLE_COUNT_BITS-1:0] triangle_count;
    logic [GROUP_COUNT_BITS-1:0] group_count;
    logic [TILES-1:0][TRIANGLE_COUNT_BITS-1:0] tile_triangles;
  } block_desc_t;

  // header beat fields, low bits of the beat
  localparam int HDR_BLOCK_LSB = 0;
  localparam int HDR_TILE_LSB = 32;
  localparam int HDR_VERTICES_LSB = 40;
  localparam int HDR_TRIANGLES_LSB = 48;
  localparam int HDR_INDEX_BEATS_LSB = 56;

  // index beats needed for a triangle count
  function automatic logic [INDEX_BEAT_COUNT_BITS-1:0] index_beats(
      input logic [TRIANGLE_COUNT_BITS-1:0] triangles);
    logic [TRIANGLE_COUNT_BITS:0] beats;
    beats = ({1'b0, triangles} + 9'(TRIPLES_PER_BEAT - 1)) / 9'(TRIPLES_PER_BEAT);
    return beats[INDEX_BEAT_COUNT_BITS-1:0];
  endfunction

endpackage
