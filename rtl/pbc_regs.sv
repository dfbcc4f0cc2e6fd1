// AHB-Lite register file

module pbc_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        test_en,

  // AHB-Lite slave
  input  logic        hsel,
  input  logic [7:0]  haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // configuration to the core
  output logic        cfg_ctrl_enable,
  output logic [26:0] cfg_out_base_h,
  output logic        cfg_send,
  output logic        cfg_restart,

  // status from the core
  input  logic [31:0] st_status,
  input  logic [31:0] st_blocks,
  input  logic [31:0] st_tiles,
  input  logic [31:0] st_beats,
  input  logic [31:0] st_errors,
  input  logic        need_config
);

  // word index of haddr[4:2]
  localparam logic [2:0] CTRL = 3'd0;
  localparam logic [2:0] OUT_BASE = 3'd1;
  localparam logic [2:0] STATUS = 3'd2;
  localparam logic [2:0] BLOCKS = 3'd3;
  localparam logic [2:0] TILES = 3'd4;
  localparam logic [2:0] BEATS = 3'd5;
  localparam logic [2:0] ERRORS = 3'd6;

  logic       transfer;
  logic [2:0] index;
  logic       mapped;
  logic       okay_read;
  logic       okay_write;
  logic       bad_transfer;
  logic       write_ctrl;
  logic       write_base;
  logic       config_write;
  logic       ctrl_value;
  logic [26:0] base_value;
  logic [31:0] read_value;
  logic       config_clk;
  logic       reset_send;
  logic       read_phase;
  logic       rdata_clk;

  // decode the address phase
  assign transfer = hsel & hready & htrans[1];
  assign index = haddr[4:2];
  assign mapped = (haddr[7:5] == 3'd0) && (haddr[1:0] == 2'd0) && (index != 3'd7) && (hsize == 3'd2);
  assign okay_read = transfer & mapped & ~hwrite;
  assign okay_write = transfer & mapped & hwrite;
  assign bad_transfer = transfer & ~mapped;

  // A read right after a write to the same register takes the new value from
  // hwdata, since the write lands only at the end of its data phase.
  assign ctrl_value = write_ctrl ? hwdata[0] : cfg_ctrl_enable;
  assign base_value = write_base ? hwdata[31:5] : cfg_out_base_h;

  // select the read word
  always_comb begin
    case (index)
      CTRL: read_value = {31'd0, ctrl_value};
      OUT_BASE: read_value = {base_value, 5'd0};
      STATUS: read_value = st_status;
      BLOCKS: read_value = st_blocks;
      TILES: read_value = st_tiles;
      BEATS: read_value = st_beats;
      ERRORS: read_value = st_errors;
      default: read_value = 32'd0;
    endcase
  end

  // register the data phase and the response
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      write_ctrl <= 1'b0;
      write_base <= 1'b0;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      read_phase <= 1'b0;
    end else begin
      write_ctrl <= okay_write && (index == CTRL);
      write_base <= okay_write && (index == OUT_BASE);
      hreadyout <= ~bad_transfer;
      hresp <= bad_transfer | ~hreadyout;
      read_phase <= okay_read;
    end
  end

  // Open the read data gate for a read and for the cycle after it, in which
  // hrdata returns to 0.
  pbc_clock_gate u_rdata_gate (
    .clk        (hclk),
    .enable     (okay_read | read_phase | ~hresetn),
    .test_enable(test_en),
    .gated_clk  (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!hresetn) begin
      hrdata <= 32'd0;
    end else begin
      hrdata <= okay_read ? read_value : 32'd0;
    end
  end

  // gate the configuration registers
  assign config_write = write_ctrl | write_base;

  pbc_clock_gate u_config_gate (
    .clk        (hclk),
    .enable     (config_write | ~hresetn),
    .test_enable(test_en),
    .gated_clk  (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!hresetn) begin
      cfg_ctrl_enable <= 1'b0;
      cfg_out_base_h <= 27'd0;
    end else begin
      cfg_ctrl_enable <= ctrl_value;
      cfg_out_base_h <= base_value;
    end
  end

  // Request a send in the cycle the new values appear. The first cycle after
  // hresetn sends the reset values as a restart.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      reset_send <= 1'b1;
      cfg_send <= 1'b0;
      cfg_restart <= 1'b0;
    end else begin
      reset_send <= 1'b0;
      cfg_send <= reset_send | config_write | need_config;
      cfg_restart <= reset_send | write_base;
    end
  end

endmodule
