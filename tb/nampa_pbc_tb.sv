// Compactor top-level testbench

module nampa_pbc_tb;

  import pbc_pkg::*;
  import pbc_model_pkg::*;
  import pbc_tb_pkg::*;

  // clocks
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;
  real period_ns = 0.937;
  int core_high_ps = 469;
  int core_low_ps = 468;
  localparam int HCLK_HALF_PS = 1250;

  // design ports
  logic vin_valid;
  logic vin_ready;
  logic [255:0] vin_data;
  logic vin_last;
  logic tin_valid;
  logic tin_ready;
  logic [63:0] tin_data;
  logic tin_last;
  logic pb_valid;
  logic pb_ready;
  logic [31:5] pb_addr;
  logic [255:0] pb_data;
  logic hsel;
  logic [7:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  logic hready;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [7:0] mon_ctrl_in = '0;
  logic [7:0] mon_ctrl_out;
  logic [7:0] mon_status_in = '0;
  logic [7:0] mon_status_out;

  nampa_pbc dut (
    .core_clk   (core_clk),
    .hclk       (hclk),
    .core_rst_n (core_rst_n),
    .hresetn    (hresetn),
    .vin_valid  (vin_valid),
    .vin_ready  (vin_ready),
    .vin_data   (vin_data),
    .vin_last   (vin_last),
    .tin_valid  (tin_valid),
    .tin_ready  (tin_ready),
    .tin_data   (tin_data),
    .tin_last   (tin_last),
    .pb_valid   (pb_valid),
    .pb_ready   (pb_ready),
    .pb_addr    (pb_addr),
    .pb_data    (pb_data),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .mon_ctrl_in    (mon_ctrl_in),
    .mon_ctrl_out   (mon_ctrl_out),
    .mon_status_in  (mon_status_in),
    .mon_status_out (mon_status_out)
  );

  // bench agents
  bit checks_on = 1'b1;

  pbc_stream_source #(.WIDTH(256)) vertex_source (
    .clk   (core_clk),
    .valid (vin_valid),
    .data  (vin_data),
    .last  (vin_last),
    .ready (vin_ready)
  );

  pbc_stream_source #(.WIDTH(64)) triangle_source (
    .clk   (core_clk),
    .valid (tin_valid),
    .data  (tin_data),
    .last  (tin_last),
    .ready (tin_ready)
  );

  pbc_stream_sink writer (
    .clk   (core_clk),
    .ready (pb_ready)
  );

  pbc_ahb_master master (
    .hclk      (hclk),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp)
  );

  pbc_ahb_checker ahb_check (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .enable    (checks_on),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp)
  );

  pbc_port_checker port_check (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .enable     (checks_on),
    .vin_valid  (vin_valid),
    .vin_ready  (vin_ready),
    .tin_valid  (tin_valid),
    .tin_ready  (tin_ready),
    .pb_valid   (pb_valid),
    .pb_ready   (pb_ready),
    .pb_addr    (pb_addr),
    .pb_data    (pb_data)
  );

  pbc_feedthrough_checker feedthrough_check (
    .mon_ctrl_in    (mon_ctrl_in),
    .mon_ctrl_out   (mon_ctrl_out),
    .mon_status_in  (mon_status_in),
    .mon_status_out (mon_status_out)
  );

  // feedthrough inputs in every test
  bit feedthrough_by_test = 1'b0;

  function automatic logic [15:0] feedthrough_word(int step, logic [15:0] noise);
    int place;
    place = step % 48;
    if (place < 16) begin
      return 16'h0001 << place;
    end
    if (place < 32) begin
      return ~(16'h0001 << (place - 16));
    end
    return noise;
  endfunction

  // Step the inputs through a walking one, a walking zero and pseudo-random
  // words, 7 to 39 ns apart, so that the steps follow neither clock. The
  // steps come from a shift register of their own, because a draw from
  // $urandom here would change the traffic of every test.
  initial begin
    logic [15:0] noise;
    int step;
    int gap_ps;
    noise = 16'hACE1;
    step = 0;
    forever begin
      noise = {noise[14:0], noise[15] ^ noise[13] ^ noise[12] ^ noise[10]};
      gap_ps = 7000 + 31 * noise[9:0];
      #(gap_ps * 1ps);
      if (!feedthrough_by_test) begin
        {mon_ctrl_in, mon_status_in} = feedthrough_word(step, noise);
        step++;
      end
    end
  end

  // clock generation
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      int period_ps;
      period_ps = $rtoi(period_ns * 1000.0 + 0.5);
      core_high_ps = (period_ps + 1) / 2;
      core_low_ps = period_ps - core_high_ps;
    end
    forever begin
      #(core_low_ps * 1ps);
      core_clk = 1'b1;
      #(core_high_ps * 1ps);
      core_clk = 1'b0;
    end
  end

  // hclk starts at an unrelated phase
  initial begin
    #(313ps);
    forever begin
      hclk = 1'b1;
      #(HCLK_HALF_PS * 1ps);
      hclk = 1'b0;
      #(HCLK_HALF_PS * 1ps);
    end
  end

  // model and scoreboard
  pbc_model model = new();
  pbc_scoreboard board = new();

  longint core_cycle = 0;
  bit monitor_on = 1'b0;
  longint last_progress = 0;
  int unsigned epoch_beats = 0;

  // block starts for the interval figures
  longint start_cycles[$];
  bit start_backed_up[$];
  int frame_wait = 0;
  int unsigned written_before_epoch = 0;
  localparam int BACKED_UP_CYCLES = 8;

  // output idle count while the input is backed up
  bit measure_idle = 1'b0;
  longint idle_window = 0;
  longint idle_cycles = 0;
  longint idle_at[$];

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (monitor_on) begin
      int started_before;
      bit vertex_moved;
      bit triangle_moved;
      bit first_offered;
      bit frames_full;
      started_before = model.blocks_started;

      // Blocks not yet fully written hold at least as many frames.
      frames_full = started_before - int'(board.blocks_written - written_before_epoch) >= FRAMES;
      vertex_moved = vin_valid && vin_ready;
      triangle_moved = tin_valid && tin_ready;

      // accepted input beats
      if (vertex_moved) begin
        model.vertex_beat(vin_data, vin_last);
      end
      if (triangle_moved) begin
        model.triangle_beat(tin_data, tin_last);
      end
      // A first beat offered with no block open and every frame taken waits for a frame.
      first_offered = (vin_valid && vertex_source.offering_first) || (tin_valid && triangle_source.offering_first);
      if (model.blocks_started > started_before) begin
        start_cycles.push_back(core_cycle);
        start_backed_up.push_back(frame_wait >= BACKED_UP_CYCLES);
        frame_wait = 0;
      end else if (first_offered && !model.receiving() && frames_full) begin
        frame_wait++;
      end else begin
        frame_wait = 0;
      end
      while (model.ended_blocks.size() > 0) begin
        board.add(model.ended_blocks.pop_front());
      end

      // written beats
      if (pb_valid && pb_ready) begin
        board.observe(pb_addr, pb_data, core_cycle);
        epoch_beats++;
      end
      if (vertex_moved || triangle_moved || (pb_valid && pb_ready)) begin
        last_progress = core_cycle;
      end

      // idle output while a new block waits for a frame
      if (measure_idle && frame_wait >= BACKED_UP_CYCLES) begin
        idle_window++;
        if (pb_ready && !pb_valid) begin
          idle_cycles++;
          idle_at.push_back(core_cycle);
        end
      end
    end
  end

  // run control
  string test_name = "workload";
  int seed = 1;
  int stall_percent = 30;
  int ready_percent = 70;
  longint cycle_limit = 150000;
  longint test_start_cycle = 0;
  bit completed = 1'b0;

  final begin
    if (failures > 0 || !completed) begin
      $error("%0d checks failed%s", failures, completed ? "" : ", and the run did not complete");
      $display("BENCH FAIL");
    end
  end

  // watchdog
  always @(posedge core_clk) begin
    // Each test of a run has the limit to itself.
    if (core_cycle - test_start_cycle > cycle_limit) begin
      fail($sformatf("watchdog: the run passed %0d core cycles", cycle_limit));
      report_pending();
      $finish;
    end
    if (failures > 200) begin
      note("too many failures, stopping");
      $finish;
    end
  end

  // reset and configuration

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Bench actions on the hclk side happen at falling edges.
  task automatic wait_hclk(input int cycles);
    repeat (cycles) @(negedge hclk);
  endtask

  // time for a configuration change to reach the core
  task automatic settle();
    wait_hclk(32);
  endtask

  // time for the status counts to reach the register file
  task automatic refresh();
    wait_hclk(64);
  endtask

  task automatic power_up();
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    writer.hold_low = 1'b1;
    wait_hclk(6);
    hresetn = 1'b1;
    wait_core(12);
    #(37ps);
    core_rst_n = 1'b1;
    model.core_reset('0);
    board.flush();
    epoch_beats = 0;
    monitor_on = 1'b1;
    wait_core(4);
    note("resets released");
  endtask

  task automatic configure(input logic [31:0] base, input bit enable);
    master.write(REG_OUT_BASE, base);
    model.restart(base[31:5]);
    master.write(REG_CTRL, {31'b0, enable});
  endtask

  task automatic start_writer(input int percent);
    writer.ready_percent = percent;
    writer.hold_low = 1'b0;
  endtask

  task automatic set_stalls(input int percent);
    vertex_source.stall_percent = percent;
    triangle_source.stall_percent = percent;
  endtask

  task automatic hold_blocks(input bit hold);
    vertex_source.hold_new_block = hold;
    triangle_source.hold_new_block = hold;
  endtask

  task automatic freeze_input(input bit freeze);
    vertex_source.freeze = freeze;
    triangle_source.freeze = freeze;
  endtask

  // core_rst_n alone, asserted and released between edges. The senders
  // restart at a block boundary while the core is in reset, and offer beats
  // in every cycle before and after.
  task automatic pulse_core_reset(input int cycles);
    int skip_to;
    #($urandom_range(core_low_ps + core_high_ps - 2, 1) * 1ps);
    core_rst_n = 1'b0;
    note($sformatf("core_rst_n asserted at core cycle %0d", core_cycle));
    wait_core(4);
    @(negedge core_clk);
    skip_to = vertex_source.blocks_begun();
    if (triangle_source.blocks_begun() > skip_to) begin
      skip_to = triangle_source.blocks_begun();
    end
    vertex_source.skip_blocks(skip_to);
    triangle_source.skip_blocks(skip_to);
    wait_core(cycles - 4);
    #($urandom_range(core_low_ps + core_high_ps - 2, 1) * 1ps);
    core_rst_n = 1'b1;

    // Unwritten beats of the old blocks are never written.
    model.core_reset(master.mirror_base);
    board.flush();
    written_before_epoch = board.blocks_written;
    epoch_beats = 0;
    note($sformatf("core_rst_n released at core cycle %0d", core_cycle));
  endtask

  // core_rst_n low for exactly one period, so that the synchronizer sees it
  // at one edge and the logic is in reset for one cycle. The ports and the
  // logic enter reset three and four edges after the fall, when core_rst_n is
  // already high again.
  task automatic pulse_short_core_reset();
    int skip_to;
    @(posedge core_clk);
    #(100ps);
    core_rst_n = 1'b0;
    note($sformatf("core_rst_n low for one cycle at core cycle %0d", core_cycle));
    @(posedge core_clk);
    #(100ps);
    core_rst_n = 1'b1;

    // restart the senders and the model once the logic has been reset
    wait_core(4);
    @(negedge core_clk);
    skip_to = vertex_source.blocks_begun();
    if (triangle_source.blocks_begun() > skip_to) begin
      skip_to = triangle_source.blocks_begun();
    end
    vertex_source.skip_blocks(skip_to);
    triangle_source.skip_blocks(skip_to);
    model.core_reset(master.mirror_base);
    board.flush();
    written_before_epoch = board.blocks_written;
    epoch_beats = 0;
    note($sformatf("one-cycle reset passed at core cycle %0d", core_cycle));
  endtask

  // traffic

  task automatic send(input pbc_stimulus block);
    if (block.label != "") begin
      note($sformatf("sending %s: %0d vertex and %0d triangle beats", block.label, block.vertices.size(),
                     block.triangles.size()));
    end
    vertex_source.push_block(block.vertices);
    triangle_source.push_block(block.triangles);
  endtask

  function automatic bit input_empty();
    return vertex_source.empty() && triangle_source.empty();
  endfunction

  function automatic void report_pending();
    note($sformatf("pending: %0d vertex and %0d triangle beats unsent, %0d blocks open, %0d beats unwritten",
                   vertex_source.depth(), triangle_source.depth(), model.open_blocks.size(), board.outstanding));
    board.report_outstanding(8);
  endfunction

  // Wait until every sent beat is taken and every expected beat written.
  task automatic wait_quiescent(input int patience = 6000, input int tail = 200);
    last_progress = core_cycle;
    while (!(input_empty() && !model.receiving() && board.outstanding == 0)) begin
      @(posedge core_clk);
      if (core_cycle - last_progress > patience) begin
        fail($sformatf("hang: nothing moved for %0d core cycles", patience));
        report_pending();
        return;
      end
    end

    // no beat may follow
    wait_core(tail);
  endtask

  task automatic wait_started(input int count);
    last_progress = core_cycle;
    while (model.blocks_started < count) begin
      @(posedge core_clk);
      if (core_cycle - last_progress > 6000) begin
        fail($sformatf("hang: block %0d never started", count));
        report_pending();
        return;
      end
    end
  endtask

  // A block offered now must not be taken while ENABLE is 0.
  task automatic expect_no_start(input int cycles, input string reason);
    int started;
    started = model.blocks_started;
    wait_core(cycles);
    if (model.blocks_started != started) begin
      fail($sformatf("a block was taken %s", reason));
    end
  endtask

  // Mean start interval over successive blocks that both waited for a frame.
  function automatic real backed_up_interval(output int pairs);
    longint total;
    string intervals;
    total = 0;
    pairs = 0;
    intervals = "";
    for (int block = 1; block < start_cycles.size(); block++) begin
      if (start_backed_up[block] && start_backed_up[block - 1]) begin
        total += start_cycles[block] - start_cycles[block - 1];
        pairs++;
        intervals = {intervals, $sformatf(" %0d", start_cycles[block] - start_cycles[block - 1])};
      end
    end
    note($sformatf("start intervals of blocks waiting for a frame:%s", intervals));
    return (pairs > 0) ? real'(total) / real'(pairs) : 0.0;
  endfunction

  // status counts at quiescence
  task automatic check_status();
    ahb_op_t ops[$];
    refresh();
    ops.push_back(master.read_expect(REG_STATUS, {24'b0, 4'd0, 2'b0, master.mirror_enable, 1'b1}));
    ops.push_back(master.read_expect(REG_BLOCKS, model.total_blocks));
    ops.push_back(master.read_expect(REG_TILES, model.total_tiles));
    ops.push_back(master.read_expect(REG_BEATS, epoch_beats));
    ops.push_back(master.read_expect(REG_ERRORS, model.total_errors));
    master.run(ops);
    note($sformatf("status: blocks %0d tiles %0d beats %0d errors %0d", model.total_blocks, model.total_tiles,
                   epoch_beats, model.total_errors));
    if (epoch_beats != model.total_beats) begin
      fail($sformatf("%0d beats written against %0d expected", epoch_beats, model.total_beats));
    end
  endtask

  // block shapes

  // 3 vertices, triangles 0 to 13 over every tile, the rest on tile 0
  function automatic pbc_stimulus long_tile_block();
    pbc_stimulus block;
    block = new("long tile 0");
    add_vertices(block, 3);
    for (int triangle = 0; triangle < MAX_TRIANGLES; triangle++) begin
      if (triangle < 14) begin
        block.triangles.push_back(make_triangle($urandom_range(2), $urandom_range(2), $urandom_range(2), 0, 0, 3, 3));
      end else begin
        block.triangles.push_back(make_triangle($urandom_range(2), $urandom_range(2), $urandom_range(2), 0, 0, 0, 0));
      end
    end
    return block;
  endfunction

  // Lane 0 serves tiles 0 and 8. It gets nine full beats in each pass, and the
  // last triangle, on tile 15, closes the pass with no beat of its own.
  function automatic pbc_stimulus lane_zero_block();
    pbc_stimulus block;
    block = new();
    add_vertices(block, 8);
    for (int triangle = 0; triangle < 9 * TRIPLES_PER_BEAT; triangle++) begin
      block.triangles.push_back(make_triangle($urandom_range(7), $urandom_range(7), $urandom_range(7), 0, 0, 0, 2));
    end
    block.triangles.push_back(make_triangle(0, 1, 2, 3, 3, 3, 3));
    return block;
  endfunction

  // cycles of one pass over a block
  function automatic int pass_length(pbc_stimulus stimulus);
    pbc_block reference;
    reference = new(0);
    reference.vertices = stimulus.vertices;
    reference.triangles = stimulus.triangles;
    reference.expand();
    return (reference.triangle_count > LANES * reference.group_count) ? reference.triangle_count
                                                                      : LANES * reference.group_count;
  endfunction

  // 64 vertices and 40 triangles, four vertices per tile
  function automatic pbc_stimulus group_bound_block();
    pbc_stimulus block;
    block = new();
    add_vertices(block, 64);
    for (int triangle = 0; triangle < 40; triangle++) begin
      int tile;
      int first;
      tile = triangle % TILES;
      first = 4 * tile;
      block.triangles.push_back(make_triangle(first + (triangle / TILES) % 4, first + (triangle / TILES + 1) % 4,
                                              first + 3 - (triangle / TILES) % 2, tile % 4, tile / 4, tile % 4, tile / 4));
    end
    return block;
  endfunction

  // tests

  task automatic test_workload();
    int pairs;
    real interval;
    configure(32'h0010_0000, 1'b1);
    start_writer(100);
    set_stalls(0);
    for (int block = 0; block < 34; block++) begin
      send(lane_bound_block());
    end
    wait_quiescent();
    interval = backed_up_interval(pairs);
    note($sformatf("%0d blocks, %0d intervals measured with the input backed up", start_cycles.size(), pairs));
    if (pairs < 8) begin
      fail($sformatf("only %0d block intervals were measured with the input backed up", pairs));
    end
    $display("FIGURE block_interval_cycles %0.1f", interval);
    if (interval > 256.0) begin
      fail($sformatf("block interval %0.1f cycles exceeds 256", interval));
    end
    check_status();
  endtask

  task automatic test_saturate();
    ahb_op_t ops[$];
    configure(32'h0200_0000, 1'b1);
    start_writer(100);
    set_stalls(0);
    for (int block = 0; block < 20; block++) begin
      send(output_bound_block(16 + 8 * (block % 3), 64));
    end
    measure_idle = 1'b1;

    // frames in use while the input waits
    wait_started(14);
    ops.push_back(master.read_op(REG_STATUS));
    master.run(ops);
    if (ops[0].rdata[7:4] > 4'd8 || ops[0].rdata[1:0] != 2'b10) begin
      fail($sformatf("STATUS 0x%08h under load, expected ENABLED, not IDLE, at most 8 frames", ops[0].rdata));
    end
    wait_quiescent();
    measure_idle = 1'b0;
    note($sformatf("%0d cycles with the input backed up", idle_window));
    if (idle_window < 1000) begin
      fail($sformatf("the input was backed up for only %0d cycles", idle_window));
    end
    $display("FIGURE out_idle_cycles %0d", idle_cycles);
    if (idle_cycles != 0) begin
      string cycles;
      cycles = "";
      foreach (idle_at[index]) begin
        if (index < 12) begin
          cycles = {cycles, $sformatf(" %0d", idle_at[index])};
        end
      end
      fail($sformatf("the output was idle for %0d cycles while the input was backed up, at core cycles%s", idle_cycles,
                     cycles));
    end
    check_status();
  endtask

  // random blocks and status reads under random stalls
  bit status_reader_on = 1'b0;

  task automatic test_random(input int blocks, input int most_vertices, input int most_triangles);
    configure($urandom() & 32'hFFFF_FFE0, 1'b1);
    start_writer(ready_percent);
    set_stalls(stall_percent);
    note($sformatf("stalls %0d%%, writer ready %0d%%", stall_percent, ready_percent));
    for (int block = 0; block < blocks; block++) begin
      pbc_stimulus stimulus;
      stimulus = random_block(most_vertices, most_triangles);
      if ($urandom_range(9) == 0) begin
        stimulus.triangles[$urandom_range(stimulus.triangles.size() - 1)][25:18] = 8'b00_00_11_11;
      end
      send(stimulus);
    end
    status_reader_on = 1'b1;
    fork
      begin
        while (status_reader_on) begin
          logic [31:0] value;
          master.read(8'(4 * $urandom_range(6)), value);
          wait_hclk($urandom_range(20));
        end
      end
    join_none
    wait_quiescent();
    status_reader_on = 1'b0;
    wait_hclk(40);
    check_status();
  endtask

  task automatic test_backpressure();
    configure(32'h0400_0000, 1'b1);
    set_stalls(10);
    for (int block = 0; block < 12; block++) begin
      send(random_block(64, 128));
    end

    // long stops and short bursts of the writer
    writer.hold_low = 1'b0;
    last_progress = core_cycle;
    while (!(input_empty() && !model.receiving() && board.outstanding == 0)) begin
      if (core_cycle - last_progress > 6000) begin
        fail("hang: nothing moved for 6000 core cycles");
        report_pending();
        break;
      end
      writer.ready_percent = 0;
      wait_core($urandom_range(400, 50));
      writer.ready_percent = 100;
      wait_core($urandom_range(40, 1));
      writer.ready_percent = 15;
      wait_core($urandom_range(200, 20));
    end
    writer.ready_percent = 100;
    wait_quiescent();
    check_status();
  endtask

  task automatic test_malformed();
    pbc_stimulus block;
    configure(32'h0600_0000, 1'b1);
    start_writer(80);
    set_stalls(20);

    // inverted boxes and indices at or above V
    block = new("malformed triangles");
    add_vertices(block, 10);
    for (int triangle = 0; triangle < 20; triangle++) begin
      block.triangles.push_back(random_triangle(10));
    end
    block.triangles[2] = make_triangle(1, 2, 3, 2, 0, 1, 3);
    block.triangles[5] = make_triangle(1, 2, 3, 0, 3, 3, 2);
    block.triangles[7] = make_triangle(4, 5, 6, 3, 3, 0, 0);
    block.triangles[9] = make_triangle(0, 10, 2, 1, 1, 2, 2);
    block.triangles[11] = make_triangle(63, 1, 40, 0, 0, 3, 3);
    block.triangles[13] = make_triangle(12, 1, 2, 3, 1, 1, 1);
    send(block);

    // too many vertices
    block = new("70 vertices");
    add_vertices(block, 70);
    for (int triangle = 0; triangle < 30; triangle++) begin
      block.triangles.push_back(random_triangle(64));
    end
    send(block);

    // too many triangles
    block = new("131 triangles");
    add_vertices(block, 20);
    for (int triangle = 0; triangle < 131; triangle++) begin
      block.triangles.push_back(random_triangle(20));
    end
    send(block);

    // the last vertex beat is the one dropped
    block = new("65 vertices, 128 triangles");
    add_vertices(block, 65);
    for (int triangle = 0; triangle < 128; triangle++) begin
      block.triangles.push_back(random_triangle(64));
    end
    send(block);

    block = new("64 vertices, 129 triangles");
    add_vertices(block, 64);
    for (int triangle = 0; triangle < 129; triangle++) begin
      block.triangles.push_back(random_triangle(64));
    end
    send(block);

    // one vertex and an index past it
    block = new("index past one vertex");
    add_vertices(block, 1);
    block.triangles.push_back(make_triangle(0, 5, 0, 2, 2, 2, 2));
    send(block);

    // no triangle touches a tile
    block = new("all boxes inverted");
    add_vertices(block, 6);
    for (int triangle = 0; triangle < 9; triangle++) begin
      block.triangles.push_back(make_triangle(0, 1, 2, 3, 0, 2, 3));
    end
    send(block);

    // both limits at once
    block = new("66 vertices, 130 triangles");
    add_vertices(block, 66);
    for (int triangle = 0; triangle < 130; triangle++) begin
      block.triangles.push_back(random_triangle(64));
    end
    send(block);

    send(random_block(64, 128));
    wait_quiescent();
    note($sformatf("%0d errors expected", model.total_errors));
    check_status();
  endtask

  task automatic test_ahb();
    ahb_op_t ops[$];
    logic [31:0] value;
    refresh();

    // values after reset
    ops.push_back(master.read_expect(REG_CTRL, 32'h0));
    ops.push_back(master.read_expect(REG_OUT_BASE, 32'h0));
    ops.push_back(master.read_expect(REG_STATUS, 32'h1));
    ops.push_back(master.read_expect(REG_BLOCKS, 32'h0));
    ops.push_back(master.read_expect(REG_TILES, 32'h0));
    ops.push_back(master.read_expect(REG_BEATS, 32'h0));
    ops.push_back(master.read_expect(REG_ERRORS, 32'h0));
    master.run(ops);
    note("reset values read");

    // back to back, each read right after a write to it
    ops.delete();
    ops.push_back(master.write_op(REG_CTRL, 32'hFFFF_FFFF));
    ops.push_back(master.read_op(REG_CTRL));
    ops.push_back(master.write_op(REG_OUT_BASE, 32'hABCD_EF7F));
    ops.push_back(master.read_op(REG_OUT_BASE));
    ops.push_back(master.read_op(REG_CTRL));
    ops.push_back(master.write_op(REG_CTRL, 32'hFFFF_FFFE));
    ops.push_back(master.write_op(REG_OUT_BASE, 32'h1234_5660));
    ops.push_back(master.read_op(REG_CTRL));
    ops.push_back(master.read_op(REG_OUT_BASE));
    ops.push_back(master.write_op(REG_OUT_BASE, 32'h0000_0020));
    ops.push_back(master.write_op(REG_OUT_BASE, 32'h0000_0040));
    ops.push_back(master.read_op(REG_OUT_BASE));
    master.run(ops);
    note("back-to-back reads and writes done");

    // read-only registers ignore writes
    refresh();
    ops.delete();
    ops.push_back(master.write_op(REG_STATUS, 32'hFFFF_FFFF));
    ops.push_back(master.write_op(REG_BLOCKS, 32'hFFFF_FFFF));
    ops.push_back(master.write_op(REG_TILES, 32'hFFFF_FFFF));
    ops.push_back(master.write_op(REG_BEATS, 32'hFFFF_FFFF));
    ops.push_back(master.write_op(REG_ERRORS, 32'hFFFF_FFFF));
    ops.push_back(master.read_expect(REG_STATUS, 32'h1));
    ops.push_back(master.read_expect(REG_BLOCKS, 32'h0));
    ops.push_back(master.read_expect(REG_ERRORS, 32'h0));
    master.run(ops);

    // ERROR responses change nothing
    ops.delete();
    ops.push_back(master.read_op(8'h1C));
    ops.push_back(master.read_op(REG_OUT_BASE));
    ops.push_back(master.write_op(8'h20, 32'h1));
    ops.push_back(master.write_op(8'hFC, 32'h1));
    ops.push_back(master.read_op(8'h02));
    ops.push_back(master.write_op(8'h05, 32'hFFFF_FFFF));
    ops.push_back(master.write_op(REG_CTRL, 32'h1, 3'd0));
    ops.push_back(master.write_op(REG_OUT_BASE, 32'hFFFF_FFFF, 3'd1));
    ops.push_back(master.read_op(REG_CTRL, 3'd0));
    ops.push_back(master.read_op(REG_STATUS, 3'd3));
    ops.push_back(master.write_op(REG_CTRL, 32'h1, 3'd2));
    ops.push_back(master.write_op(8'h81, 32'h0));
    ops.push_back(master.read_op(REG_CTRL));
    ops.push_back(master.write_op(REG_CTRL, 32'h0));
    ops.push_back(master.read_op(REG_CTRL));
    ops.push_back(master.read_op(REG_OUT_BASE));
    master.run(ops);
    note($sformatf("%0d transfers, %0d of them answered with ERROR", ahb_check.transfers, ahb_check.errors));

    // idle, busy, sequential and another slave's wait states
    ops.delete();
    ops.push_back(master.idle_op(2'b01, 1'b1));
    ops.push_back(master.idle_op(2'b00, 1'b1));
    ops.push_back(master.write_op(REG_OUT_BASE, 32'h0777_7700));
    ops[2].trans = 2'b11;
    ops.push_back(master.other_op(3));
    ops.push_back(master.read_op(REG_OUT_BASE));
    ops.push_back(master.other_op(1));
    ops.push_back(master.write_op(REG_CTRL, 32'h1));
    ops.push_back(master.other_op(2));
    ops.push_back(master.read_op(8'h40));
    ops.push_back(master.read_op(REG_CTRL));
    master.run(ops);
    model.restart(master.mirror_base);
    note("idle, busy and other-slave phases done");

    // status counts follow traffic
    start_writer(100);
    set_stalls(0);
    for (int block = 0; block < 4; block++) begin
      send(random_block(32, 64));
    end
    for (int read = 0; read < 30; read++) begin
      ops.delete();
      ops.push_back(master.read_op(REG_STATUS));
      ops.push_back(master.read_op(REG_BLOCKS));
      ops.push_back(master.read_op(REG_BEATS));
      master.run(ops);
    end
    wait_quiescent();
    check_status();

    // reading every register in one burst
    ops.delete();
    for (int offset = 0; offset <= 8'h18; offset += 4) begin
      ops.push_back(master.read_op(8'(offset)));
    end
    master.run(ops);
    master.read(REG_BEATS, value);
    if (value != epoch_beats) begin
      fail($sformatf("BEATS read 0x%08h, expected 0x%08h", value, epoch_beats));
    end
  endtask

  task automatic test_core_reset();
    ahb_op_t ops[$];
    logic [31:0] value;
    int started;
    configure(32'h0123_4560, 1'b1);
    start_writer(80);
    set_stalls(0);
    for (int block = 0; block < 10; block++) begin
      send(random_block(40, 80));
    end

    // in the middle of a block's input, with beats offered in every cycle
    wait_started(3);
    wait_core($urandom_range(30, 2));
    fork
      pulse_core_reset(12);
      begin
        wait_hclk(2);
        master.read(REG_BLOCKS, value);
      end
    join
    ops.delete();
    ops.push_back(master.read_op(REG_STATUS));
    ops.push_back(master.read_op(REG_CTRL));
    ops.push_back(master.read_op(REG_OUT_BASE));
    master.run(ops);

    // while the output drains
    last_progress = core_cycle;
    while (!input_empty() || model.receiving()) begin
      @(posedge core_clk);
      if (core_cycle - last_progress > 6000) begin
        fail("hang: the input stopped before the second reset");
        report_pending();
        break;
      end
    end
    wait_core(20);
    note($sformatf("%0d beats unwritten at the second reset", board.outstanding));
    pulse_core_reset(5);

    // a block offered in the first cycle after the reset
    for (int block = 0; block < 4; block++) begin
      send(random_block(64, 128));
    end
    wait_started(2);
    wait_core($urandom_range(100, 10));
    pulse_core_reset(30);
    send(random_block(8, 8));
    wait_quiescent();
    check_status();

    // a one-cycle reset while records stream to every lane
    started = model.blocks_started;
    for (int block = 0; block < 4; block++) begin
      send(lane_bound_block());
    end
    wait_started(started + 3);
    wait_core($urandom_range(100, 20));
    pulse_short_core_reset();
    for (int block = 0; block < 3; block++) begin
      send(lane_bound_block());
    end
    wait_quiescent();
    check_status();
  endtask

  // Stop the input in the middle of the block that starts next.
  task automatic freeze_in_block(input int count);
    wait_started(count);
    freeze_input(1'b1);
    hold_blocks(1'b1);
  endtask

  // An OUT_BASE write that no block start can race.
  task automatic write_base(input logic [31:0] base);
    hold_blocks(1'b1);
    master.write(REG_OUT_BASE, base);
    model.restart(base[31:5]);
    settle();
    hold_blocks(1'b0);
  endtask

  task automatic release_input();
    freeze_input(1'b0);
    hold_blocks(1'b0);
  endtask

  // Copy $realtime to a variable before scaling it. Verilator truncates it to
  // whole ns when it is used directly in an expression.
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // Stop at a falling hclk edge from which a one-write run sends the
  // configuration late enough in a core_clk period that the core captures it
  // only after the next hclk edge. The send edge is the third rising edge of
  // the run, one after its data phase ends. Both edges are kept 50 ps clear
  // so that no two clocks meet in one time step.
  task automatic align_send_late();
    longint rise_ps;
    longint send_ps;
    int period_ps;
    int first_edge_ps;
    period_ps = core_low_ps + core_high_ps;
    @(posedge core_clk);
    rise_ps = now_ps();
    for (int cycle = 0; cycle < 400; cycle++) begin
      @(negedge hclk);
      send_ps = now_ps() + 5 * HCLK_HALF_PS;
      first_edge_ps = period_ps - int'((send_ps - rise_ps) % period_ps);
      if (first_edge_ps + 2 * period_ps > 2 * HCLK_HALF_PS + 50 && first_edge_ps < period_ps - 50) begin
        note($sformatf("send edge %0d ps before a core edge, capture %0d ps after the next hclk edge",
                       first_edge_ps, first_edge_ps + 2 * period_ps - 2 * HCLK_HALF_PS));
        return;
      end
    end
    fail("no hclk edge within 400 cycles puts the core's capture after the reset edge");
  endtask

  // hresetn after two writes, after three, at a write's send edge, and one
  // cycle after the send edge while the core captures
  task automatic test_hresetn();
    logic [31:0] bases[4];
    bases[0] = 32'h0555_5540;
    bases[1] = 32'h02AA_AAA0;
    bases[2] = 32'h0777_0000;
    bases[3] = 32'h0444_4460;
    configure(32'h0300_0000, 1'b1);
    start_writer(90);
    set_stalls(5);
    for (int variant = 0; variant < 4; variant++) begin
      ahb_op_t ops[$];
      int started;
      note($sformatf("hresetn variant %0d", variant));

      // blocks in flight and one half received
      started = model.blocks_started;
      for (int block = 0; block < 3; block++) begin
        send(random_block(32, 64));
      end
      send(output_bound_block(48, 100));
      freeze_in_block(started + 4);

      // configuration writes
      ops.push_back(master.write_op(REG_OUT_BASE, bases[variant]));
      if (variant == 1) begin
        ops.push_back(master.write_op(REG_OUT_BASE, bases[variant] + 32'h100));
      end
      if (variant < 2) begin
        ops.push_back(master.write_op(REG_CTRL, 32'h1));
      end
      if (variant == 3) begin
        align_send_late();
      end
      master.run(ops, variant == 3);
      model.restart(master.mirror_base);
      if (variant < 2) begin
        settle();
      end

      // Let the send edge pass, so that the reset edge meets the request in
      // the core's synchronizer. The core can hold either configuration.
      if (variant == 3) begin
        wait_hclk(1);
      end

      // transfers while hresetn is low are not taken
      hresetn = 1'b0;
      note("hresetn asserted");
      ops.delete();
      ops.push_back(master.write_op(REG_CTRL, 32'h1));
      ops.push_back(master.write_op(REG_OUT_BASE, 32'h0123_4500));
      master.run(ops, 1'b1);
      wait_hclk(variant);
      hresetn = 1'b1;
      master.clear_mirror();
      model.restart('0);
      note("hresetn released");

      // an access in the first cycle after the reset
      ops.delete();
      if (variant == 1) begin
        ops.push_back(master.write_op(REG_OUT_BASE, 32'h0666_6600));
        ops.push_back(master.read_op(REG_OUT_BASE));
        ops.push_back(master.read_op(REG_CTRL));
      end else begin
        // A refresh needs a new request through the synchronizer, so the
        // copies still read 0 in the first two cycles.
        ops.push_back(master.read_expect(REG_BLOCKS, 32'h0));
        ops.push_back(master.read_expect(REG_STATUS, 32'h0));
        ops.push_back(master.read_op(REG_CTRL));
        ops.push_back(master.read_op(REG_OUT_BASE));
      end
      master.run(ops, 1'b1);
      model.restart(master.mirror_base);

      // the half-received block completes, and no new block starts
      freeze_input(1'b0);
      settle();
      send(random_block(16, 32));
      hold_blocks(1'b0);
      expect_no_start(300, "after a register file reset cleared ENABLE");
      refresh();
      ops.delete();
      ops.push_back(master.read_op(REG_STATUS));
      master.run(ops);
      if (ops[0].rdata[1] !== 1'b0) begin
        fail($sformatf("STATUS 0x%08h shows ENABLED after the register file reset", ops[0].rdata));
      end

      // enable only; the next block starts at the reset or written base
      master.write(REG_CTRL, 32'h1);
      wait_quiescent();
    end
    check_status();
  endtask

  // configuration writes while blocks are in flight
  task automatic test_restart();
    ahb_op_t ops[$];
    int started;
    configure(32'h0040_0000, 1'b1);
    start_writer(80);
    set_stalls(10);

    // an OUT_BASE write in a half-received block
    send(random_block(48, 100));
    send(random_block(48, 100));
    send(output_bound_block(32, 64));
    freeze_in_block(3);
    master.write(REG_OUT_BASE, 32'h0050_0000);
    model.restart(master.mirror_base);
    settle();
    release_input();
    send(random_block(48, 100));
    send(output_bound_block(24, 80));
    note("OUT_BASE written in a half-received block");

    // the same OUT_BASE again restarts at it
    freeze_in_block(5);
    master.write(REG_OUT_BASE, 32'h0050_0000);
    model.restart(master.mirror_base);
    settle();
    release_input();
    send(random_block(48, 100));
    send(output_bound_block(40, 90));
    note("the same OUT_BASE written again");

    // CTRL cleared and set does not move the address
    freeze_in_block(7);
    ops.push_back(master.write_op(REG_CTRL, 32'h0));
    ops.push_back(master.write_op(REG_CTRL, 32'h1));
    master.run(ops);
    settle();
    release_input();
    send(random_block(48, 100));
    note("CTRL cleared and set in a half-received block");

    // CTRL cleared holds new blocks back
    wait_started(8);
    hold_blocks(1'b1);
    master.write(REG_CTRL, 32'h0);
    settle();
    send(random_block(48, 100));
    hold_blocks(1'b0);
    expect_no_start(300, "with CTRL.ENABLE cleared");
    master.write(REG_CTRL, 32'h1);
    wait_started(9);
    note("CTRL cleared held a block back");

    // the address wraps
    wait_quiescent();
    write_base(32'hFFFF_FF80);
    send(output_bound_block(20, 40));
    send(random_block(64, 128));
    wait_quiescent();
    note("the address wrapped");

    // CTRL cleared while blocks are offered
    started = model.blocks_started;
    for (int block = 0; block < 6; block++) begin
      send(random_block(32, 64));
    end
    wait_started(started + 2);
    master.write(REG_CTRL, 32'h0);
    settle();
    expect_no_start(300, "after CTRL.ENABLE was cleared in traffic");
    master.write(REG_CTRL, 32'h1);
    wait_quiescent();
    check_status();
  endtask

  // single and odd-sized blocks, pass length and stale remap entries
  task automatic test_shapes();
    pbc_stimulus block;
    int pairs;
    real interval;
    int pass_cycles;
    configure(32'h0000_1000, 1'b1);
    start_writer(100);
    set_stalls(0);

    // one vertex and one triangle alone
    block = new("1 vertex 1 triangle");
    add_vertices(block, 1);
    block.triangles.push_back(make_triangle(0, 0, 0, 1, 1, 1, 1));
    send(block);
    wait_quiescent();
    note("one-triangle block written");

    // passes of 64 vertices and 40 triangles back to back
    start_cycles.delete();
    start_backed_up.delete();
    for (int count = 0; count < 26; count++) begin
      send(group_bound_block());
    end
    wait_quiescent();
    interval = backed_up_interval(pairs);
    pass_cycles = pass_length(group_bound_block());
    note($sformatf("64 vertices and 40 triangles: block interval %0.1f cycles over %0d intervals, pass length %0d",
                   interval, pairs, pass_cycles));
    if (pairs < 4) begin
      fail($sformatf("only %0d block intervals were measured with the input backed up", pairs));
    end
    if (interval > real'(PASSES * pass_cycles)) begin
      fail($sformatf("block interval %0.1f cycles exceeds %0d passes of %0d cycles", interval, PASSES, pass_cycles));
    end

    // every slot kept, then slot 40 named in a block of 8 vertices
    block = new("64 vertices kept");
    add_vertices(block, 64);
    for (int triangle = 0; triangle < 22; triangle++) begin
      block.triangles.push_back(make_triangle(3 * triangle % 64, (3 * triangle + 1) % 64, (3 * triangle + 2) % 64,
                                              triangle % 4, 0, triangle % 4, 3));
    end
    send(block);
    block = new("slot 40 in 8 vertices");
    add_vertices(block, 8);
    block.triangles.push_back(make_triangle(2, 3, 4, 0, 0, 1, 1));
    block.triangles.push_back(make_triangle(0, 1, 40, 3, 3, 3, 3));
    block.triangles.push_back(make_triangle(5, 6, 7, 2, 0, 3, 0));
    check_lone_triple(block);
    send(block);

    // the traffic ends on an odd number of header and vertex beats
    block = new("odd FIFO beats");
    add_vertices(block, 5);
    block.triangles.push_back(make_triangle(0, 1, 2, 0, 0, 0, 0));
    block.triangles.push_back(make_triangle(2, 3, 4, 2, 2, 3, 3));
    send(block);
    wait_quiescent();
    check_status();
  endtask

  // The reference record of the lone triangle in tile 15 holds (0, 1, 2).
  function automatic void check_lone_triple(pbc_stimulus stimulus);
    pbc_block reference;
    bit found;
    reference = new(0);
    reference.vertices = stimulus.vertices;
    reference.triangles = stimulus.triangles;
    reference.expand();
    found = 1'b0;
    foreach (reference.beats[beat]) begin
      beat_data_t data;
      data = reference.beats[beat].data;
      if (data[255:64] == '0 && data[35:32] == 4'd15 && beat + 1 < reference.beats.size()) begin
        data = reference.beats[beat + 1].data;
        found = data[255:252] == 4'd1 && data[17:0] == {6'd2, 6'd1, 6'd0} && data[251:18] == '0;
      end
    end
    if (!found) begin
      fail("the reference model does not give the triple (0, 1, 2) for the lone triangle of tile 15");
    end
  endfunction

  // every frame full while lanes are the bottleneck
  task automatic test_frames();
    ahb_op_t ops[$];
    configure(32'h0700_0000, 1'b1);
    set_stalls(0);
    for (int block = 0; block < 22; block++) begin
      if (block == 0 || block == 9 || block == 17) begin
        send(long_tile_block());
      end else begin
        send(lane_bound_block());
      end
    end

    // fill the frames with the writer stopped
    writer.hold_low = 1'b1;
    wait_started(8);
    wait_core(300);
    refresh();
    ops.push_back(master.read_expect(REG_STATUS, 32'h0000_0082));
    master.run(ops);
    if (model.blocks_started != 8) begin
      fail($sformatf("%0d blocks taken with the writer stopped, expected 8", model.blocks_started));
    end
    start_writer(100);
    wait_quiescent();
    check_status();

    // A slow writer keeps lane 0's two beats waiting, so the entry that closes
    // each pass arrives behind one of them.
    note("lane 0 passes ending behind waiting beats");
    start_writer(4);
    for (int block = 0; block < 3; block++) begin
      send(lane_zero_block());
    end
    wait_quiescent();
    start_writer(100);
    check_status();
  endtask

  // Walk a one and then a zero through the 16 feedthrough inputs, between
  // all-low and all-high words, and check the outputs after every step. The
  // steps are 0.15 to 2 ns apart, so they land anywhere in both clocks'
  // periods, and the first one is taken at once.
  task automatic walk_feedthroughs(input string when);
    logic [15:0] words[$];
    logic [15:0] earlier;
    logic [15:0] outputs;
    logic [15:0] rose;
    logic [15:0] fell;
    words = '{16'h0000, 16'hFFFF, 16'h0000};
    for (int place = 0; place < 16; place++) begin
      words.push_back(16'h0001 << place);
    end
    words.push_back(16'h0000);
    words.push_back(16'hFFFF);
    for (int place = 0; place < 16; place++) begin
      words.push_back(~(16'h0001 << place));
    end
    words.push_back(16'hFFFF);
    words.push_back(16'h5555);
    words.push_back(16'hAAAA);

    feedthrough_by_test = 1'b1;
    rose = '0;
    fell = '0;
    foreach (words[index]) begin
      earlier = {mon_ctrl_out, mon_status_out};
      {mon_ctrl_in, mon_status_in} = words[index];
      #($urandom_range(2000, 150) * 1ps);
      outputs = {mon_ctrl_out, mon_status_out};
      if (outputs !== words[index]) begin
        fail($sformatf("feedthrough %s: word 0x%04h gave mon_ctrl_out 0x%02h and mon_status_out 0x%02h", when,
                       words[index], mon_ctrl_out, mon_status_out));
      end
      rose |= outputs & ~earlier;
      fell |= ~outputs & earlier;
    end
    if (rose !== 16'hFFFF || fell !== 16'hFFFF) begin
      fail($sformatf("feedthrough %s: outputs rose 0x%04h and fell 0x%04h, not every bit both ways", when, rose, fell));
    end
    note($sformatf("feedthrough %s: %0d words, every output followed", when, words.size()));
  endtask

  // Shift with the unit idle. In the RTL the clock gates open and the
  // registers load their functional inputs, which leaves counters that no
  // traffic moves away from their idle values. The writer is held and the
  // port checks are off, because the outputs mean nothing until both resets.
  task automatic shift_idle(input int cycles);
    writer.hold_low = 1'b1;
    checks_on = 1'b0;
    @(negedge core_clk);
    scan_en = 1'b1;
    note($sformatf("scan_en raised for %0d core cycles", cycles));
    wait_core(cycles);
    @(negedge core_clk);
    scan_en = 1'b0;
    note("scan_en lowered");
  endtask

  // Both resets after a shift, hresetn first and then core_rst_n alone,
  // each asserted and released between clock edges.
  task automatic reset_after_shift(input int core_cycles);
    @(negedge hclk);
    hresetn = 1'b0;
    wait_hclk(4);
    hresetn = 1'b1;
    master.clear_mirror();
    model.restart('0);
    note("hresetn pulsed");
    wait_core(8);
    #($urandom_range(core_low_ps + core_high_ps - 2, 1) * 1ps);
    core_rst_n = 1'b0;
    note($sformatf("core_rst_n asserted at core cycle %0d", core_cycle));
    wait_core(core_cycles);
    #($urandom_range(core_low_ps + core_high_ps - 2, 1) * 1ps);
    core_rst_n = 1'b1;
    model.core_reset('0);
    board.flush();
    written_before_epoch = board.blocks_written;
    epoch_beats = 0;
    note($sformatf("core_rst_n released at core cycle %0d", core_cycle));
    wait_core(8);
    checks_on = 1'b1;
  endtask

  // feedthroughs in traffic, through each reset and in shift
  task automatic test_feedthrough();
    configure(32'h0210_0000, 1'b1);
    start_writer(70);
    set_stalls(20);
    for (int block = 0; block < 12; block++) begin
      send(random_block(64, 128));
    end

    // in traffic
    wait_started(2);
    for (int walk = 0; walk < 4; walk++) begin
      walk_feedthroughs($sformatf("in traffic, walk %0d", walk));
      wait_core($urandom_range(400, 50));
    end

    // through a core reset in traffic, with a step at the release
    fork
      pulse_core_reset(120);
      begin
        wait (core_rst_n === 1'b0);
        walk_feedthroughs("with core_rst_n asserted");
        wait (core_rst_n === 1'b1);
        walk_feedthroughs("as core_rst_n releases");
      end
    join
    for (int block = 0; block < 4; block++) begin
      send(random_block(64, 128));
    end
    wait_quiescent();
    check_status();

    // through a register file reset, with a step at the release
    @(negedge hclk);
    hresetn = 1'b0;
    fork
      walk_feedthroughs("with hresetn asserted");
      wait_hclk(4);
    join
    @(negedge hclk);
    hresetn = 1'b1;
    master.clear_mirror();
    model.restart('0);
    walk_feedthroughs("as hresetn releases");
    configure(32'h0230_0000, 1'b1);
    for (int block = 0; block < 4; block++) begin
      send(random_block(64, 128));
    end
    wait_quiescent();
    check_status();

    // in shift, with a step as scan_en rises and falls
    writer.hold_low = 1'b1;
    checks_on = 1'b0;
    @(negedge core_clk);
    scan_en = 1'b1;
    walk_feedthroughs("with scan_en 1");
    scan_en = 1'b0;
    walk_feedthroughs("as scan_en falls");

    // and through both resets at once
    @(negedge core_clk);
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    walk_feedthroughs("with both resets asserted");
    @(negedge hclk);
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    walk_feedthroughs("as both resets release");
    master.clear_mirror();
    model.restart('0);
    model.core_reset('0);
    board.flush();
    written_before_epoch = board.blocks_written;
    epoch_beats = 0;
    wait_core(8);
    checks_on = 1'b1;

    // the core works after the shift
    configure(32'h0250_0000, 1'b1);
    start_writer(70);
    for (int block = 0; block < 4; block++) begin
      send(random_block(64, 128));
    end
    wait_quiescent();
    check_status();
    feedthrough_by_test = 1'b0;
  endtask

  // A core reset must reach the prefix-sum walker's counters while the unit
  // is idle and their clock gate is closed. Traffic always leaves them at 0,
  // so a shift moves them first, by a cycle count that is no multiple of the
  // eight groups of a keep word.
  task automatic test_walker_reset();
    configure(32'h0088_0000, 1'b1);
    start_writer(100);
    set_stalls(0);
    for (int block = 0; block < 6; block++) begin
      send(random_block(64, 128));
    end
    wait_quiescent();
    check_status();

    // shift, then reset with the walker idle
    shift_idle(13);
    wait_core(40);
    reset_after_shift(6);

    // blocks of one to eight groups, some on every tile
    configure(32'h0099_0000, 1'b1);
    start_writer(100);
    send(random_block(8, 16));
    send(group_bound_block());
    for (int block = 0; block < 6; block++) begin
      send(random_block(64, 128));
    end
    send(lane_bound_block());
    wait_quiescent();
    check_status();
  endtask

  // Triangles on rows 1 and 3 alone fall on lanes 4 to 7 in both passes, so
  // only the second index bus carries beats. The boxes span one to four
  // tiles of a row, so that the lanes fill beats together or apart.
  function automatic pbc_stimulus column_one_block(int vertex_count, int triangle_count);
    pbc_stimulus block;
    block = new();
    add_vertices(block, vertex_count);
    for (int triangle = 0; triangle < triangle_count; triangle++) begin
      int row;
      int first;
      int last;
      row = (triangle % 2 == 0) ? 1 : 3;
      first = $urandom_range(3);
      last = ($urandom_range(1) == 0) ? 3 : $urandom_range(3, first);
      if (triangle % 3 == 0) begin
        first = 0;
      end
      block.triangles.push_back(make_triangle($urandom_range(vertex_count - 1), $urandom_range(vertex_count - 1),
                                              $urandom_range(vertex_count - 1), first, row, last, row));
    end
    return block;
  endfunction

  // the second index bus alone, and so the arbiter's third request twice in a row
  task automatic test_one_column();
    configure(32'h0310_0000, 1'b1);
    start_writer(100);
    set_stalls(0);
    for (int block = 0; block < 8; block++) begin
      send(column_one_block($urandom_range(8, 1), $urandom_range(128, 28)));
    end
    wait_quiescent();
    check_status();
  endtask

  // random traffic with the writer ready in one cycle of ten and the input
  // stalled in three of ten, on a seed of its own
  task automatic test_slow_writer();
    int slow_seed;
    slow_seed = 101;
    void'($value$plusargs("slow_seed=%d", slow_seed));
    void'($urandom(slow_seed));
    stall_percent = 30;
    ready_percent = 10;
    note($sformatf("slow writer, seed %0d", slow_seed));
    test_random(40, 64, 128);
  endtask

  // BEATS as the bench counted it at each of the last 64 falling hclk edges
  localparam int BEAT_HISTORY = 64;
  int unsigned beats_at_hclk[BEAT_HISTORY];
  longint hclk_count = 0;
  longint release_hclk = 0;

  always @(negedge hclk) begin
    beats_at_hclk[hclk_count % BEAT_HISTORY] = epoch_beats;
    hclk_count++;
  end

  // hresetn low at one rising hclk edge, released at the falling edge after it
  task automatic pulse_hresetn(input bit aligned = 1'b0);
    if (!aligned) begin
      @(negedge hclk);
    end
    hresetn = 1'b0;
    @(negedge hclk);
    hresetn = 1'b1;
    release_hclk = hclk_count;
    master.clear_mirror();
  endtask

  // One vertex and one triangle, so that the first beat on each stream is its last.
  function automatic pbc_stimulus single_block();
    pbc_stimulus block;
    block = new();
    add_vertices(block, 1);
    block.triangles.push_back(random_triangle(1));
    return block;
  endfunction

  // Let a held block go at a falling core_clk edge, so that both first beats
  // are valid from the rising edge after the given number of cycles.
  task automatic offer_held_block(input int cycles);
    wait_core(cycles);
    @(negedge core_clk);
    hold_blocks(1'b0);
  endtask

  localparam int RACE_OFFSETS = 40;
  localparam int RACE_SWEEPS = 2;
  localparam int RACE_WINDOW = 40;
  localparam int PHASE_WINDOW_PS = 60;
  localparam logic [31:0] RACE_BASE = 32'h0004_0000;
  localparam logic [31:0] RACE_BASE_A = 32'h0990_0000;
  localparam logic [31:0] RACE_BASE_B = 32'h09A0_0000;

  // Stop at a falling hclk edge that comes phase_ps to phase_ps + 60 ps after
  // a rising core_clk edge. Every point of a sweep starts at the same phase,
  // so that the capture falls at the same offset each time and one offset
  // meets it exactly.
  task automatic align_hclk_phase(input int phase_ps);
    int period_ps;
    period_ps = core_low_ps + core_high_ps;
    for (int cycle = 0; cycle < 400; cycle++) begin
      int phase;
      @(negedge hclk);
      phase = int'((now_ps() - longint'(core_low_ps)) % longint'(period_ps));
      if (phase >= phase_ps && phase < phase_ps + PHASE_WINDOW_PS) begin
        return;
      end
    end
    fail($sformatf("no falling hclk edge within 400 cycles comes %0d ps after a rising core_clk edge", phase_ps));
  endtask

  // A sweep must see blocks taken ahead of the clear and blocks held back by
  // it, or it never crossed the capture.
  function automatic void check_sweep(string label, int taken, int held);
    note($sformatf("%s: %0d blocks taken before ENABLE was cleared, %0d held until it was written", label, taken, held));
    if (taken == 0 || held == 0) begin
      fail($sformatf("%s: the offsets did not cross the capture that clears ENABLE", label));
    end
  endfunction

  // Sweep the offset at which a held block is offered after a configuration
  // that clears ENABLE, sent by a register file reset or by writes of CTRL = 1,
  // CTRL = 0 and OUT_BASE in successive cycles while a restart is pending. A
  // block taken before ENABLE is written again follows the previous one or
  // takes the restart pending before the clear, and a block held back starts
  // at the OUT_BASE written after it.
  task automatic race_sweeps(input string cause, input bit by_writes);
    string cause_event;
    cause_event = "release";
    if (by_writes) begin
      cause_event = "writes";
    end
    for (int sweep = 0; sweep < RACE_SWEEPS; sweep++) begin
      int taken;
      int held;
      int phase_ps;
      string label;
      phase_ps = $urandom_range(core_low_ps + core_high_ps - PHASE_WINDOW_PS - 100, 100);
      label = $sformatf("%s sweep %0d", cause, sweep);
      note($sformatf("%s: every point starts %0d to %0d ps after a rising core_clk edge", label, phase_ps,
                     phase_ps + PHASE_WINDOW_PS));
      taken = 0;
      held = 0;
      for (int offset = 0; offset < RACE_OFFSETS; offset++) begin
        int started;
        int failed_before;
        longint origin;
        failed_before = failures;
        started = model.blocks_started;
        hold_blocks(1'b1);
        send(single_block());

        // clear ENABLE
        if (by_writes) begin
          ahb_op_t ops[$];
          master.write(REG_OUT_BASE, RACE_BASE_A);
          model.restart(RACE_BASE_A[31:5]);
          settle();
          ops.push_back(master.write_op(REG_CTRL, 32'h1));
          ops.push_back(master.write_op(REG_CTRL, 32'h0));
          ops.push_back(master.write_op(REG_OUT_BASE, RACE_BASE_B));
          align_hclk_phase(phase_ps);
          master.run(ops, 1'b1);
        end else begin
          align_hclk_phase(phase_ps);
          pulse_hresetn(1'b1);
        end
        origin = core_cycle;

        // offer the block and see whether it was taken
        offer_held_block(offset);
        wait_core(RACE_WINDOW);
        if (model.blocks_started > started) begin
          taken++;
          note($sformatf("%s, offset %0d: taken %0d cycles after the %s", label, offset, start_cycles[$] - origin,
                         cause_event));
        end else begin
          held++;
          note($sformatf("%s, offset %0d: held", label, offset));
        end

        // enable again
        if (by_writes) begin
          model.restart(RACE_BASE_B[31:5]);
          master.write(REG_CTRL, 32'h1);
        end else begin
          configure(RACE_BASE, 1'b1);
        end
        wait_quiescent(6000, 20);

        // The addresses that follow a misplaced block are wrong too, so the
        // case stops at its first failure.
        if (failures > failed_before) begin
          note($sformatf("%s, offset %0d: the block was misplaced, and the rest of the sweeps are skipped", label,
                         offset));
          board.flush();
          return;
        end
      end
      check_sweep(label, taken, held);
    end
  endtask

  task automatic test_capture_race();
    configure(RACE_BASE, 1'b1);
    start_writer(100);
    set_stalls(0);
    send(single_block());
    wait_quiescent();
    race_sweeps("hresetn", 1'b0);
    race_sweeps("write", 1'b1);
    check_status();
  endtask

  localparam int HRESETN_PULSES = 60;
  localparam logic [31:0] PULSE_BASE = 32'h0100_0000;
  localparam logic [31:0] PULSE_BASE_STEP = 32'h0010_0000;

  // BLOCKS, TILES and BEATS as last read, and whether a read since the last
  // hresetn has shown the running count
  logic [31:0] count_floor[3] = '{0, 0, 0};
  bit count_shown[3] = '{0, 0, 0};

  // Read the status registers in traffic. The core's counts never go back
  // while it is not reset, so a copy is either the 0 left by hresetn before
  // the first refresh, or at least the last count read. No copy is ahead of
  // the bench's own count.
  task automatic check_status_copies();
    ahb_op_t ops[$];
    logic [31:0] bound[3];
    string names[3];
    names = '{"BLOCKS", "TILES", "BEATS"};
    ops.push_back(master.read_op(REG_BLOCKS));
    ops.push_back(master.read_op(REG_TILES));
    ops.push_back(master.read_op(REG_BEATS));
    ops.push_back(master.read_op(REG_STATUS));
    ops.push_back(master.read_op(REG_ERRORS));
    master.run(ops);
    bound = '{model.total_blocks, model.total_tiles, epoch_beats};

    // The BEATS read ended two cycles before the last one. From the first
    // refresh after hresetn, which comes within 32 cycles of the release, its
    // copy is at most 32 cycles old. Two more cycles are allowed because the
    // history is sampled at falling edges.
    if (hclk_count > 36 && (ops[2].rdata != 0 || hclk_count - release_hclk >= 36)) begin
      int unsigned oldest;
      oldest = beats_at_hclk[(hclk_count - 2 - 34) % BEAT_HISTORY];
      if (ops[2].rdata < oldest) begin
        fail($sformatf("BEATS read %0d, %0d hclk cycles after hresetn rose, when 34 cycles earlier %0d beats had moved",
                       ops[2].rdata, hclk_count - 2 - release_hclk, oldest));
      end
    end

    // running counts
    for (int count = 0; count < 3; count++) begin
      logic [31:0] value;
      value = ops[count].rdata;
      if (value == 0 && !count_shown[count]) begin
        continue;
      end
      if (value < count_floor[count]) begin
        fail($sformatf("%s read %0d after %0d", names[count], value, count_floor[count]));
      end
      if (value > bound[count]) begin
        fail($sformatf("%s read %0d, more than the %0d counted by the bench", names[count], value, bound[count]));
      end
      count_floor[count] = value;
      count_shown[count] = 1'b1;
    end

    // STATUS and ERRORS
    if (ops[3].rdata[31:8] != '0 || ops[3].rdata[3:2] != '0 || ops[3].rdata[7:4] > 4'd8) begin
      fail($sformatf("STATUS read 0x%08h", ops[3].rdata));
    end
    if (ops[4].rdata > model.total_errors) begin
      fail($sformatf("ERRORS read %0d, more than the %0d counted by the bench", ops[4].rdata, model.total_errors));
    end
  endtask

  // block feeder on
  bit feeding = 1'b0;

  // hresetn alone, pulsed some 300 ns apart while blocks stream and the core's
  // counts move in nearly every cycle
  task automatic test_hresetn_pulses();
    int reads;
    configure(PULSE_BASE, 1'b1);
    start_writer(100);
    set_stalls(0);
    count_shown = '{0, 0, 0};
    feeding = 1'b1;
    fork
      begin
        while (feeding) begin
          if (vertex_source.depth() < 120 && triangle_source.depth() < 240) begin
            send(random_block(32, 64));
          end
          wait_core(8);
        end
      end
    join_none
    wait_started(4);

    reads = 0;
    for (int pulse = 0; pulse < HRESETN_PULSES; pulse++) begin
      ahb_op_t ops[$];
      longint due_ps;
      due_ps = now_ps() + longint'($urandom_range(350000, 250000));
      pulse_hresetn();
      count_shown = '{0, 0, 0};

      // A refresh needs a new request through the synchronizer, so the
      // copies still read 0 in the first two cycles.
      ops.push_back(master.read_expect(REG_BEATS, 32'h0));
      ops.push_back(master.read_expect(REG_STATUS, 32'h0));
      master.run(ops, 1'b1);

      // enable again once the core holds the cleared configuration
      settle();
      configure(PULSE_BASE + (pulse + 1) * PULSE_BASE_STEP, 1'b1);

      // read in traffic until the next pulse is due
      while (now_ps() + 40000 < due_ps) begin
        wait_hclk($urandom_range(16, 2));
        check_status_copies();
        reads++;
      end
      if (now_ps() < due_ps) begin
        #((due_ps - now_ps()) * 1ps);
      end
      if (pulse % 10 == 9) begin
        note($sformatf("%0d hresetn pulses, %0d status reads", pulse + 1, reads));
      end
    end
    note($sformatf("%0d hresetn pulses, %0d status reads in traffic, %0d blocks taken", HRESETN_PULSES, reads,
                   model.blocks_started));
    feeding = 1'b0;
    wait_core(16);
    wait_quiescent();
    check_status();
  endtask

  localparam int CORE_PULSES = 24;

  // register writer on
  bit writing = 1'b0;

  // core_rst_n pulsed while CTRL and OUT_BASE writes flow. The core must end
  // with the last values written.
  task automatic test_core_reset_writes();
    int writes;
    configure(32'h0500_0000, 1'b1);
    start_writer(100);
    set_stalls(0);
    send(random_block(16, 32));
    wait_quiescent();

    writes = 0;
    writing = 1'b1;
    fork
      begin
        while (writing) begin
          ahb_op_t ops[$];
          for (int write = $urandom_range(4, 1); write > 0; write--) begin
            if ($urandom_range(1) == 0) begin
              ops.push_back(master.write_op(REG_CTRL, {31'b0, 1'($urandom_range(1))}));
            end else begin
              ops.push_back(master.write_op(REG_OUT_BASE, $urandom() & 32'h07FF_FFE0));
            end
          end
          master.run(ops);
          writes += ops.size();
          wait_hclk($urandom_range(12));
        end
      end
      begin
        for (int pulse = 0; pulse < CORE_PULSES; pulse++) begin
          wait_core($urandom_range(120, 10));

          // Low for more than two periods, between edges.
          #($urandom_range(core_low_ps + core_high_ps - 2, 1) * 1ps);
          core_rst_n = 1'b0;
          wait_core($urandom_range(8, 3));
          #($urandom_range(core_low_ps + core_high_ps - 2, 1) * 1ps);
          core_rst_n = 1'b1;
        end
        wait_core($urandom_range(60));
        writing = 1'b0;
      end
    join
    model.core_reset(master.mirror_base);
    board.flush();
    written_before_epoch = board.blocks_written;
    epoch_beats = 0;
    note($sformatf("%0d core resets with %0d writes, last CTRL %0d and OUT_BASE 0x%08h", CORE_PULSES, writes,
                   master.mirror_enable, {master.mirror_base, 5'b0}));

    // the last values written, ENABLED included
    settle();
    master.check_read(REG_CTRL, {31'b0, master.mirror_enable});
    master.check_read(REG_OUT_BASE, {master.mirror_base, 5'b0});
    check_status();

    // the first block starts at the last OUT_BASE
    if (!master.mirror_enable) begin
      master.write(REG_CTRL, 32'h1);
    end
    for (int block = 0; block < 3; block++) begin
      send(random_block(32, 64));
    end
    wait_quiescent();
    check_status();
  endtask

  task automatic run_test(input string name);
    note($sformatf("test %s", name));
    case (name)
      "workload": test_workload();
      "saturate": test_saturate();
      "random": test_random(40, 64, 128);
      "backpressure": test_backpressure();
      "malformed": test_malformed();
      "ahb": test_ahb();
      "core_reset": test_core_reset();
      "hresetn": test_hresetn();
      "restart": test_restart();
      "shapes": test_shapes();
      "frames": test_frames();
      "feedthrough": test_feedthrough();
      "walker_reset": test_walker_reset();
      "slow_writer": test_slow_writer();
      "one_column": test_one_column();
      "capture_race": test_capture_race();
      "hresetn_pulses": test_hresetn_pulses();
      "core_reset_writes": test_core_reset_writes();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // The feedthroughs must have moved every bit both ways in the run.
  function automatic void check_feedthroughs_moved();
    note($sformatf("feedthrough: %0d checks, %0d output changes", feedthrough_check.checks, feedthrough_check.changes));
    if (feedthrough_check.rose !== 16'hFFFF || feedthrough_check.fell !== 16'hFFFF) begin
      fail($sformatf("feedthrough: outputs rose 0x%04h and fell 0x%04h in the run, not every bit both ways",
                     feedthrough_check.rose, feedthrough_check.fell));
    end
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($urandom(seed));
    note($sformatf("test %s, seed %0d, core_clk %0d ps, hclk %0d ps", test_name, seed, core_low_ps + core_high_ps,
                   2 * HCLK_HALF_PS));
    power_up();

    // Several tests run one after another, named with commas between them.
    begin
      int start;
      start = 0;
      for (int index = 0; index <= test_name.len(); index++) begin
        if (index == test_name.len() || test_name[index] == ",") begin
          if (start > 0) begin
            test_start_cycle = core_cycle;
          end
          run_test(test_name.substr(start, index - 1));
          start = index + 1;
        end
      end
    end
    check_feedthroughs_moved();
    note($sformatf("%0d beats checked in %0d core cycles", board.matched, core_cycle));
    completed = 1'b1;
    if (failures == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
