// ----------------------------------------------------------------------
// chan_cfg.sv   Configuration bus and layout table access
// ----------------------------------------------------------------------

module chan_cfg
  import adu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               cfg_valid,
  input  logic               cfg_write,
  input  logic [8:0]         cfg_addr,
  input  logic [31:0]        cfg_wdata,
  output logic               cfg_ack,
  output logic [31:0]        cfg_rdata,

  output logic               tbl_req,
  output logic               tbl_write,
  output logic [7:0]         tbl_region,
  output logic [TABLE_W-1:0] tbl_wdata,
  input  logic               tbl_grant,
  input  logic [TABLE_W-1:0] tbl_rdata
);

  // ----------------------------------------------------------------------
  // Partition input register
  // ----------------------------------------------------------------------

  logic        valid_q;
  logic        write_q;
  logic [8:0]  addr_q;
  logic [31:0] wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_q <= cfg_write;
    addr_q  <= cfg_addr;
    wdata_q <= cfg_wdata;
  end

  // ----------------------------------------------------------------------
  // Access decode
  // ----------------------------------------------------------------------

  logic hold_write;
  logic table_access;

  assign hold_write   = valid_q && write_q && !addr_q[0];
  assign table_access = valid_q && !hold_write;

  // ----------------------------------------------------------------------
  // Half-0 holding register
  // ----------------------------------------------------------------------

  logic [31:0] hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= '0;
    end else if (hold_write) begin
      hold <= wdata_q;
    end
  end

  // ----------------------------------------------------------------------
  // Table request
  // ----------------------------------------------------------------------

  logic [31:0] high_word;
  logic        read_half;
  logic        read_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_req   <= 1'b0;
      tbl_write <= 1'b0;
    end else if (table_access) begin
      tbl_req   <= 1'b1;
      tbl_write <= write_q;
    end else if (tbl_grant) begin
      tbl_req   <= 1'b0;
      tbl_write <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (table_access) begin
      tbl_region <= addr_q[8:1];
      read_half  <= addr_q[0];
      high_word  <= wdata_q;
    end
  end

  assign tbl_wdata = {high_word, hold};

  // ----------------------------------------------------------------------
  // Acknowledge and read data
  // ----------------------------------------------------------------------

  // Read data leave the table after the edge that takes the read, so they
  // are captured one edge after the grant. cfg_rdata is zero outside a
  // read acknowledge, so the top can merge the partitions with an OR.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_wait <= 1'b0;
      cfg_ack   <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      read_wait <= tbl_grant && !tbl_write;
      cfg_ack   <= hold_write || (tbl_grant && tbl_write) || read_wait;
      cfg_rdata <= '0;
      if (read_wait) begin
        cfg_rdata <= read_half ? tbl_rdata[63:32] : tbl_rdata[31:0];
      end
    end
  end

endmodule
