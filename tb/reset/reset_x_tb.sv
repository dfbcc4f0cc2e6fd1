// Four-state reset testbench

module reset_x_tb;

  localparam real CORE_HALF_NS = 0.4685;
  localparam real BUS_HALF_NS = 1.25;
  localparam int BLOCK_BEATS = 29;
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] OUT_BASE = 8'h04;
  localparam logic [7:0] STATUS = 8'h08;
  localparam logic [7:0] UNUSED = 8'h1c;

  logic         core_clk;
  logic         hclk;
  logic         core_rst_n;
  logic         hresetn;
  logic         vin_valid;
  logic         vin_ready;
  logic [255:0] vin_data;
  logic         vin_last;
  logic         tin_valid;
  logic         tin_ready;
  logic [63:0]  tin_data;
  logic         tin_last;
  logic         pb_valid;
  logic         pb_ready;
  logic [31:5]  pb_addr;
  logic [255:0] pb_data;
  logic         hsel;
  logic [7:0]   haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic [7:0]   mon_ctrl_in;
  logic [7:0]   mon_ctrl_out;
  logic [7:0]   mon_status_in;
  logic [7:0]   mon_status_out;

  nampa_pbc dut (
    .core_clk  (core_clk),
    .hclk      (hclk),
    .core_rst_n(core_rst_n),
    .hresetn   (hresetn),
    .vin_valid (vin_valid),
    .vin_ready (vin_ready),
    .vin_data  (vin_data),
    .vin_last  (vin_last),
    .tin_valid (tin_valid),
    .tin_ready (tin_ready),
    .tin_data  (tin_data),
    .tin_last  (tin_last),
    .pb_valid  (pb_valid),
    .pb_ready  (pb_ready),
    .pb_addr   (pb_addr),
    .pb_data   (pb_data),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hreadyout),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .mon_ctrl_in    (mon_ctrl_in),
    .mon_ctrl_out   (mon_ctrl_out),
    .mon_status_in  (mon_status_in),
    .mon_status_out (mon_status_out)
  );

  // clocks, with no fixed phase between them
  initial begin
    core_clk = 0;
    forever begin
      #(CORE_HALF_NS) core_clk = ~core_clk;
    end
  end

  initial begin
    hclk = 0;
    #0.31;
    forever begin
      #(BUS_HALF_NS) hclk = ~hclk;
    end
  end

  // checks of the control outputs
  bit core_checked;
  bit bus_checked;
  int core_edges_in_reset;
  int bus_edges_in_reset;
  int unknown_count;
  int core_samples;
  int bus_samples;
  int beats_taken;
  int stalls;

  // A netlist with stitched chains drives scan_out from the chain tails, which
  // hold data and need no reset, so +scan_out_free leaves scan_out unchecked.
  bit scan_out_free;

  initial begin
    scan_out_free = $test$plusargs("scan_out_free");
  end

  // Start on the fourth core_clk edge after core_rst_n falls. The synchronizer's
  // first stage can resolve one edge late, and the ports are cleared one edge after it.
  always @(posedge core_clk) begin
    core_edges_in_reset = core_rst_n === 1'b0 ? core_edges_in_reset + 1 : 0;
    if (core_edges_in_reset == 5) begin
      core_checked = 1;
    end
    if (core_checked) begin
      core_samples++;
      if ($isunknown({vin_ready, tin_ready, pb_valid, scan_out_free ? 16'd0 : scan_out})) begin
        unknown_count++;
        if (unknown_count <= 10) begin
          $display("reset x: %0t core outputs unknown: vin_ready %b tin_ready %b pb_valid %b scan_out %b",
                   $realtime, vin_ready, tin_ready, pb_valid, scan_out);
        end
      end
      if (pb_valid === 1'b1 && pb_ready === 1'b1) begin
        beats_taken++;
      end
    end
  end

  // Start at the second hclk edge with hresetn low, because the first one clears the response flops
  always @(posedge hclk) begin
    bus_edges_in_reset = hresetn === 1'b0 ? bus_edges_in_reset + 1 : 0;
    if (bus_edges_in_reset == 2) begin
      bus_checked = 1;
    end
    if (bus_checked) begin
      bus_samples++;
      if ($isunknown({hreadyout, hresp})) begin
        unknown_count++;
        if (unknown_count <= 10) begin
          $display("reset x: %0t bus outputs unknown: hreadyout %b hresp %b", $realtime, hreadyout, hresp);
        end
      end
    end
  end

  // Compare the feedthroughs 1 ps after any change, unknown values included
  int feedthrough_steps;
  int feedthrough_mismatches;
  bit feedthrough_running;

  always @(mon_ctrl_in or mon_ctrl_out or mon_status_in or mon_status_out) begin
    #0.001;
    if ({mon_ctrl_out, mon_status_out} !== {mon_ctrl_in, mon_status_in}) begin
      feedthrough_mismatches++;
      if (feedthrough_mismatches <= 10) begin
        $display("reset x: %0t feedthrough mismatch: mon_ctrl_out %b for %b, mon_status_out %b for %b",
                 $realtime, mon_ctrl_out, mon_ctrl_in, mon_status_out, mon_status_in);
      end
    end
  end

  // Walk a one and then a zero through the 16 inputs, 7.3 ns apart, from the
  // first reset to the end, so that steps fall in and around every reset
  initial begin
    int place;
    wait (feedthrough_running);
    forever begin
      place = feedthrough_steps % 32;
      {mon_ctrl_in, mon_status_in} = place < 16 ? 16'h0001 << place : ~(16'h0001 << (place - 16));
      feedthrough_steps++;
      #7.3;
    end
  end

  // Run one AHB-Lite transfer and return its read data and response
  task automatic bus_transfer(input logic write, input logic [7:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    @(negedge hclk);
    hsel = 1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    hsize = 3'd2;
    do begin
      @(posedge hclk);
    end while (hreadyout !== 1'b1);
    @(negedge hclk);
    hsel = 0;
    htrans = 2'b00;
    hwrite = 1'bx;
    haddr = 'x;
    hsize = 'x;
    hwdata = write ? data : 'x;
    do begin
      @(posedge hclk);
    end while (hreadyout !== 1'b1);
    read_data = hrdata;
    error = hresp;
    @(negedge hclk);
    hwdata = 'x;
  endtask

  task automatic bus_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic        error;
    bus_transfer(1'b1, address, data, read_data, error);
    $display("reset x: %0t write 0x%02h = 0x%08h, response %b", $realtime, address, data, error);
  endtask

  // Wait until the core shows ENABLED in STATUS
  task automatic wait_enabled();
    logic [31:0] read_data;
    logic        error;
    for (int attempt = 0; attempt < 200; attempt++) begin
      bus_transfer(1'b0, STATUS, 32'd0, read_data, error);
      if (read_data[1] === 1'b1) begin
        $display("reset x: %0t STATUS 0x%08h, core enabled", $realtime, read_data);
        return;
      end
    end
    $display("reset x: core never showed ENABLED");
    unknown_count++;
  endtask

  // Send the vertex beats of a block
  task automatic send_vertices(int count);
    int wait_cycles;
    for (int beat = 0; beat < count; beat++) begin
      @(negedge core_clk);
      vin_valid = 1;
      vin_data = {8{beat[31:0]}};
      vin_last = beat == count - 1;
      wait_cycles = 0;
      do begin
        @(posedge core_clk);
        wait_cycles++;
      end while (vin_ready !== 1'b1 && wait_cycles < 2000);
      if (vin_ready !== 1'b1) begin
        $display("reset x: %0t vin_ready stayed %b", $realtime, vin_ready);
        stalls++;
        break;
      end
    end
    @(negedge core_clk);
    vin_valid = 0;
    vin_data = 'x;
    vin_last = 1'bx;
  endtask

  // Send the triangle beats of the specification's example block
  task automatic send_triangles();
    logic [63:0] triangles [2];
    int          wait_cycles;
    triangles[0] = 64'h0040_2040;
    triangles[1] = 64'h0144_20c1;
    for (int beat = 0; beat < 2; beat++) begin
      @(negedge core_clk);
      tin_valid = 1;
      tin_data = triangles[beat];
      tin_last = beat == 1;
      wait_cycles = 0;
      do begin
        @(posedge core_clk);
        wait_cycles++;
      end while (tin_ready !== 1'b1 && wait_cycles < 2000);
      if (tin_ready !== 1'b1) begin
        $display("reset x: %0t tin_ready stayed %b", $realtime, tin_ready);
        stalls++;
        break;
      end
    end
    @(negedge core_clk);
    tin_valid = 0;
    tin_data = 'x;
    tin_last = 1'bx;
  endtask

  task automatic send_block();
    fork
      send_vertices(4);
      send_triangles();
    join
  endtask

  // Wait for a number of beats on pb_*, or give up
  task automatic wait_beats(int count, string label);
    for (int cycle = 0; cycle < 20000 && beats_taken < count; cycle++) begin
      @(posedge core_clk);
    end
    $display("reset x: %0t %s, %0d beats taken", $realtime, label, beats_taken);
  endtask

  // Hold the write side not ready now and then
  // The pattern is fixed rather than drawn, so RTL and netlist runs take the same steps.
  initial begin
    int cycle;
    cycle = 0;
    pb_ready = 0;
    forever begin
      @(negedge core_clk);
      cycle++;
      pb_ready = (cycle * 7) % 11 > 2;
    end
  end

  initial begin
    logic [31:0] read_data;
    logic        error;
    int          beats_before;
    bit          failed;

    $timeformat(-9, 1, " ns", 0);

    // Start with every input unknown
    {vin_valid, vin_last, tin_valid, tin_last, hsel, hwrite, scan_en} = 'x;
    {vin_data, tin_data, haddr, htrans, hsize, hwdata, scan_in} = 'x;
    {mon_ctrl_in, mon_status_in} = 'x;
    feedthrough_steps = 0;
    feedthrough_mismatches = 0;
    feedthrough_running = 0;
    core_rst_n = 1'bx;
    hresetn = 1'bx;
    core_checked = 0;
    bus_checked = 0;
    core_edges_in_reset = 0;
    bus_edges_in_reset = 0;
    unknown_count = 0;
    core_samples = 0;
    bus_samples = 0;
    beats_taken = 0;
    stalls = 0;
    failed = 0;
    #3.7;

    // The check means little unless the outputs start unknown
    $display("reset x: %0t before reset: vin_ready %b tin_ready %b pb_valid %b hreadyout %b hresp %b",
             $realtime, vin_ready, tin_ready, pb_valid, hreadyout, hresp);
    if (!$isunknown({vin_ready, tin_ready, pb_valid, hreadyout, hresp})) begin
      $display("reset x: the outputs were known before any reset");
      failed = 1;
    end

    // Assert both resets, core_rst_n away from any edge
    $display("reset x: %0t both resets asserted", $realtime);
    core_rst_n = 0;
    {vin_valid, tin_valid, hsel, scan_en} = '0;
    htrans = 2'b00;
    scan_in = '0;
    feedthrough_running = 1;
    @(negedge hclk);
    hresetn = 0;
    repeat (6) begin
      @(posedge core_clk);
    end
    #0.2;
    core_rst_n = 1;
    repeat (2) begin
      @(posedge hclk);
    end
    @(negedge hclk);
    hresetn = 1;
    $display("reset x: %0t both resets released", $realtime);

    // Configure, check an ERROR response and send the example block
    bus_write(OUT_BASE, 32'h0001_0000);
    bus_write(CTRL, 32'd1);
    bus_transfer(1'b0, UNUSED, 32'd0, read_data, error);
    $display("reset x: %0t read 0x%02h, response %b", $realtime, UNUSED, error);
    if (error !== 1'b1) begin
      $display("reset x: no ERROR response for an unused address");
      failed = 1;
    end
    wait_enabled();
    send_block();
    wait_beats(BLOCK_BEATS, "first block written");
    if (beats_taken != BLOCK_BEATS) begin
      $display("reset x: expected %0d beats", BLOCK_BEATS);
      failed = 1;
    end

    // Reset both sides again while the next block is on its way out
    beats_before = beats_taken;
    send_block();
    wait_beats(beats_before + 8, "second block under way");
    $display("reset x: %0t core_rst_n and hresetn asserted in mid-traffic", $realtime);
    #0.13;
    core_rst_n = 0;
    @(negedge hclk);
    hresetn = 0;
    repeat (5) begin
      @(posedge core_clk);
    end
    #0.3;
    core_rst_n = 1;
    @(posedge hclk);
    @(negedge hclk);
    hresetn = 1;
    $display("reset x: %0t both resets released", $realtime);

    // Start again and send one more block
    beats_before = beats_taken;
    bus_write(OUT_BASE, 32'h0002_0000);
    bus_write(CTRL, 32'd1);
    wait_enabled();
    send_block();
    wait_beats(beats_before + BLOCK_BEATS, "third block written");
    if (beats_taken != beats_before + BLOCK_BEATS) begin
      $display("reset x: expected %0d beats after the second reset", BLOCK_BEATS);
      failed = 1;
    end
    repeat (50) begin
      @(posedge core_clk);
    end

    $display("reset x: %0d core_clk and %0d hclk samples, %0d unknown, %0d stalled streams", core_samples, bus_samples, unknown_count, stalls);
    $display("reset x: %0d feedthrough steps, %0d mismatches", feedthrough_steps, feedthrough_mismatches);
    if (feedthrough_steps < 32) begin
      $display("reset x: the feedthroughs did not walk both ways");
      failed = 1;
    end
    if (unknown_count == 0 && stalls == 0 && !failed && feedthrough_mismatches == 0 && core_checked && bus_checked) begin
      $display("RESET X PASS");
      $finish;
    end
    $display("RESET X FAIL");
    $fatal(1, "reset x failed");
  end

  // time limit
  initial begin
    #200us;
    $display("RESET X FAIL: time limit");
    $fatal(1, "reset x timed out");
  end

endmodule
