// AHB-Lite response checker

module pbc_ahb_checker
  import pbc_tb_pkg::*;
(
  input logic        hclk,
  input logic        hresetn,
  input logic        enable,
  input logic        hsel,
  input logic [7:0]  haddr,
  input logic [1:0]  htrans,
  input logic        hwrite,
  input logic [2:0]  hsize,
  input logic        hready,
  input logic [31:0] hrdata,
  input logic        hreadyout,
  input logic        hresp
);

  typedef enum int {
    PHASE_NONE,
    PHASE_WRITE,
    PHASE_READ,
    PHASE_ERROR_FIRST,
    PHASE_ERROR_SECOND
  } phase_t;

  phase_t phase = PHASE_NONE;
  bit reset_seen = 1'b0;
  longint transfers = 0;
  longint errors = 0;

  function automatic string outputs();
    return $sformatf("hreadyout %0b hresp %0b hrdata 0x%08h", hreadyout, hresp, hrdata);
  endfunction

  always @(posedge hclk) begin
    phase_t next_phase;

    // responses of the cycle that ends here
    if (enable && reset_seen) begin
      case (phase)
        PHASE_NONE, PHASE_WRITE: begin
          if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== '0) begin
            fail($sformatf("AHB %s data phase: %s, expected hreadyout 1 hresp 0 hrdata 0",
                           phase == PHASE_WRITE ? "write" : "idle", outputs()));
          end
        end
        PHASE_READ: begin
          if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
            fail($sformatf("AHB read data phase: %s, expected OKAY with no wait state", outputs()));
          end
        end
        PHASE_ERROR_FIRST: begin
          if (hreadyout !== 1'b0 || hresp !== 1'b1 || hrdata !== '0) begin
            fail($sformatf("AHB ERROR first cycle: %s, expected hreadyout 0 hresp 1 hrdata 0", outputs()));
          end
        end
        default: begin
          if (hreadyout !== 1'b1 || hresp !== 1'b1 || hrdata !== '0) begin
            fail($sformatf("AHB ERROR second cycle: %s, expected hreadyout 1 hresp 1 hrdata 0", outputs()));
          end
        end
      endcase
    end

    // next data phase
    next_phase = phase;
    if (phase == PHASE_ERROR_FIRST) begin
      next_phase = PHASE_ERROR_SECOND;
    end else if (hready) begin
      next_phase = PHASE_NONE;
      if (hsel && htrans[1] && hresetn) begin
        transfers++;
        if (!register_mapped(haddr, hsize)) begin
          next_phase = PHASE_ERROR_FIRST;
          errors++;
        end else if (hwrite) begin
          next_phase = PHASE_WRITE;
        end else begin
          next_phase = PHASE_READ;
        end
      end
    end
    if (!hresetn) begin
      next_phase = PHASE_NONE;
      reset_seen <= 1'b1;
    end
    phase <= next_phase;
  end

endmodule
