// AHB-Lite master

module pbc_ahb_master
  import pbc_tb_pkg::*;
(
  input  logic        hclk,
  output logic        hsel,
  output logic [7:0]  haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  // Another slave owns some data phases, so the bench drives hready.
  logic other_phase = 1'b0;
  logic other_ready = 1'b1;
  int other_left = 0;

  assign hready = other_phase ? other_ready : hreadyout;

  // register values as the bench has written them
  logic mirror_enable = 1'b0;
  logic [26:0] mirror_base = '0;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
  end

  function automatic void clear_mirror();
    mirror_enable = 1'b0;
    mirror_base = '0;
  endfunction

  function automatic logic [31:0] mirror_value(logic [7:0] addr);
    if (addr == REG_CTRL) begin
      return {31'b0, mirror_enable};
    end
    return {mirror_base, 5'b0};
  endfunction

  // Build a write; a register that it changes is read back with its new value.
  function automatic ahb_op_t write_op(logic [7:0] addr, logic [31:0] value, logic [2:0] size = 3'd2);
    ahb_op_t op;
    op = '{write: 1'b1, addr: addr, size: size, trans: 2'b10, wdata: value, other_slave: 1'b0, other_waits: 0,
           check_data: 1'b0, expect_data: '0, expect_error: !register_mapped(addr, size), rdata: '0, error: 1'b0};
    if (register_mapped(addr, size) && addr == REG_CTRL) begin
      mirror_enable = value[0];
    end
    if (register_mapped(addr, size) && addr == REG_OUT_BASE) begin
      mirror_base = value[31:5];
    end
    return op;
  endfunction

  function automatic ahb_op_t read_op(logic [7:0] addr, logic [2:0] size = 3'd2);
    ahb_op_t op;
    op = '{write: 1'b0, addr: addr, size: size, trans: 2'b10, wdata: '0, other_slave: 1'b0, other_waits: 0,
           check_data: 1'b0, expect_data: '0, expect_error: !register_mapped(addr, size), rdata: '0, error: 1'b0};
    if (register_mapped(addr, size) && (addr == REG_CTRL || addr == REG_OUT_BASE)) begin
      op.check_data = 1'b1;
      op.expect_data = mirror_value(addr);
    end
    return op;
  endfunction

  function automatic ahb_op_t read_expect(logic [7:0] addr, logic [31:0] value);
    ahb_op_t op;
    op = read_op(addr);
    op.check_data = 1'b1;
    op.expect_data = value;
    return op;
  endfunction

  // Address phase that is not a transfer to this slave.
  function automatic ahb_op_t idle_op(logic [1:0] trans, bit selected);
    ahb_op_t op;
    op = read_op(REG_CTRL);
    op.trans = trans;
    op.check_data = 1'b0;
    op.expect_error = 1'b0;
    op.other_slave = !selected;
    return op;
  endfunction

  function automatic ahb_op_t other_op(int waits);
    ahb_op_t op;
    op = idle_op(2'b10, 1'b0);
    op.other_waits = waits;
    return op;
  endfunction

  task automatic drive_address(input bit active, input ahb_op_t op);
    if (active) begin
      hsel = !op.other_slave;
      haddr = op.addr;
      htrans = op.trans;
      hwrite = op.write;
      hsize = op.size;
    end else begin
      hsel = $urandom_range(1);
      haddr = 8'($urandom());
      htrans = 2'b00;
      hwrite = $urandom_range(1);
      hsize = 3'($urandom());
    end
  endtask

  // Run transfers back to back. The bus is driven and sampled at falling hclk
  // edges, half a cycle from the slave's edge, to avoid a race between a
  // resumed task and the design's registers. With aligned set the caller is at
  // a falling edge and the first address phase starts there.
  task automatic run(inout ahb_op_t ops[$], input bit aligned = 1'b0);
    int next_op;
    int data_phase;
    ahb_op_t spare;
    logic sampled_ready;
    logic [31:0] sampled_rdata;
    logic sampled_resp;
    spare = idle_op(2'b00, 1'b1);
    if (!aligned) begin
      @(negedge hclk);
    end
    next_op = 0;
    data_phase = -1;
    drive_address(ops.size() > 0, (ops.size() > 0) ? ops[0] : spare);
    sampled_ready = other_phase ? other_ready : hreadyout;
    sampled_rdata = hrdata;
    sampled_resp = hresp;
    while (next_op < ops.size() || data_phase >= 0) begin
      @(negedge hclk);
      if (sampled_ready) begin
        // data phase completes
        if (data_phase >= 0 && !ops[data_phase].other_slave) begin
          ops[data_phase].rdata = sampled_rdata;
          ops[data_phase].error = sampled_resp;
        end

        // address phase moves to data phase
        if (next_op < ops.size()) begin
          data_phase = next_op;
          next_op++;
        end else begin
          data_phase = -1;
        end
        if (data_phase >= 0) begin
          hwdata = ops[data_phase].write ? ops[data_phase].wdata : $urandom();
          other_phase = ops[data_phase].other_slave && ops[data_phase].trans[1];
          other_ready = ops[data_phase].other_waits == 0;
          other_left = ops[data_phase].other_waits;
        end else begin
          hwdata = $urandom();
          other_phase = 1'b0;
          other_ready = 1'b1;
        end
        drive_address(next_op < ops.size(), (next_op < ops.size()) ? ops[next_op] : spare);
      end else if (other_phase) begin
        other_left--;
        other_ready = other_left <= 0;
      end

      // responses of this cycle
      sampled_ready = other_phase ? other_ready : hreadyout;
      sampled_rdata = hrdata;
      sampled_resp = hresp;
    end

    // check outcomes
    foreach (ops[index]) begin
      if (ops[index].error != ops[index].expect_error) begin
        fail($sformatf("AHB %s 0x%02h size %0d: response %s, expected %s", ops[index].write ? "write" : "read",
                       ops[index].addr, ops[index].size, ops[index].error ? "ERROR" : "OKAY",
                       ops[index].expect_error ? "ERROR" : "OKAY"));
      end else if (ops[index].check_data && !ops[index].error && ops[index].rdata !== ops[index].expect_data) begin
        fail($sformatf("AHB read 0x%02h returned 0x%08h, expected 0x%08h", ops[index].addr, ops[index].rdata,
                       ops[index].expect_data));
      end
    end
  endtask

  task automatic write(input logic [7:0] addr, input logic [31:0] value);
    ahb_op_t ops[$];
    ops.push_back(write_op(addr, value));
    run(ops);
  endtask

  task automatic read(input logic [7:0] addr, output logic [31:0] value);
    ahb_op_t ops[$];
    ops.push_back(read_op(addr));
    run(ops);
    value = ops[0].rdata;
  endtask

  task automatic check_read(input logic [7:0] addr, input logic [31:0] value);
    ahb_op_t ops[$];
    ops.push_back(read_expect(addr, value));
    run(ops);
  endtask

endmodule
