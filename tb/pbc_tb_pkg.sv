// Compactor testbench package

package pbc_tb_pkg;

  import pbc_pkg::*;
  import pbc_model_pkg::*;

  // register offsets
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_OUT_BASE = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_BLOCKS = 8'h0C;
  localparam logic [7:0] REG_TILES = 8'h10;
  localparam logic [7:0] REG_BEATS = 8'h14;
  localparam logic [7:0] REG_ERRORS = 8'h18;

  localparam int LANES = 8;
  localparam int PASSES = (TILES + LANES - 1) / LANES;

  // failure count of the whole bench
  int failures = 0;
  int printed_failures = 0;
  localparam int PRINT_LIMIT = 40;

  function automatic void fail(string message);
    failures++;
    if (printed_failures < PRINT_LIMIT) begin
      printed_failures++;
      $display("[%0t ps] ERROR %s", $realtime, message);
    end
  endfunction

  function automatic void note(string message);
    $display("[%0t ps] %s", $realtime, message);
  endfunction

  // One AHB-Lite transfer and its expected outcome.
  typedef struct {
    bit write;
    logic [7:0] addr;
    logic [2:0] size;
    logic [1:0] trans;
    logic [31:0] wdata;
    bit other_slave;
    int other_waits;
    bit check_data;
    logic [31:0] expect_data;
    bit expect_error;
    logic [31:0] rdata;
    bit error;
  } ahb_op_t;

  function automatic bit register_mapped(logic [7:0] addr, logic [2:0] size);
    return size == 3'd2 && addr[1:0] == 2'b00 && addr <= REG_ERRORS;
  endfunction

  // The two streams of one block as the bench sends them.
  class pbc_stimulus;
    vertex_data_t vertices[$];
    triangle_data_t triangles[$];
    string label;

    function new(string label = "");
      this.label = label;
    endfunction
  endclass

  function automatic vertex_data_t random_vertex();
    vertex_data_t value;
    for (int word = 0; word < VERTEX_BITS / 32; word++) begin
      value[32 * word +: 32] = $urandom();
    end
    return value;
  endfunction

  // Reserved bits are random, since the core stores and ignores them.
  function automatic triangle_data_t make_triangle(int i0, int i1, int i2, int x0, int y0, int x1, int y1);
    triangle_data_t value;
    value[63:32] = $urandom();
    value[31:0] = $urandom();
    value[5:0] = 6'(i0);
    value[11:6] = 6'(i1);
    value[17:12] = 6'(i2);
    value[19:18] = 2'(x0);
    value[21:20] = 2'(y0);
    value[23:22] = 2'(x1);
    value[25:24] = 2'(y1);
    return value;
  endfunction

  function automatic void add_vertices(pbc_stimulus block, int count);
    for (int slot = 0; slot < count; slot++) begin
      block.vertices.push_back(random_vertex());
    end
  endfunction

  // random valid box
  function automatic triangle_data_t random_triangle(int vertex_count);
    int x0;
    int x1;
    int y0;
    int y1;
    x0 = $urandom_range(3);
    x1 = $urandom_range(3, x0);
    y0 = $urandom_range(3);
    y1 = $urandom_range(3, y0);
    if ($urandom_range(3) != 0) begin
      x1 = x0 + ((x1 - x0) & 1);
      y1 = y0 + ((y1 - y0) & 1);
    end
    return make_triangle($urandom_range(vertex_count - 1), $urandom_range(vertex_count - 1),
                         $urandom_range(vertex_count - 1), x0, y0, x1, y1);
  endfunction

  // 4 vertices, 128 triangles over all tiles
  function automatic pbc_stimulus lane_bound_block();
    pbc_stimulus block;
    block = new();
    add_vertices(block, 4);
    for (int triangle = 0; triangle < MAX_TRIANGLES; triangle++) begin
      block.triangles.push_back(make_triangle($urandom_range(3), $urandom_range(3), $urandom_range(3), 0, 0, 3, 3));
    end
    return block;
  endfunction

  // many vertex beats in every tile
  function automatic pbc_stimulus output_bound_block(int vertex_count, int triangle_count);
    pbc_stimulus block;
    block = new();
    add_vertices(block, vertex_count);
    for (int triangle = 0; triangle < triangle_count; triangle++) begin
      int first;
      first = (3 * triangle) % vertex_count;
      block.triangles.push_back(make_triangle(first, (first + 1) % vertex_count, (first + 2) % vertex_count, 0, 0, 3, 3));
    end
    return block;
  endfunction

  function automatic pbc_stimulus random_block(int most_vertices, int most_triangles);
    pbc_stimulus block;
    int vertex_count;
    int triangle_count;
    block = new();
    vertex_count = $urandom_range(most_vertices, 1);
    triangle_count = $urandom_range(most_triangles, 1);
    add_vertices(block, vertex_count);
    for (int triangle = 0; triangle < triangle_count; triangle++) begin
      block.triangles.push_back(random_triangle(vertex_count));
    end
    return block;
  endfunction

  // Expected beats by address, each written exactly once.
  class pbc_scoreboard;

    typedef struct {
      beat_data_t data;
      int unsigned serial;
    } expected_t;

    expected_t expected[beat_addr_t][$];
    int remaining[int unsigned];
    pbc_block blocks[int unsigned];
    int unsigned outstanding;
    int unsigned matched;
    int unsigned blocks_written;

    function new();
      outstanding = 0;
      matched = 0;
      blocks_written = 0;
    endfunction

    function void add(pbc_block block);
      foreach (block.beats[beat]) begin
        expected[block.beats[beat].addr].push_back('{data: block.beats[beat].data, serial: block.serial});
      end
      remaining[block.serial] = block.beats.size();
      blocks[block.serial] = block;
      outstanding += block.beats.size();
    endfunction

    // Match a written beat by address and data, oldest block first.
    function void observe(beat_addr_t addr, beat_data_t data, longint cycle);
      int found;
      int unsigned serial;
      if (!expected.exists(addr)) begin
        fail($sformatf("cycle %0d: beat at 0x%07h was not expected (data %s)", cycle, addr, describe(data)));
        return;
      end
      found = -1;
      foreach (expected[addr][entry]) begin
        if (found < 0 && expected[addr][entry].data === data) begin
          found = entry;
        end
      end
      if (found < 0) begin
        string candidates;
        candidates = "";
        foreach (expected[addr][entry]) begin
          candidates = {candidates, $sformatf("\n    expected (block %0d) %s", blocks[expected[addr][entry].serial].number,
                                              describe(expected[addr][entry].data))};
        end
        fail($sformatf("cycle %0d: beat at 0x%07h has wrong data\n    seen %s%s", cycle, addr, describe(data), candidates));
        return;
      end
      serial = expected[addr][found].serial;
      expected[addr].delete(found);
      if (expected[addr].size() == 0) begin
        expected.delete(addr);
      end
      outstanding--;
      matched++;
      remaining[serial]--;
      if (remaining[serial] == 0) begin
        remaining.delete(serial);
        blocks.delete(serial);
        blocks_written++;
      end
    endfunction

    // Core reset: beats not yet written are never written.
    function void flush();
      expected.delete();
      remaining.delete();
      blocks.delete();
      outstanding = 0;
    endfunction

    function void report_outstanding(int limit);
      int shown;
      shown = 0;
      foreach (expected[addr]) begin
        foreach (expected[addr][entry]) begin
          if (shown < limit) begin
            fail($sformatf("beat at 0x%07h of block %0d was never written: %s", addr,
                           blocks[expected[addr][entry].serial].number, describe(expected[addr][entry].data)));
          end
          shown++;
        end
      end
      if (shown > limit) begin
        note($sformatf("%0d more beats were never written", shown - limit));
      end
    endfunction

    // Decode a beat for a failure message.
    static function string describe(beat_data_t data);
      if (data[255:64] == '0 && data[39:36] == '0 && data[47] == 1'b0 && data[63:60] == '0) begin
        return $sformatf("%064h (as header: block %0d tile %0d vertices %0d triangles %0d index beats %0d)", data, data[31:0],
                         data[35:32], data[46:40], data[55:48], data[59:56]);
      end
      return $sformatf("%064h", data);
    endfunction

  endclass

endpackage
