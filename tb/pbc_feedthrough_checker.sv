// Monitor feedthrough checker

module pbc_feedthrough_checker
  import pbc_tb_pkg::*;
(
  input logic [7:0] mon_ctrl_in,
  input logic [7:0] mon_ctrl_out,
  input logic [7:0] mon_status_in,
  input logic [7:0] mon_status_out
);

  int unsigned checks = 0;
  int unsigned changes = 0;
  int unsigned mismatches = 0;

  // output bits seen rising and falling with their inputs, status in the low byte
  logic [15:0] rose = '0;
  logic [15:0] fell = '0;
  logic [15:0] last_seen = '0;
  bit seen_once = 1'b0;

  function automatic void clear_seen();
    rose = '0;
    fell = '0;
  endfunction

  // Compare both words a step after any of the four changes, so that the
  // block's assignments have settled. The drivers never change an input twice
  // within one picosecond, and an output that moves alone is caught too.
  always @(mon_ctrl_in or mon_ctrl_out or mon_status_in or mon_status_out) begin
    logic [15:0] inputs;
    logic [15:0] outputs;
    #1ps;
    inputs = {mon_ctrl_in, mon_status_in};
    outputs = {mon_ctrl_out, mon_status_out};
    checks++;
    if (outputs !== inputs) begin
      mismatches++;
      fail($sformatf("feedthrough: mon_ctrl_out 0x%02h for mon_ctrl_in 0x%02h, mon_status_out 0x%02h for mon_status_in 0x%02h",
                     mon_ctrl_out, mon_ctrl_in, mon_status_out, mon_status_in));
    end else begin
      if (seen_once && outputs != last_seen) begin
        changes++;
      end
      if (seen_once) begin
        rose |= outputs & ~last_seen;
        fell |= ~outputs & last_seen;
      end
      last_seen = outputs;
      seen_once = 1'b1;
    end
  end

endmodule
