// Valid/ready stream source

module pbc_stream_source #(
  parameter int WIDTH = 256
) (
  input  logic             clk,
  output logic             valid,
  output logic [WIDTH-1:0] data,
  output logic             last,
  input  logic             ready
);

  typedef struct {
    logic [WIDTH-1:0] data;
    bit first;
    bit last;
  } beat_t;

  beat_t pending[$];

  // controls set by the test
  int stall_percent = 0;
  bit hold_new_block = 1'b0;
  bit freeze = 1'b0;

  // state seen by the monitors
  bit offering_first = 1'b0;
  int blocks_done = 0;
  int skip_to = 0;

  initial begin
    valid = 1'b0;
    data = '0;
    last = 1'b0;
  end

  task automatic push_block(input logic [WIDTH-1:0] beats[$]);
    foreach (beats[beat]) begin
      pending.push_back('{data: beats[beat], first: beat == 0, last: beat == beats.size() - 1});
    end
  endtask

  function automatic int depth();
    return pending.size();
  endfunction

  function automatic bit empty();
    return pending.size() == 0 && !valid;
  endfunction

  // Blocks begun or done; a block is begun once a beat of it has moved.
  function automatic int blocks_begun();
    return blocks_done + ((pending.size() > 0 && !pending[0].first) ? 1 : 0);
  endfunction

  // Drop beats up to the start of a block at the next edge, as a sender
  // reset together with the core does.
  function automatic void skip_blocks(int count);
    skip_to = count;
  endfunction

  // random data on an idle bus
  function automatic logic [WIDTH-1:0] filler();
    logic [WIDTH-1:0] value;
    for (int word = 0; word < (WIDTH + 31) / 32; word++) begin
      value[32 * word +: 32] = $urandom();
    end
    return value;
  endfunction

  always @(posedge clk) begin
    bit moved;
    bit offer;
    bit restarted;
    moved = valid && ready;
    if (moved) begin
      if (pending[0].last) begin
        blocks_done++;
      end
      void'(pending.pop_front());
    end

    // restart at a block boundary
    restarted = 1'b0;
    while (pending.size() > 0 && blocks_done < skip_to) begin
      restarted = valid && !moved;
      if (pending[0].last) begin
        blocks_done++;
      end
      void'(pending.pop_front());
    end

    // A raised valid stays raised with the same beat until it moves.
    if (!valid || moved || restarted) begin
      offer = pending.size() > 0 && !freeze;
      if (offer && pending[0].first && hold_new_block) begin
        offer = 1'b0;
      end
      if (offer && stall_percent > 0 && $urandom_range(99) < stall_percent) begin
        offer = 1'b0;
      end
      if (offer) begin
        valid <= 1'b1;
        data <= pending[0].data;
        last <= pending[0].last;
        offering_first <= pending[0].first;
      end else begin
        valid <= 1'b0;
        data <= filler();
        last <= 1'(($urandom() >> 7) & 1);
        offering_first <= 1'b0;
      end
    end
  end

endmodule
