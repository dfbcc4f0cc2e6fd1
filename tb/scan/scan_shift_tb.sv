// Scan shift testbench

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 8192;
  localparam int PATTERN_CYCLES = 320;
  localparam int MARKER_START = 64;
  localparam int MARKER_GAP = 12;
  localparam real HALF_PERIOD_NS = 5.0;

  logic         core_clk;
  logic         hclk;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         vin_ready;
  logic         tin_ready;
  logic         pb_valid;
  logic [31:5]  pb_addr;
  logic [255:0] pb_data;
  logic [7:0]   mon_ctrl_in;
  logic [7:0]   mon_ctrl_out;
  logic [7:0]   mon_status_in;
  logic [7:0]   mon_status_out;

  // Functional inputs are held low, resets included, because in shift mode
  // every flop takes its scan input and the state they would give is not used.
  nampa_pbc dut (
    .core_clk  (core_clk),
    .hclk      (hclk),
    .core_rst_n(1'b0),
    .hresetn   (1'b0),
    .vin_valid (1'b0),
    .vin_ready (vin_ready),
    .vin_data  (256'd0),
    .vin_last  (1'b0),
    .tin_valid (1'b0),
    .tin_ready (tin_ready),
    .tin_data  (64'd0),
    .tin_last  (1'b0),
    .pb_valid  (pb_valid),
    .pb_ready  (1'b0),
    .pb_addr   (pb_addr),
    .pb_data   (pb_data),
    .hsel      (1'b0),
    .haddr     (8'd0),
    .htrans    (2'd0),
    .hwrite    (1'b0),
    .hsize     (3'd0),
    .hwdata    (32'd0),
    .hready    (1'b1),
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

  // lone scan flop for the model check
  logic cell_clk;
  logic cell_d;
  logic cell_se;
  logic cell_si;
  logic cell_qn;

  SDFHx1_ASAP7_75t_L u_cell (
    .CLK(cell_clk),
    .D  (cell_d),
    .SE (cell_se),
    .SI (cell_si),
    .QN (cell_qn)
  );

  // chain table
  string chain_clock [CHAINS];
  int    chain_length [CHAINS];
  int    chain_inversions [CHAINS];
  logic  samples [CHAINS][MAX_CYCLES];
  int    failures;

  // Give the bit shifted into a chain at one edge
  // An alternating run cannot show a chain one stage short, because every stage
  // inverts. A marker placed differently per chain and a hashed stream follow it,
  // so a short or swapped chain shows.
  function automatic logic pattern_bit(int chain, int edge_index);
    int unsigned hash;
    if (edge_index < MARKER_START) begin
      return edge_index[0];
    end
    if (edge_index < MARKER_START + MARKER_GAP + CHAINS + MARKER_GAP) begin
      return edge_index == MARKER_START + MARKER_GAP + chain;
    end
    hash = edge_index * 32'h9e3779b1 + chain * 32'h85ebca77;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'hc2b2ae3d;
    hash = hash ^ (hash >> 13);
    return hash[7];
  endfunction

  // Give the edges a chain's marker took, or -1 where it is not seen
  function automatic int find_marker(int chain, logic polarity);
    int found;
    for (int edge_index = MARKER_GAP; edge_index < MAX_CYCLES - MARKER_GAP; edge_index++) begin
      if ((samples[chain][edge_index] ^ polarity) === 1'b1) begin
        found = edge_index - (MARKER_START + MARKER_GAP + chain) + 1;
        for (int offset = 1; offset < MARKER_GAP; offset++) begin
          if ((samples[chain][edge_index - offset] ^ polarity) !== 1'b0 || (samples[chain][edge_index + offset] ^ polarity) !== 1'b0) begin
            found = -1;
          end
        end
        if (found >= 0) begin
          return found;
        end
      end
    end
    return -1;
  endfunction

  // Read the table written by the chain trace
  task automatic read_chains(string path);
    int    file;
    int    count;
    int    chain;
    int    length;
    int    inversions;
    string clock;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan shift: cannot open chain table %s", path);
    end
    for (int index = 0; index < CHAINS; index++) begin
      chain_length[index] = -1;
    end
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      count = $sscanf(line, "%d %s %d %d", chain, clock, length, inversions);
      if (count != 4 || chain < 0 || chain >= CHAINS || length < 1 || length > MAX_CYCLES - PATTERN_CYCLES) begin
        $fatal(1, "scan shift: bad chain table line: %s", line);
      end
      chain_clock[chain] = clock;
      chain_length[chain] = length;
      chain_inversions[chain] = inversions;
    end
    $fclose(file);
    for (int index = 0; index < CHAINS; index++) begin
      if (chain_length[index] < 0) begin
        $fatal(1, "scan shift: chain %0d missing from %s", index, path);
      end
    end
  endtask

  // Check the scan flop model
  // QN must take the inverse of SI when SE is high and of D when it is low, and hold between edges.
  task automatic check_cell();
    logic expected;
    cell_clk = 0;
    for (int combination = 0; combination < 8; combination++) begin
      {cell_d, cell_se, cell_si} = combination[2:0];
      expected = cell_se ? !cell_si : !cell_d;
      #1 cell_clk = 1;
      #1 cell_clk = 0;
      {cell_d, cell_si} = ~{cell_d, cell_si};
      #1;
      if (cell_qn !== expected) begin
        $display("scan shift: cell model FAIL D=%b SE=%b SI=%b gives QN=%b", !cell_d, cell_se, !cell_si, cell_qn);
        failures++;
      end
    end
    $display("scan shift: scan flop model %s", failures == 0 ? "pass" : "FAIL");
  endtask

  // Walk a one and then a zero through the monitor feedthroughs, 3.7 ns apart,
  // and compare each output with its input 1 ps after any change
  int feedthrough_steps;
  int feedthrough_mismatches;

  always @(mon_ctrl_in or mon_ctrl_out or mon_status_in or mon_status_out) begin
    #0.001;
    if ({mon_ctrl_out, mon_status_out} !== {mon_ctrl_in, mon_status_in}) begin
      feedthrough_mismatches++;
      if (feedthrough_mismatches <= 10) begin
        $display("scan shift: %0t feedthrough mismatch: mon_ctrl_out %b for %b, mon_status_out %b for %b",
                 $realtime, mon_ctrl_out, mon_ctrl_in, mon_status_out, mon_status_in);
      end
    end
  end

  initial begin
    int place;
    feedthrough_steps = 0;
    feedthrough_mismatches = 0;
    forever begin
      place = feedthrough_steps % 32;
      {mon_ctrl_in, mon_status_in} = place < 16 ? 16'h0001 << place : ~(16'h0001 << (place - 16));
      feedthrough_steps++;
      #3.7;
    end
  end

  // clocks at the shift frequency
  initial begin
    core_clk = 0;
    hclk = 0;
    #200;
    forever begin
      #(HALF_PERIOD_NS) core_clk = 1;
      hclk = 1;
      #(HALF_PERIOD_NS) core_clk = 0;
      hclk = 0;
    end
  end

  initial begin
    string path;
    int    longest;
    int    total;
    int    checked;
    int    mismatches;
    int    first_bad;
    int    marker_edges;
    logic  polarity;
    logic  marker_polarity;
    logic  expected;

    failures = 0;
    scan_en = 1;
    scan_in = '0;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan shift: give the chain table as +chains=FILE");
    end
    read_chains(path);
    check_cell();

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = chain_length[chain] > longest ? chain_length[chain] : longest;
    end
    total = longest + PATTERN_CYCLES;
    $display("scan shift: %0d chains, longest %0d, %0d shift cycles at 100 MHz", CHAINS, longest, total);

    // Shift with scan_in changed after each falling edge
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern_bit(chain, 0);
    end
    for (int edge_index = 0; edge_index < total; edge_index++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        samples[chain][edge_index] = scan_out[chain];
        scan_in[chain] = pattern_bit(chain, edge_index + 1);
      end
      if (edge_index % 500 == 499) begin
        $display("scan shift: %0d of %0d cycles", edge_index + 1, total);
      end
    end

    // Compare each chain with its pattern
    // The bit in front of edge k reaches scan_out after edge k + length - 1.
    for (int chain = 0; chain < CHAINS; chain++) begin
      polarity = chain_inversions[chain] % 2;
      checked = 0;
      mismatches = 0;
      first_bad = -1;
      for (int edge_index = chain_length[chain] - 1; edge_index < total; edge_index++) begin
        expected = pattern_bit(chain, edge_index - chain_length[chain] + 1) ^ polarity;
        checked++;
        if (samples[chain][edge_index] !== expected) begin
          mismatches++;
          if (first_bad < 0) begin
            first_bad = edge_index;
          end
        end
      end

      // Find where the marker came out, and with which polarity
      marker_polarity = polarity;
      marker_edges = find_marker(chain, polarity);
      if (marker_edges < 0) begin
        marker_polarity = !polarity;
        marker_edges = find_marker(chain, !polarity);
      end

      if (mismatches == 0 && marker_edges == chain_length[chain] && marker_polarity == polarity) begin
        $display("scan shift: chain %2d on %s, length %4d, %s, marker after %4d edges, %0d bits, pass",
                 chain, chain_clock[chain], chain_length[chain], polarity ? "inverting" : "true", marker_edges, checked);
      end else begin
        failures++;
        $display("scan shift: chain %2d on %s, length %4d, %s, marker after %0d edges %s, %0d of %0d bits wrong from edge %0d, FAIL",
                 chain, chain_clock[chain], chain_length[chain], polarity ? "inverting" : "true", marker_edges,
                 marker_polarity ? "inverted" : "true", mismatches, checked, first_bad);
      end
    end

    $display("scan shift: %0d feedthrough steps, %0d mismatches", feedthrough_steps, feedthrough_mismatches);
    if (feedthrough_mismatches != 0 || feedthrough_steps < 32) begin
      failures++;
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
      $finish;
    end
    $display("SCAN SHIFT FAIL: %0d failures", failures);
    $fatal(1, "scan shift failed");
  end

  // time limit
  initial begin
    #1ms;
    $display("SCAN SHIFT FAIL: time limit");
    $fatal(1, "scan shift timed out");
  end

endmodule
