// ----------------------------------------------------------------------
// chan_in.sv   Partition input FIFO and barrier
// ----------------------------------------------------------------------

module chan_in
  import adu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              in_valid,
  input  logic [ELEM_W-1:0] in_data,
  output logic              in_credit,

  output logic              head_valid,
  output logic [ELEM_W-1:0] head_data,
  input  logic              head_take,

  input  logic              pipe_earlier,
  input  logic              pipe_allch,
  input  logic              map_allch,

  input  logic [1:0]        quiet,
  input  logic [1:0]        cred_ge2,
  input  logic [1:0]        cred_ge5,

  output logic              bar_ready,
  output logic              bar_phase,
  input  logic              bar_go,

  output logic              seq_go,
  output logic              seq_allch,
  output logic              allch_wait
);

  localparam int DEPTH = IN_FIFO_DEPTH;
  localparam int PTR_W = $clog2(DEPTH);

  // ----------------------------------------------------------------------
  // Partition input register
  // ----------------------------------------------------------------------

  logic              in_valid_q;
  logic [ELEM_W-1:0] in_data_q;
  logic              bar_go_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      bar_go_q   <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
      bar_go_q   <= bar_go;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= in_data;
  end

  // ----------------------------------------------------------------------
  // FIFO storage
  // ----------------------------------------------------------------------

  logic [PTR_W-1:0]  write_ptr;
  logic [PTR_W-1:0]  read_ptr;
  logic [PTR_W:0]    count;
  logic [ELEM_W-1:0] slot [DEPTH];

  // Every arriving element is written and counted, also when it bypasses,
  // and a bypass then moves the read pointer past it in the same edge. This
  // keeps the late head_take out of the slot enables and the write pointer.
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic              slot_clk;
    logic [ELEM_W-1:0] slot_q;

    adu_clk_gate u_gate (
      .clk         (clk),
      .enable      (in_valid_q && (write_ptr == PTR_W'(i))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= in_data_q;
    end

    assign slot[i] = slot_q;
  end

  // ----------------------------------------------------------------------
  // Head and bypass
  // ----------------------------------------------------------------------

  logic fifo_empty;
  logic link_up;
  logic allch_hold;

  assign fifo_empty = (count == '0);
  assign head_data  = fifo_empty ? in_data_q : slot[read_ptr];
  assign head_valid = (!fifo_empty || in_valid_q) && link_up && !allch_hold;

  logic [PTR_W:0] count_kept;
  logic [PTR_W:0] count_taken;

  assign count_kept  = count + {{PTR_W{1'b0}}, in_valid_q};
  assign count_taken = count_kept - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (in_valid_q) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (head_take) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= head_take ? count_taken : count_kept;
    end
  end

  // ----------------------------------------------------------------------
  // Element credit
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_credit <= 1'b0;
    end else begin
      in_credit <= head_take;
    end
  end

  // ----------------------------------------------------------------------
  // Barrier
  // ----------------------------------------------------------------------

  logic head_allch;
  logic allch_present;
  logic raise;
  logic release_seen;

  assign head_allch = head_data[EL_ALLCH_BIT] && head_data[EL_OPCODE_LSB+3];

  // head_take is left out to keep the queue-full lookup off this path.
  // With nothing earlier in the pipe a valid head is taken at once, or one
  // cycle later behind a table access, well inside the barrier round trip.
  assign allch_present = (head_valid && head_allch) || pipe_allch;

  // The first barrier after reset carries the link reset sequence, which
  // needs only the credits of its two switches.
  always_comb begin
    if (!link_up) begin
      raise = &cred_ge2;
    end else begin
      raise = allch_present && !pipe_earlier && (&quiet) && (&cred_ge5);
    end
  end

  // An all-channel release is taken only once the operation's entry sits
  // in the mapped register. The barrier round trip is longer than the two
  // edges it needs to get there, so this never delays a release.
  assign release_seen = bar_ready && (bar_go_q != bar_phase);
  assign seq_go       = release_seen && (!link_up || map_allch);
  assign seq_allch    = link_up;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bar_ready  <= 1'b0;
      bar_phase  <= 1'b0;
      link_up    <= 1'b0;
      allch_hold <= 1'b0;
    end else begin
      if (seq_go) begin
        bar_ready <= 1'b0;
        bar_phase <= !bar_phase;
        link_up   <= 1'b1;
      end else if (!bar_ready && raise) begin
        bar_ready <= 1'b1;
      end

      if (head_take && head_allch) begin
        allch_hold <= 1'b1;
      end else if (seq_go && seq_allch) begin
        allch_hold <= 1'b0;
      end
    end
  end

  // Every element ahead of a held all-channel operation has left the FIFO,
  // so the issue stages may close their batches from here on.
  assign allch_wait = allch_hold;

endmodule
