// ----------------------------------------------------------------------
// adu_xbar.sv   Four-by-eight crossbar with channel credits
// ----------------------------------------------------------------------

module adu_xbar
  import adu_pkg::*;
(
  input  logic                                 ctl_clk,
  input  logic                                 rst_n,

  input  logic [PORTS-1:0]                     in_valid,
  input  logic [PORTS-1:0][ELEM_W-1:0]         in_element,
  input  logic [PORTS-1:0][2:0]                in_channel,
  input  logic [PORTS-1:0]                     in_allch,
  output logic [PORTS-1:0]                     in_ready,

  output logic [CHANNELS-1:0]                  out_valid,
  output logic [CHANNELS-1:0][ELEM_W-1:0]      out_element,
  input  logic [CHANNELS-1:0]                  credit_return
);

  // ----------------------------------------------------------------------
  // Input registers with skid
  // ----------------------------------------------------------------------

  logic [PORTS-1:0]                 main_valid;
  logic [PORTS-1:0][ELEM_W-1:0]     main_element;
  logic [PORTS-1:0][2:0]            main_channel;
  logic [PORTS-1:0]                 main_allch;
  logic [PORTS-1:0]                 skid_valid;
  logic [PORTS-1:0][ELEM_W-1:0]     skid_element;
  logic [PORTS-1:0][2:0]            skid_channel;
  logic [PORTS-1:0]                 skid_allch;
  logic [PORTS-1:0]                 dequeue;
  logic [PORTS-1:0]                 main_free;
  logic [PORTS-1:0]                 arrive;

  assign in_ready  = ~skid_valid;
  assign arrive    = in_valid & in_ready;
  assign main_free = ~main_valid | dequeue;

  always_ff @(posedge ctl_clk) begin
    if (!rst_n) begin
      main_valid <= '0;
      skid_valid <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (main_free[p]) begin
          main_valid[p] <= skid_valid[p] | arrive[p];
          skid_valid[p] <= 1'b0;
        end else begin
          skid_valid[p] <= skid_valid[p] | arrive[p];
        end
      end
    end
  end

  always_ff @(posedge ctl_clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (main_free[p]) begin
        if (skid_valid[p]) begin
          main_element[p] <= skid_element[p];
          main_channel[p] <= skid_channel[p];
          main_allch[p]   <= skid_allch[p];
        end else begin
          main_element[p] <= in_element[p];
          main_channel[p] <= in_channel[p];
          main_allch[p]   <= in_allch[p];
        end
      end
      if (!skid_valid[p]) begin
        skid_element[p] <= in_element[p];
        skid_channel[p] <= in_channel[p];
        skid_allch[p]   <= in_allch[p];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Channel credits
  // ----------------------------------------------------------------------

  logic [CHANNELS-1:0]       return_q;
  logic [CHANNELS-1:0][3:0]  credit;
  logic [CHANNELS-1:0][3:0]  credit_next;
  logic [CHANNELS-1:0]       credit_ok;
  logic [CHANNELS-1:0]       sent;

  // Returns come from the far stations, so they are registered first. The
  // loop from a send to the reuse of its credit is then 7 cycles when the
  // partition frees the entry at once, within the 8 credits.
  always_ff @(posedge ctl_clk) begin
    if (!rst_n) begin
      return_q <= '0;
    end else begin
      return_q <= credit_return;
    end
  end

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      credit_next[c] = credit[c];
      if (sent[c] & !return_q[c]) begin
        credit_next[c] = credit[c] - 4'd1;
      end else if (!sent[c] & return_q[c]) begin
        credit_next[c] = credit[c] + 4'd1;
      end
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (!rst_n) begin
      credit    <= {CHANNELS{4'(IN_FIFO_DEPTH)}};
      credit_ok <= '1;
    end else begin
      credit <= credit_next;
      for (int c = 0; c < CHANNELS; c++) begin
        credit_ok[c] <= return_q[c] | ((credit[c] != 4'd0) & !(sent[c] & (credit[c] == 4'd1)));
      end
    end
  end

  // ----------------------------------------------------------------------
  // All-channel arbiter
  // ----------------------------------------------------------------------

  // Once picked, an all-channel element is held until all eight channels
  // show a credit. Normal grants stop while any all-channel element waits
  // at an input, so the eight credits are collected as they return.
  logic [PORTS-1:0]          allch_request;
  logic                      allch_any;
  logic                      allch_hold;
  logic [PORTS-1:0]          allch_held;
  logic [PORTS-1:0]          allch_pick;
  logic [PORTS-1:0]          allch_select;
  logic [1:0]                allch_pointer;
  logic                      allch_send;
  logic                      credit_all;

  assign allch_request = main_valid & main_allch;
  assign allch_any     = |allch_request;
  assign credit_all    = &credit_ok;

  always_comb begin
    allch_pick = '0;
    for (int k = PORTS - 1; k >= 0; k--) begin
      if (allch_request[(32'(allch_pointer) + k) % PORTS]) begin
        allch_pick = '0;
        allch_pick[(32'(allch_pointer) + k) % PORTS] = 1'b1;
      end
    end
  end

  assign allch_select = allch_hold ? allch_held : allch_pick;
  assign allch_send   = allch_any & credit_all;

  always_ff @(posedge ctl_clk) begin
    if (!rst_n) begin
      allch_hold    <= 1'b0;
      allch_held    <= '0;
      allch_pointer <= '0;
    end else if (allch_send) begin
      allch_hold <= 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        if (allch_select[p]) begin
          allch_pointer <= 2'(p + 1);
        end
      end
    end else if (allch_any & !allch_hold) begin
      allch_hold <= 1'b1;
      allch_held <= allch_pick;
    end
  end

  // ----------------------------------------------------------------------
  // Channel arbiters
  // ----------------------------------------------------------------------

  logic [CHANNELS-1:0][PORTS-1:0]  request;
  logic [CHANNELS-1:0][PORTS-1:0]  grant;
  logic [CHANNELS-1:0][1:0]        pointer;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      for (int p = 0; p < PORTS; p++) begin
        request[c][p] = main_valid[p] & !main_allch[p] & (main_channel[p] == 3'(c));
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      grant[c] = '0;
      if (credit_ok[c] & !allch_any) begin
        for (int k = PORTS - 1; k >= 0; k--) begin
          if (request[c][(32'(pointer[c]) + k) % PORTS]) begin
            grant[c] = '0;
            grant[c][(32'(pointer[c]) + k) % PORTS] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        for (int p = 0; p < PORTS; p++) begin
          if (grant[c][p]) begin
            pointer[c] <= 2'(p + 1);
          end
        end
      end
    end
  end

  always_comb begin
    dequeue = allch_send ? allch_select : '0;
    for (int c = 0; c < CHANNELS; c++) begin
      dequeue = dequeue | grant[c];
      sent[c] = (|grant[c]) | allch_send;
    end
  end

  // ----------------------------------------------------------------------
  // Output registers
  // ----------------------------------------------------------------------

  // An all-channel send and a normal grant never meet, so one AND-OR per
  // channel serves both.
  logic [CHANNELS-1:0][PORTS-1:0]   select;
  logic [CHANNELS-1:0][ELEM_W-1:0]  element_mux;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      select[c]      = grant[c] | (allch_send ? allch_select : '0);
      element_mux[c] = '0;
      for (int p = 0; p < PORTS; p++) begin
        element_mux[c] = element_mux[c] | (main_element[p] & {ELEM_W{select[c][p]}});
      end
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else begin
      out_valid <= sent;
    end
  end

  always_ff @(posedge ctl_clk) begin
    out_element <= element_mux;
  end

endmodule
