// ----------------------------------------------------------------------
// adu_cfg.sv   Top registers and partition configuration bus
// ----------------------------------------------------------------------

module adu_cfg
  import adu_pkg::*;
(
  input  logic                         ctl_clk,
  input  logic                         rst_n,
  input  logic                         fab_up,

  input  logic                         hs_req,
  input  logic                         hs_write,
  input  logic [15:2]                  hs_addr,
  input  logic [31:0]                  hs_wdata,
  output logic                         hs_ack,
  output logic [31:0]                  hs_rdata,

  output logic [4:0]                   chan_shift,

  output logic [CHANNELS-1:0]          cfg_valid,
  output logic                         cfg_write,
  output logic [8:0]                   cfg_addr,
  output logic [31:0]                  cfg_wdata,
  input  logic [CHANNELS-1:0]          cfg_ack,
  input  logic [CHANNELS-1:0][31:0]    cfg_rdata
);

  // ----------------------------------------------------------------------
  // Crossing inputs
  // ----------------------------------------------------------------------

  // The synchronizers have no reset, as on the fab_clk side, so that the
  // handshake sees the real request level as soon as it leaves reset.
  logic request_seen;
  logic fab_running;
  logic handshake_rst_n;

  adu_sync #(.WIDTH(1)) u_req_sync (
    .clk   (ctl_clk),
    .rst_n (1'b1),
    .d     (hs_req),
    .q     (request_seen)
  );

  adu_sync #(.WIDTH(1)) u_fab_reset_sync (
    .clk   (ctl_clk),
    .rst_n (1'b1),
    .d     (fab_up),
    .q     (fab_running)
  );

  assign handshake_rst_n = rst_n & fab_running;

  // ----------------------------------------------------------------------
  // Address decode
  // ----------------------------------------------------------------------

  logic       select_id;
  logic       select_ctrl;
  logic       select_table;
  logic [2:0] channel;

  assign select_id    = (hs_addr == 14'h0000);
  assign select_ctrl  = (hs_addr == 14'h0001);
  assign select_table = hs_addr[15] & !hs_addr[14];
  assign channel      = hs_addr[13:11];

  // ----------------------------------------------------------------------
  // Access sequencing
  // ----------------------------------------------------------------------

  typedef enum logic [1:0] {
    SETTLE,
    IDLE,
    TABLE,
    DONE
  } state_t;

  state_t     state;
  logic       table_wait;
  logic [2:0] table_channel;
  logic       start;
  logic       table_done;

  // After a reset of either side the handshake settles until the request
  // is seen low, so that a request raised before the reset is never taken
  // a second time. table_wait follows the partition access alone and is
  // kept through a fab_clk reset, so an abandoned access still drains its
  // cfg_ack before the next one is sent.
  assign start      = (state == IDLE) & request_seen & !table_wait;
  assign table_done = |cfg_ack;

  always_ff @(posedge ctl_clk) begin
    if (!handshake_rst_n) begin
      state  <= SETTLE;
      hs_ack <= 1'b0;
    end else begin
      case (state)
        SETTLE: begin
          if (!request_seen) begin
            state <= IDLE;
          end
        end

        IDLE: begin
          if (start & select_table) begin
            state <= TABLE;
          end else if (start) begin
            state  <= DONE;
            hs_ack <= 1'b1;
          end
        end

        TABLE: begin
          if (table_done) begin
            state  <= DONE;
            hs_ack <= 1'b1;
          end
        end

        DONE: begin
          if (!request_seen) begin
            state  <= IDLE;
            hs_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (!rst_n) begin
      table_wait <= 1'b0;
      cfg_valid  <= '0;
    end else begin
      cfg_valid <= '0;
      if (start & select_table) begin
        table_wait           <= 1'b1;
        cfg_valid[channel]   <= 1'b1;
      end else if (table_done) begin
        table_wait <= 1'b0;
      end
    end
  end

  // The bus words load on the synchronized request alone, which keeps the
  // decode and table_wait off this wide enable.
  always_ff @(posedge ctl_clk) begin
    if (request_seen & (state == IDLE)) begin
      cfg_write     <= hs_write;
      cfg_addr      <= hs_addr[10:2];
      cfg_wdata     <= hs_wdata;
      table_channel <= channel;
    end
  end

  // ----------------------------------------------------------------------
  // Registers and read data
  // ----------------------------------------------------------------------

  always_ff @(posedge ctl_clk) begin
    if (!rst_n) begin
      chan_shift <= CHAN_SHIFT_RESET;
    end else if (start & select_ctrl & hs_write) begin
      chan_shift <= hs_wdata[4:0];
    end
  end

  // Register reads load on the synchronized request while idle. A table
  // read replaces the word with the partition's at the edge that raises
  // hs_ack.
  always_ff @(posedge ctl_clk) begin
    if (request_seen & (state == IDLE)) begin
      if (select_id) begin
        hs_rdata <= ADU_ID_VALUE;
      end else if (select_ctrl) begin
        hs_rdata <= {27'd0, chan_shift};
      end else begin
        hs_rdata <= '0;
      end
    end else if ((state == TABLE) & table_done) begin
      hs_rdata <= cfg_rdata[table_channel];
    end
  end

endmodule
