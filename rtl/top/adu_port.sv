// ----------------------------------------------------------------------
// adu_port.sv   Fabric request port and request IDs
// ----------------------------------------------------------------------

module adu_port
  import adu_pkg::*;
(
  input  logic                   ctl_clk,
  input  logic                   rst_n,
  input  logic                   link_up,

  input  logic                   req_valid,
  output logic                   req_ready,
  input  logic [REQ_W-1:0]       req_data,

  input  logic                   cpl_free,

  output logic                   head_valid,
  output logic [REQ_W-1:0]       head_data,
  output logic [3:0]             head_id,
  input  logic                   head_take,

  output logic                   alloc_valid,
  output logic [3:0]             alloc_id,
  output logic [REQ_COUNT_W:0]   alloc_count
);

  // ----------------------------------------------------------------------
  // Pin register, skid register and head register
  // ----------------------------------------------------------------------

  logic                 accept;
  logic                 capture_valid;
  logic                 capture_new;
  logic [REQ_W-1:0]     capture_data;
  logic [3:0]           capture_id;
  logic                 skid_valid;
  logic [REQ_W-1:0]     skid_data;
  logic [3:0]           skid_id;
  logic                 head_free;
  logic                 capture_move;
  logic [3:0]           next_id;

  assign accept       = req_valid & req_ready;
  assign head_free    = !head_valid | head_take;
  assign capture_move = capture_valid & (head_free | !skid_valid);

  // The pin register loads on req_ready alone, valid or not, which keeps
  // the walker's take off its wide enable. req_ready is high only when the
  // register is free or moving on at this edge.
  always_ff @(posedge ctl_clk) begin
    if (req_ready) begin
      capture_data <= req_data;
      capture_id   <= next_id;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_new   <= 1'b0;
      next_id       <= '0;
    end else begin
      capture_valid <= accept | (capture_valid & !capture_move);
      capture_new   <= accept;
      if (accept) begin
        next_id <= next_id + 4'd1;
      end
    end
  end

  // skid is older than the pin register
  always_ff @(posedge ctl_clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      if (head_free) begin
        skid_valid <= capture_valid;
      end
    end else begin
      skid_valid <= capture_valid & !head_free;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (capture_move & (skid_valid | !head_free)) begin
      skid_data <= capture_data;
      skid_id   <= capture_id;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= skid_valid | capture_valid;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (head_free) begin
      if (skid_valid) begin
        head_data <= skid_data;
        head_id   <= skid_id;
      end else begin
        head_data <= capture_data;
        head_id   <= capture_id;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Element count for the completion counter
  // ----------------------------------------------------------------------

  logic                 capture_compute;
  logic                 capture_allch;
  logic [REQ_COUNT_W:0] capture_elements;

  assign capture_compute = capture_data[REQ_OPCODE_LSB+3];
  assign capture_allch   = capture_compute & capture_data[REQ_ALLCH_BIT];

  always_comb begin
    if (!capture_compute) begin
      capture_elements = 13'd1;
    end else if (capture_allch) begin
      capture_elements = 13'd8;
    end else begin
      capture_elements = {1'b0, capture_data[REQ_COUNT_LSB +: REQ_COUNT_W]} + 13'd1;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (!rst_n) begin
      alloc_valid <= 1'b0;
    end else begin
      alloc_valid <= capture_new;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (capture_new) begin
      alloc_id    <= capture_id;
      alloc_count <= capture_elements;
    end
  end

  // ----------------------------------------------------------------------
  // Ready from occupancy and outstanding IDs
  // ----------------------------------------------------------------------

  // req_ready for the next cycle must hold even if nothing drains. It is
  // computed as if the current cycle transfers whenever req_ready is high,
  // which keeps req_valid off its path and costs a cycle only when a port
  // pauses with one slot or one ID left.
  logic [1:0] held;
  logic [1:0] held_next;
  logic [1:0] held_bound;
  logic [4:0] outstanding;
  logic [4:0] outstanding_next;
  logic [4:0] outstanding_bound;
  logic       head_leaves;

  assign head_leaves = head_valid & head_take;

  always_comb begin
    held_next = held;
    if (accept & !head_leaves) begin
      held_next = held + 2'd1;
    end else if (!accept & head_leaves) begin
      held_next = held - 2'd1;
    end
  end

  always_comb begin
    held_bound = held;
    if (req_ready & !head_leaves) begin
      held_bound = held + 2'd1;
    end else if (!req_ready & head_leaves) begin
      held_bound = held - 2'd1;
    end
  end

  always_comb begin
    outstanding_next = outstanding;
    if (accept & !cpl_free) begin
      outstanding_next = outstanding + 5'd1;
    end else if (!accept & cpl_free) begin
      outstanding_next = outstanding - 5'd1;
    end
  end

  always_comb begin
    outstanding_bound = outstanding;
    if (req_ready & !cpl_free) begin
      outstanding_bound = outstanding + 5'd1;
    end else if (!req_ready & cpl_free) begin
      outstanding_bound = outstanding - 5'd1;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (!rst_n) begin
      held        <= '0;
      outstanding <= '0;
      req_ready   <= 1'b0;
    end else begin
      held        <= held_next;
      outstanding <= outstanding_next;
      req_ready   <= link_up & (held_bound != 2'd3) & (outstanding_bound < 5'(REQ_IDS));
    end
  end

endmodule
