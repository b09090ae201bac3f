// ----------------------------------------------------------------------
// adu_flight.sv   Retiming stations between centre and partitions
// ----------------------------------------------------------------------

module adu_flight
  import adu_pkg::*;
(
  input  logic                                 ctl_clk,
  input  logic                                 rst_n,

  // centre side, down
  input  logic                                 chan_rst_n,
  input  logic [CHANNELS-1:0]                  elem_valid,
  input  logic [CHANNELS-1:0][ELEM_W-1:0]      elem_data,
  input  logic                                 go,
  input  logic [CHANNELS-1:0]                  cfg_valid,
  input  logic                                 cfg_write,
  input  logic [8:0]                           cfg_addr,
  input  logic [31:0]                          cfg_wdata,

  // centre side, up
  output logic [CHANNELS-1:0]                  credit_return,
  output logic [CHANNELS-1:0][1:0]             done_valid,
  output logic [CHANNELS-1:0][3:0]             done_port,
  output logic [CHANNELS-1:0][7:0]             done_id,
  output logic [CHANNELS-1:0]                  bar_ready,
  output logic [CHANNELS-1:0]                  bar_phase,
  output logic [CHANNELS-1:0]                  cfg_ack,
  output logic [CHANNELS-1:0][31:0]            cfg_rdata,

  // partition side
  output logic [CHANNELS-1:0]                  part_rst_n,
  output logic [CHANNELS-1:0]                  part_in_valid,
  output logic [CHANNELS-1:0][ELEM_W-1:0]      part_in_data,
  input  logic [CHANNELS-1:0]                  part_in_credit,
  output logic [CHANNELS-1:0]                  part_cfg_valid,
  output logic [CHANNELS-1:0]                  part_cfg_write,
  output logic [CHANNELS-1:0][8:0]             part_cfg_addr,
  output logic [CHANNELS-1:0][31:0]            part_cfg_wdata,
  input  logic [CHANNELS-1:0]                  part_cfg_ack,
  input  logic [CHANNELS-1:0][31:0]            part_cfg_rdata,
  input  logic [CHANNELS-1:0]                  part_bar_ready,
  input  logic [CHANNELS-1:0]                  part_bar_phase,
  output logic [CHANNELS-1:0]                  part_bar_go,
  input  logic [CHANNELS-1:0][1:0]             part_done_valid,
  input  logic [CHANNELS-1:0][3:0]             part_done_port,
  input  logic [CHANNELS-1:0][7:0]             part_done_id
);

  // ----------------------------------------------------------------------
  // Reset pipeline
  // ----------------------------------------------------------------------

  // One flop per channel and no reset of its own, so all eight partitions
  // see the same edge.
  always_ff @(posedge ctl_clk) begin
    part_rst_n <= {CHANNELS{chan_rst_n}};
  end

  // ----------------------------------------------------------------------
  // Down stations
  // ----------------------------------------------------------------------

  always_ff @(posedge ctl_clk) begin
    if (!rst_n) begin
      part_in_valid  <= '0;
      part_cfg_valid <= '0;
      part_bar_go    <= '0;
    end else begin
      part_in_valid  <= elem_valid;
      part_cfg_valid <= cfg_valid;
      part_bar_go    <= {CHANNELS{go}};
    end
  end

  always_ff @(posedge ctl_clk) begin
    part_in_data   <= elem_data;
    part_cfg_write <= {CHANNELS{cfg_write}};
    part_cfg_addr  <= {CHANNELS{cfg_addr}};
    part_cfg_wdata <= {CHANNELS{cfg_wdata}};
  end

  // ----------------------------------------------------------------------
  // Up stations
  // ----------------------------------------------------------------------

  always_ff @(posedge ctl_clk) begin
    if (!rst_n) begin
      credit_return <= '0;
      done_valid    <= '0;
      bar_ready     <= '0;
      bar_phase     <= '0;
      cfg_ack       <= '0;
    end else begin
      credit_return <= part_in_credit;
      done_valid    <= part_done_valid;
      bar_ready     <= part_bar_ready;
      bar_phase     <= part_bar_phase;
      cfg_ack       <= part_cfg_ack;
    end
  end

  always_ff @(posedge ctl_clk) begin
    done_port <= part_done_port;
    done_id   <= part_done_id;
    cfg_rdata <= part_cfg_rdata;
  end

endmodule
