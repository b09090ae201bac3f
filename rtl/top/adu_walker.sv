// ----------------------------------------------------------------------
// adu_walker.sv   Strided element walker and channel select
// ----------------------------------------------------------------------

module adu_walker
  import adu_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                   ctl_clk,
  input  logic                   rst_n,
  input  logic [4:0]             chan_shift,

  input  logic                   head_valid,
  input  logic [REQ_W-1:0]       head_data,
  input  logic [3:0]             head_id,
  output logic                   head_take,

  output logic                   out_valid,
  output logic [ELEM_W-1:0]      out_element,
  output logic [2:0]             out_channel,
  output logic                   out_allch,
  input  logic                   out_ready
);

  // ----------------------------------------------------------------------
  // Request fields
  // ----------------------------------------------------------------------

  logic [REQ_ADDR_W-1:0]   request_addr;
  logic [3:0]              request_opcode;
  logic                    request_compute;
  logic                    request_allch;
  logic [REQ_COUNT_W-1:0]  request_count;
  logic [REQ_STRIDE_W-1:0] request_stride;

  assign request_addr    = head_data[REQ_ADDR_LSB +: REQ_ADDR_W];
  assign request_opcode  = head_data[REQ_OPCODE_LSB +: 4];
  assign request_compute = request_opcode[3];
  assign request_allch   = request_compute & head_data[REQ_ALLCH_BIT];
  assign request_count   = head_data[REQ_COUNT_LSB +: REQ_COUNT_W];
  assign request_stride  = head_data[REQ_STRIDE_LSB +: REQ_STRIDE_W];

  // ----------------------------------------------------------------------
  // Element sequencing
  // ----------------------------------------------------------------------

  // walking is set between the first and the last element of a strided
  // compute request, while the request stays in the port's head register
  logic                    walking;
  logic [REQ_ADDR_W-1:0]   walk_addr;
  logic [REQ_COUNT_W-1:0]  walk_left;
  logic                    out_free;
  logic                    emit;
  logic                    strided;
  logic                    last;
  logic [REQ_ADDR_W-1:0]   element_addr;

  assign out_free     = !out_valid | out_ready;
  assign emit         = head_valid & out_free;
  assign strided      = request_compute & !request_allch;
  assign element_addr = walking ? walk_addr : request_addr;

  always_comb begin
    if (walking) begin
      last = (walk_left == '0);
    end else begin
      last = !strided | (request_count == '0);
    end
  end

  assign head_take = emit & last;

  always_ff @(posedge ctl_clk) begin
    if (!rst_n) begin
      walking <= 1'b0;
    end else if (emit) begin
      walking <= !last;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (emit) begin
      walk_addr <= element_addr + {{(REQ_ADDR_W-REQ_STRIDE_W){1'b0}}, request_stride};
      if (walking) begin
        walk_left <= walk_left - 1'b1;
      end else begin
        walk_left <= request_count - 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Channel and burst index
  // ----------------------------------------------------------------------

  // The shift is retimed here because it arrives from the far end of the
  // top, so a change reaches the walker one cycle after the register write.
  // burst_mask marks the burst bits that lie below the channel bits.
  logic [4:0]              shift;
  logic [BURST_W-1:0]      burst_mask;
  logic [BURST_W-1:0]      burst_mask_next;
  logic [BURST_W-1:0]      burst;
  logic [2:0]              channel;

  always_comb begin
    for (int k = 0; k < BURST_W; k++) begin
      burst_mask_next[k] = (k + 5 < 32'(chan_shift));
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (!rst_n) begin
      shift <= CHAN_SHIFT_RESET;
    end else begin
      shift <= chan_shift;
    end
  end

  always_ff @(posedge ctl_clk) begin
    burst_mask <= burst_mask_next;
  end

  assign burst   = (element_addr[47:8] & ~burst_mask) | (element_addr[44:5] & burst_mask);
  assign channel = element_addr[{1'b0, shift} +: 3];

  // ----------------------------------------------------------------------
  // Output register
  // ----------------------------------------------------------------------

  always_ff @(posedge ctl_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= head_valid;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (emit) begin
      out_element[EL_BURST_LSB +: BURST_W] <= burst;
      out_element[EL_REGION_LSB +: 8]      <= head_data[REQ_REGION_LSB +: 8];
      out_element[EL_TENSOR_LSB +: 8]      <= head_data[REQ_TENSOR_LSB +: 8];
      out_element[EL_OPCODE_LSB +: 4]      <= request_opcode;
      out_element[EL_ALLCH_BIT]            <= request_allch;
      out_element[EL_TAG_LSB +: 16]        <= head_data[REQ_TAG_LSB +: 16];
      out_element[EL_PORT_LSB +: 2]        <= 2'(PORT);
      out_element[EL_REQID_LSB +: 4]       <= head_id;
      out_channel                          <= channel;
      out_allch                            <= request_allch;
    end
  end

endmodule
