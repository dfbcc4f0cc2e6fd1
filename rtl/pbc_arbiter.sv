// Output FIFO and arbiter

module pbc_arbiter
  import pbc_pkg::*;
#(
  parameter int RUN_SLOTS = 16
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_en,
  input  logic                               port_rst_n,

  // header and vertex beats from the gather unit
  input  logic                               fifo_in_valid,
  input  logic                               fifo_in_start,
  input  logic [ADDR_BITS-1:0]               fifo_in_addr,
  input  logic [BEAT_BITS-1:0]               fifo_in_data,
  input  logic                               fifo_in_pending,
  output logic                               fifo_in_credit,
  output logic                               fifo_run_credit,

  // FIFO banks, even entries in bank 0 and odd entries in bank 1
  output logic [1:0]                         fifo_ce,
  output logic [1:0]                         fifo_we,
  output logic [1:0][5:0]                    fifo_addr,
  output logic [1:0][BEAT_BITS-1:0]          fifo_wdata,
  input  logic [1:0][BEAT_BITS-1:0]          fifo_rdata,

  // index beats from the lanes
  input  logic [1:0]                         idx_valid,
  input  logic [1:0][ADDR_BITS-1:0]          idx_addr,
  input  logic [1:0][BEAT_BITS-1:0]          idx_data,
  output logic [1:0]                         idx_ready,

  // parameter-buffer writer
  output logic                               pb_valid,
  input  logic                               pb_ready,
  output logic [31:5]                        pb_addr,
  output logic [BEAT_BITS-1:0]               pb_data,

  // status
  output logic                               beat_taken,
  output logic                               out_empty
);

  function automatic int width_of(input int value);
    int width;
    width = 1;
    while ((1 << width) <= value) begin
      width++;
    end
    return width;
  endfunction

  localparam int ENTRY_BITS = 7;
  localparam int SEQUENCE_BITS = 8;
  localparam int RUN_INDEX_BITS = width_of(RUN_SLOTS - 1);
  localparam int SLICE_BITS = 64;
  localparam int SLICES = BEAT_BITS / SLICE_BITS;

  // Bypass registers. Each entry has a gated clock of its own, which the
  // linter reports as a second driver of the array.
  // verilator lint_off MULTIDRIVEN
  logic [1:0][BEAT_BITS-1:0]            bypass_data;
  logic [1:0]                           bypass_start;
  logic [1:0][SEQUENCE_BITS-1:0]        bypass_sequence;
  // verilator lint_on MULTIDRIVEN
  logic                                 bypass_write;
  logic                                 bypass_read;
  logic [1:0]                           bypass_count;

  // entries in the macros
  logic [ENTRY_BITS:0]                  write_entry;
  logic [ENTRY_BITS:0]                  read_entry;
  logic [ENTRY_BITS:0]                  pop_entry;
  logic [ENTRY_BITS:0]                  macro_count;
  logic [(1 << ENTRY_BITS)-1:0]         entry_start;
  logic [1:0]                           stage_valid;
  logic [ENTRY_BITS-2:0]                stage_row;
  logic [BEAT_BITS-1:0]                 stage_data;
  logic                                 read_valid;
  logic [ENTRY_BITS-1:0]                read_issue_entry;
  logic [1:0]                           held_valid;
  logic [1:0]                           held_start;

  // arrival order
  logic [SEQUENCE_BITS-1:0]             arrive_sequence;
  logic [SEQUENCE_BITS-1:0]             pop_sequence;

  // addresses, as runs of consecutive beats
  // verilator lint_off MULTIDRIVEN
  logic [RUN_SLOTS-1:0][ADDR_BITS-1:0]  run_base;
  // verilator lint_on MULTIDRIVEN
  logic [RUN_INDEX_BITS-1:0]            run_write;
  logic [RUN_INDEX_BITS-1:0]            run_read;
  logic [ADDR_BITS-1:0]                 next_addr;

  // index bus holding registers
  logic [1:0]                           hold_valid;
  logic [1:0][ADDR_BITS-1:0]            hold_addr;
  logic [1:0][BEAT_BITS-1:0]            hold_data;

  // output skid
  logic                                 out_valid;
  logic                                 spare_valid;
  logic [SLICES:0]                      spare_full;
  logic [ADDR_BITS-1:0]                 spare_addr;
  logic [BEAT_BITS-1:0]                 spare_data;
  logic                                 out_load;
  logic                                 out_busy;
  logic                                 out_enable;

  // round robin
  logic [1:0]                           last_grant;
  logic [2:0]                           request;
  logic [2:0]                           grant;
  logic                                 push;
  logic [ADDR_BITS-1:0]                 push_addr;
  logic [BEAT_BITS-1:0]                 push_data;

  // write side
  logic                                 few_beats;
  logic                                 to_bypass;
  logic                                 to_macro;
  logic                                 read_bank;
  logic                                 write_bank;
  logic                                 write_blocked;
  logic                                 direct_write;
  logic                                 stage_load;

  // read side
  logic [ENTRY_BITS:0]                  write_entry_next;
  logic                                 held_free;
  logic                                 read_next;
  logic                                 head_from_bypass;
  logic                                 head_valid;
  logic                                 head_start;
  logic [ADDR_BITS-1:0]                 head_addr;
  logic [BEAT_BITS-1:0]                 head_data;
  logic                                 head_pop;
  logic                                 macro_pop;
  logic                                 bypass_pop;
  logic [1:0]                           hold_pop;

  // gated clocks
  logic                                 stage_clk;
  logic                                 entry_clk;
  logic [1:0]                           bypass_clk;
  logic [RUN_SLOTS-1:0]                 run_clk;
  logic                                 head_clk;
  logic [1:0]                           hold_clk;
  logic                                 out_clk;
  logic                                 spare_clk;

  // Beats skip the macros while the queue holds fewer than two.
  assign few_beats = ((macro_count == '0) & (bypass_count != 2'd2)) | ((macro_count == (ENTRY_BITS + 1)'(1)) & (bypass_count == 2'd0));
  assign to_bypass = fifo_in_valid & few_beats;
  assign to_macro = fifo_in_valid & ~few_beats;

  // A read has the bank first. A write that meets it waits one cycle in the
  // stage, when the read has moved on to the other bank. The next beat then
  // goes to that other bank too, so it meets the read again and takes the
  // stage, which the staged beat leaves in the same cycle.
  assign read_bank = read_issue_entry[0];
  assign write_bank = write_entry[0];
  assign write_blocked = read_valid & (read_bank == write_bank);
  assign direct_write = to_macro & ~write_blocked;
  assign stage_load = to_macro & write_blocked;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      fifo_ce[b] = (read_valid & (read_bank == b[0])) | stage_valid[b] | (direct_write & (write_bank == b[0]));
      fifo_we[b] = stage_valid[b] | (direct_write & (write_bank == b[0]));
      if (read_valid && (read_bank == b[0])) begin
        fifo_addr[b] = read_issue_entry[ENTRY_BITS-1:1];
      end else if (stage_valid[b]) begin
        fifo_addr[b] = stage_row;
      end else begin
        fifo_addr[b] = write_entry[ENTRY_BITS-1:1];
      end
      fifo_wdata[b] = stage_valid[b] ? stage_data : fifo_in_data;
    end
  end

  // The stage flag is kept per bank, so each copy steers one bank's write data.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid[0] <= stage_load & ~write_bank;
      stage_valid[1] <= stage_load & write_bank;
    end
  end

  // load the stage
  pbc_clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (stage_load),
    .test_enable(test_en),
    .gated_clk  (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_row <= write_entry[ENTRY_BITS-1:1];
    stage_data <= fifo_in_data;
  end

  // Open the entry gate on every macro write and keep the decode of the
  // written bit inside it.
  pbc_clock_gate u_entry_gate (
    .clk        (clk),
    .enable     (to_macro),
    .test_enable(test_en),
    .gated_clk  (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_start[write_entry[ENTRY_BITS-1:0]] <= fifo_in_start;
  end

  // fill the bypass registers
  for (genvar b = 0; b < 2; b++) begin : gen_bypass
    pbc_clock_gate u_bypass_gate (
      .clk        (clk),
      .enable     (to_bypass & (bypass_write == 1'(b))),
      .test_enable(test_en),
      .gated_clk  (bypass_clk[b])
    );

    always_ff @(posedge bypass_clk[b]) begin
      bypass_data[b] <= fifo_in_data;
      bypass_start[b] <= fifo_in_start;
      bypass_sequence[b] <= arrive_sequence;
    end
  end

  // record the run bases
  for (genvar s = 0; s < RUN_SLOTS; s++) begin : gen_run
    pbc_clock_gate u_run_gate (
      .clk        (clk),
      .enable     (fifo_in_valid & fifo_in_start & (run_write == RUN_INDEX_BITS'(s))),
      .test_enable(test_en),
      .gated_clk  (run_clk[s])
    );

    always_ff @(posedge run_clk[s]) begin
      run_base[s] <= fifo_in_addr;
    end
  end

  // find the oldest beat
  assign head_from_bypass = (bypass_count != 2'd0) & (bypass_sequence[bypass_read] == pop_sequence);
  assign head_valid = head_from_bypass | held_valid[pop_entry[0]];
  assign head_data = head_from_bypass ? bypass_data[bypass_read] : fifo_rdata[pop_entry[0]];
  assign head_start = head_from_bypass ? bypass_start[bypass_read] : held_start[pop_entry[0]];
  assign head_addr = head_start ? run_base[run_read] : next_addr;

  // take the FIFO and the two index buses in turn
  assign request = {hold_valid, head_valid};

  always_comb begin
    grant = '0;
    case (last_grant)
      2'd0: begin
        if (request[1]) begin
          grant = 3'b010;
        end else if (request[2]) begin
          grant = 3'b100;
        end else if (request[0]) begin
          grant = 3'b001;
        end
      end
      2'd1: begin
        if (request[2]) begin
          grant = 3'b100;
        end else if (request[0]) begin
          grant = 3'b001;
        end else if (request[1]) begin
          grant = 3'b010;
        end
      end
      default: begin
        if (request[0]) begin
          grant = 3'b001;
        end else if (request[1]) begin
          grant = 3'b010;
        end else if (request[2]) begin
          grant = 3'b100;
        end
      end
    endcase
  end

  assign push = ~spare_valid & (request != '0);
  assign push_addr = ({ADDR_BITS{grant[0]}} & head_addr) | ({ADDR_BITS{grant[1]}} & hold_addr[0]) | ({ADDR_BITS{grant[2]}} & hold_addr[1]);
  assign push_data = ({BEAT_BITS{grant[0]}} & head_data) | ({BEAT_BITS{grant[1]}} & hold_data[0]) | ({BEAT_BITS{grant[2]}} & hold_data[1]);
  assign head_pop = push & grant[0];
  assign macro_pop = head_pop & ~head_from_bypass;
  assign bypass_pop = head_pop & head_from_bypass;
  assign hold_pop = {push & grant[2], push & grant[1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 2'd2;
    end else if (push) begin
      last_grant <= {grant[2], grant[1]};
    end
  end

  // Decide each read one cycle ahead, so the banks see only registered
  // controls. A read waits until its bank output has been passed on. A beat
  // that takes the stage is at least two entries ahead of the read, so the
  // next read never finds it missing from its bank.
  assign write_entry_next = write_entry + (ENTRY_BITS + 1)'(to_macro);
  assign held_free = ~held_valid[read_entry[0]] | (macro_pop & (pop_entry[0] == read_entry[0]));
  assign read_next = (read_entry != write_entry_next) & held_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      held_valid <= '0;
    end else begin
      read_valid <= read_next;
      for (int b = 0; b < 2; b++) begin
        held_valid[b] <= (read_valid & (read_bank == b[0])) | (held_valid[b] & ~(macro_pop & (pop_entry[0] == b[0])));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_next) begin
      read_issue_entry <= read_entry[ENTRY_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      held_start[read_bank] <= entry_start[read_issue_entry];
    end
  end

  // advance the queue pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_entry <= '0;
      read_entry <= '0;
      pop_entry <= '0;
      macro_count <= '0;
      bypass_write <= 1'b0;
      bypass_read <= 1'b0;
      bypass_count <= '0;
      arrive_sequence <= '0;
      pop_sequence <= '0;
      run_write <= '0;
      run_read <= '0;
    end else begin
      write_entry <= write_entry_next;
      read_entry <= read_entry + (ENTRY_BITS + 1)'(read_next);
      pop_entry <= pop_entry + (ENTRY_BITS + 1)'(macro_pop);
      macro_count <= macro_count + (ENTRY_BITS + 1)'(to_macro) - (ENTRY_BITS + 1)'(macro_pop);
      bypass_write <= bypass_write ^ to_bypass;
      bypass_read <= bypass_read ^ bypass_pop;
      bypass_count <= bypass_count + 2'(to_bypass) - 2'(bypass_pop);
      arrive_sequence <= arrive_sequence + SEQUENCE_BITS'(fifo_in_valid);
      pop_sequence <= pop_sequence + SEQUENCE_BITS'(head_pop);
      run_write <= run_write + RUN_INDEX_BITS'(fifo_in_valid & fifo_in_start);
      run_read <= run_read + RUN_INDEX_BITS'(head_pop & head_start);
    end
  end

  // step the run address
  pbc_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_pop),
    .test_enable(test_en),
    .gated_clk  (head_clk)
  );

  always_ff @(posedge head_clk) begin
    next_addr <= head_addr + 1'b1;
  end

  // return credits to the gather unit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_in_credit <= 1'b0;
      fifo_run_credit <= 1'b0;
    end else begin
      fifo_in_credit <= head_pop;
      fifo_run_credit <= head_pop & head_start;
    end
  end

  // hold the index beats
  assign idx_ready = ~hold_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= '0;
    end else begin
      hold_valid <= (idx_valid & ~hold_valid) | (hold_valid & ~hold_pop);
    end
  end

  for (genvar i = 0; i < 2; i++) begin : gen_hold
    pbc_clock_gate u_hold_gate (
      .clk        (clk),
      .enable     (idx_valid[i] & ~hold_valid[i]),
      .test_enable(test_en),
      .gated_clk  (hold_clk[i])
    );

    always_ff @(posedge hold_clk[i]) begin
      hold_addr[i] <= idx_addr[i];
      hold_data[i] <= idx_data[i];
    end
  end

  // output skid
  assign out_load = pb_ready | ~out_valid;

  // Clear the valid flag one cycle before the logic enters reset
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= ~out_load | spare_valid | push;
    end
  end

  assign pb_valid = out_valid;

  // Keep one copy of the spare flag for each slice of the data and one for
  // the address, so that no copy steers more than 64 output flops.
  assign spare_valid = spare_full[SLICES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_full <= '0;
    end else begin
      spare_full <= {(SLICES + 1){~out_load & (spare_valid | push)}};
    end
  end

  // Load the output register only with a beat. Keep pb_ready in the last
  // level of the enable, because the port leaves it little time.
  assign out_busy = spare_valid | push;
  assign out_enable = (pb_ready & out_busy) | (~out_valid & out_busy);

  pbc_clock_gate u_out_gate (
    .clk        (clk),
    .enable     (out_enable),
    .test_enable(test_en),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    pb_addr <= spare_full[SLICES] ? spare_addr : push_addr;
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_slice
    always_ff @(posedge out_clk) begin
      pb_data[slice*SLICE_BITS +: SLICE_BITS] <= spare_full[slice] ? spare_data[slice*SLICE_BITS +: SLICE_BITS] : push_data[slice*SLICE_BITS +: SLICE_BITS];
    end
  end

  // load the spare with every pushed beat
  pbc_clock_gate u_spare_gate (
    .clk        (clk),
    .enable     (push),
    .test_enable(test_en),
    .gated_clk  (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_addr <= push_addr;
    spare_data <= push_data;
  end

  // report status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_taken <= 1'b0;
      out_empty <= 1'b1;
    end else begin
      beat_taken <= pb_valid & pb_ready;
      out_empty <= ~(out_valid | spare_valid | (bypass_count != 2'd0) | (macro_count != '0) | (hold_valid != '0) | (idx_valid != '0) | fifo_in_pending);
    end
  end

  // check the bank rules
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) stage_valid != '0 |-> !(read_valid && stage_valid[read_bank]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) stage_valid != '0 && to_macro |-> !stage_valid[write_bank]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) stage_load |-> write_entry != read_entry);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) macro_count <= (ENTRY_BITS + 1)'(1 << ENTRY_BITS));

endmodule
