// Configuration and status crossings

module pbc_cdc (
  // core clock side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        blk_inc,
  input  logic        tile_inc,
  input  logic        beat_inc,
  input  logic [1:0]  err_inc,
  input  logic        idle,
  input  logic [3:0]  frames_in_use,
  output logic        enable,
  output logic [26:0] cfg_out_base,
  output logic        cfg_base_load,
  output logic        cfg_capture,

  // register file side
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        cfg_ctrl_enable,
  input  logic [26:0] cfg_out_base_h,
  input  logic        cfg_send,
  input  logic        cfg_restart,
  output logic [31:0] st_status,
  output logic [31:0] st_blocks,
  output logic [31:0] st_tiles,
  output logic [31:0] st_beats,
  output logic [31:0] st_errors,
  output logic        need_config
);

  // configuration sender, hclk
  logic        config_pending;
  logic        config_restart_pending;
  logic [2:0]  config_settle;
  logic        config_idle;
  logic        config_load;
  logic        config_req;
  logic        config_ack_sync;
  logic        config_enable_held;
  logic [26:0] config_base_held;
  logic        config_restart_held;
  logic        held_clk;

  // configuration receiver, core clock
  logic        fabric_reset_n;
  logic        hresetn_sync;
  logic        config_req_sync;
  logic        config_ack;
  logic        config_armed;
  logic        config_capture;
  logic        configured;
  logic        capture_clk;

  // status sender, core clock
  logic [31:0] block_count;
  logic [31:0] tile_count;
  logic [31:0] beat_count;
  logic [31:0] error_count;
  logic        block_count_clk;
  logic        tile_count_clk;
  logic        beat_count_clk;
  logic        error_count_clk;
  logic [4:0]  status_settle;
  logic        status_load;
  logic        status_req;
  logic        status_ack_sync;
  logic        snapshot_clk;
  logic        snapshot_idle;
  logic        snapshot_enabled;
  logic [3:0]  snapshot_frames;
  logic        snapshot_need;
  logic [31:0] snapshot_blocks;
  logic [31:0] snapshot_tiles;
  logic [31:0] snapshot_beats;
  logic [31:0] snapshot_errors;

  // status receiver, hclk
  logic        status_req_sync;
  logic        status_ack;
  logic        status_armed;
  logic        status_capture;
  logic        status_clk;
  logic        status_fresh;
  logic        st_idle;
  logic        st_enabled;
  logic [3:0]  st_frames;
  logic        st_need;

  // configuration, hclk to core clock

  // After hresetn the sender waits seven cycles before it loads new data. The core
  // can still capture and acknowledge a request dropped in reset, and the held data
  // must stay put until that acknowledge has come and gone.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      config_settle <= 3'd0;
    end else if (config_settle != 3'd7) begin
      config_settle <= config_settle + 3'd1;
    end
  end

  assign config_idle = !config_req && !config_ack_sync && (config_settle == 3'd7);
  assign config_load = config_idle && (config_pending || cfg_send);

  // merge sends that arrive while one is in flight
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      config_pending <= 1'b0;
      config_restart_pending <= 1'b0;
    end else if (config_load) begin
      config_pending <= 1'b0;
      config_restart_pending <= 1'b0;
    end else if (cfg_send) begin
      config_pending <= 1'b1;
      config_restart_pending <= config_restart_pending | cfg_restart;
    end
  end

  // Held data has no reset, so that a reset meeting a capture never changes it.
  // Its gate therefore opens on the load alone, without an hresetn term.
  pbc_clock_gate u_held_gate (
    .clk        (hclk),
    .enable     (config_load),
    .test_enable(test_en),
    .gated_clk  (held_clk)
  );

  always_ff @(posedge held_clk) begin
    config_enable_held <= cfg_ctrl_enable;
    config_base_held <= cfg_out_base_h;
    config_restart_held <= config_restart_pending | (cfg_send & cfg_restart);
  end

  // raise the request, drop it on acknowledge
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      config_req <= 1'b0;
    end else if (config_load) begin
      config_req <= 1'b1;
    end else if (config_ack_sync) begin
      config_req <= 1'b0;
    end
  end

  pbc_sync #(
    .WIDTH(1)
  ) u_config_req_sync (
    .clk(clk),
    .d  (config_req),
    .q  (config_req_sync)
  );

  // Register hresetn in hclk before it crosses. The port carries the AHB input
  // budget, so a direct path to core_clk could never meet the crossing bound.
  always_ff @(posedge hclk) begin
    fabric_reset_n <= hresetn;
  end

  pbc_sync #(
    .WIDTH(1)
  ) u_hresetn_sync (
    .clk(clk),
    .d  (fabric_reset_n),
    .q  (hresetn_sync)
  );

  pbc_sync #(
    .WIDTH(1)
  ) u_config_ack_sync (
    .clk(hclk),
    .d  (config_ack),
    .q  (config_ack_sync)
  );

  // The receiver captures only a request that rises after it has seen the request
  // low. One already high when it leaves reset may be stale, so it is acknowledged
  // and dropped. The core asks for the configuration again after its own reset.
  always_ff @(posedge clk) begin
    if (!rst_n || !hresetn_sync) begin
      config_ack <= 1'b0;
      config_armed <= 1'b0;
    end else if (!config_req_sync) begin
      config_ack <= 1'b0;
      config_armed <= 1'b1;
    end else begin
      config_ack <= 1'b1;
    end
  end

  assign config_capture = config_req_sync && !config_ack && config_armed && hresetn_sync;

  // The ingress must not open a block from the copy that this capture replaces.
  assign cfg_capture = config_capture;

  // flag a write address load
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_base_load <= 1'b0;
    end else begin
      cfg_base_load <= config_capture && (config_restart_held || !configured);
    end
  end

  // load the core copy of the configuration
  pbc_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (config_capture | ~rst_n),
    .test_enable(test_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      cfg_out_base <= 27'd0;
      configured <= 1'b0;
    end else begin
      enable <= config_enable_held;
      cfg_out_base <= config_base_held;
      configured <= 1'b1;
    end
  end

  // status, core clock to hclk

  // count blocks
  pbc_clock_gate u_block_count_gate (
    .clk        (clk),
    .enable     (blk_inc | ~rst_n),
    .test_enable(test_en),
    .gated_clk  (block_count_clk)
  );

  always_ff @(posedge block_count_clk) begin
    if (!rst_n) begin
      block_count <= 32'd0;
    end else begin
      block_count <= block_count + {31'd0, blk_inc};
    end
  end

  // count tiles
  pbc_clock_gate u_tile_count_gate (
    .clk        (clk),
    .enable     (tile_inc | ~rst_n),
    .test_enable(test_en),
    .gated_clk  (tile_count_clk)
  );

  always_ff @(posedge tile_count_clk) begin
    if (!rst_n) begin
      tile_count <= 32'd0;
    end else begin
      tile_count <= tile_count + {31'd0, tile_inc};
    end
  end

  // count beats
  pbc_clock_gate u_beat_count_gate (
    .clk        (clk),
    .enable     (beat_inc | ~rst_n),
    .test_enable(test_en),
    .gated_clk  (beat_count_clk)
  );

  always_ff @(posedge beat_count_clk) begin
    if (!rst_n) begin
      beat_count <= 32'd0;
    end else begin
      beat_count <= beat_count + {31'd0, beat_inc};
    end
  end

  // count errors, up to two in a cycle
  pbc_clock_gate u_error_count_gate (
    .clk        (clk),
    .enable     ((err_inc != 2'd0) | ~rst_n),
    .test_enable(test_en),
    .gated_clk  (error_count_clk)
  );

  always_ff @(posedge error_count_clk) begin
    if (!rst_n) begin
      error_count <= 32'd0;
    end else begin
      error_count <= error_count + {30'd0, err_inc};
    end
  end

  // The sender restarts with either reset, since the receiver's reset clears the
  // acknowledge, which the sender must not take as the end of its handshake.
  // After a reset the sender waits 31 cycles before it loads new data. The hclk
  // side can still capture and acknowledge a request dropped in reset for about
  // four hclk cycles, and the held data must stay put until that is over.
  always_ff @(posedge clk) begin
    if (!rst_n || !hresetn_sync) begin
      status_settle <= 5'd0;
    end else if (status_settle != 5'd31) begin
      status_settle <= status_settle + 5'd1;
    end
  end

  assign status_load = !status_req && !status_ack_sync && (status_settle == 5'd31);

  // take a snapshot whenever the channel is idle
  pbc_clock_gate u_snapshot_gate (
    .clk        (clk),
    .enable     (status_load),
    .test_enable(test_en),
    .gated_clk  (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_idle <= idle;
    snapshot_enabled <= enable;
    snapshot_frames <= frames_in_use;
    snapshot_need <= !configured;
    snapshot_blocks <= block_count;
    snapshot_tiles <= tile_count;
    snapshot_beats <= beat_count;
    snapshot_errors <= error_count;
  end

  // raise the request, drop it on acknowledge
  always_ff @(posedge clk) begin
    if (!rst_n || !hresetn_sync) begin
      status_req <= 1'b0;
    end else if (status_load) begin
      status_req <= 1'b1;
    end else if (status_ack_sync) begin
      status_req <= 1'b0;
    end
  end

  pbc_sync #(
    .WIDTH(1)
  ) u_status_req_sync (
    .clk(hclk),
    .d  (status_req),
    .q  (status_req_sync)
  );

  pbc_sync #(
    .WIDTH(1)
  ) u_status_ack_sync (
    .clk(clk),
    .d  (status_ack),
    .q  (status_ack_sync)
  );

  // acknowledge, dropping a request that was already high at reset
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      status_ack <= 1'b0;
      status_armed <= 1'b0;
    end else if (!status_req_sync) begin
      status_ack <= 1'b0;
      status_armed <= 1'b1;
    end else begin
      status_ack <= 1'b1;
    end
  end

  assign status_capture = status_req_sync && !status_ack && status_armed;

  // capture the snapshot
  pbc_clock_gate u_status_gate (
    .clk        (hclk),
    .enable     (status_capture | ~hresetn),
    .test_enable(test_en),
    .gated_clk  (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (!hresetn) begin
      st_idle <= 1'b0;
      st_enabled <= 1'b0;
      st_frames <= 4'd0;
      st_need <= 1'b0;
      st_blocks <= 32'd0;
      st_tiles <= 32'd0;
      st_beats <= 32'd0;
      st_errors <= 32'd0;
    end else begin
      st_idle <= snapshot_idle;
      st_enabled <= snapshot_enabled;
      st_frames <= snapshot_frames;
      st_need <= snapshot_need;
      st_blocks <= snapshot_blocks;
      st_tiles <= snapshot_tiles;
      st_beats <= snapshot_beats;
      st_errors <= snapshot_errors;
    end
  end

  // ask for the configuration once per snapshot that needs it
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      status_fresh <= 1'b0;
    end else begin
      status_fresh <= status_capture;
    end
  end

  assign need_config = status_fresh & st_need;
  assign st_status = {24'd0, st_frames, 2'd0, st_enabled, st_idle};

  // Held data changes only at a sender edge at which the request and the
  // receiver's request synchronizer are all low, so that no capture can meet a
  // change. Neither reset disables these checks: a reset that meets a capture is
  // the case they guard. A receiver disarmed by its own reset is excepted,
  // because it captures nothing until it has seen the request low and a new one
  // rise with its data.
  assert property (@(posedge hclk) config_armed && (config_req | u_config_req_sync.first_stage | config_req_sync) != 1'b0
                   |=> $stable({config_enable_held, config_base_held, config_restart_held}));
  assert property (@(posedge clk) status_armed && (status_req | u_status_req_sync.first_stage | status_req_sync) != 1'b0
                   |=> $stable({snapshot_idle, snapshot_enabled, snapshot_frames, snapshot_need, snapshot_blocks,
                                snapshot_tiles, snapshot_beats, snapshot_errors}));

endmodule
