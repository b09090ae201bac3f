// ----------------------------------------------------------------------
// chan_map.sv   Layout table read and address mapping
// ----------------------------------------------------------------------

module chan_map
  import adu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               head_valid,
  input  logic [ELEM_W-1:0]  head_data,
  output logic               head_take,

  input  logic               tbl_req,
  input  logic               tbl_write,
  input  logic [7:0]         tbl_region,
  input  logic [TABLE_W-1:0] tbl_wdata,
  output logic               tbl_grant,
  output logic [TABLE_W-1:0] tbl_rdata,

  output logic               pipe_earlier,
  output logic               pipe_allch,
  output logic               map_allch,
  input  logic               seq_go,
  input  logic               seq_allch,

  output logic [1:0]         enq_valid,
  output logic               enq_class,
  output logic [3:0]         enq_bank,
  output logic [ENTRY_W-1:0] enq_entry,
  input  logic [1:0]         enq_ready
);

  // ----------------------------------------------------------------------
  // Stage handshake
  // ----------------------------------------------------------------------

  logic read_valid;
  logic read_allch;
  logic map_valid;
  logic map_pc;
  logic map_ready;
  logic read_free;

  assign map_ready = !map_valid
                   || (map_allch ? (seq_go && seq_allch) : enq_ready[map_pc]);
  assign read_free = !read_valid || map_ready;

  // ----------------------------------------------------------------------
  // Table port
  // ----------------------------------------------------------------------

  // A configuration read would overwrite the table output, so it waits
  // until the element held in the read stage moves on. A write leaves
  // the output unchanged and goes at once.
  // A pending request either is granted or blocks the read stage, so the
  // registered tbl_req can steer the address and hold off elements.
  assign tbl_grant = tbl_req && (tbl_write || read_free);
  assign head_take = head_valid && read_free && !tbl_req;

  logic       table_ce;
  logic       table_we;
  logic [7:0] table_addr;

  assign table_ce   = tbl_grant || head_take;
  assign table_we   = tbl_req && tbl_write;
  assign table_addr = tbl_req ? tbl_region : head_data[EL_REGION_LSB +: 8];

  adu_sram_256x64 u_table (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (table_ce),
    .we      (table_we),
    .addr    (table_addr),
    .wdata   (tbl_wdata),
    .rdata   (tbl_rdata)
  );

  // ----------------------------------------------------------------------
  // Read stage
  // ----------------------------------------------------------------------

  logic [26:0] read_burst;
  logic [7:0]  read_tensor;
  logic [3:0]  read_opcode;
  logic [15:0] read_tag;
  logic [1:0]  read_port;
  logic [3:0]  read_reqid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_allch <= 1'b0;
    end else if (read_free) begin
      read_valid <= head_take;
      read_allch <= head_take && head_data[EL_ALLCH_BIT] && head_data[EL_OPCODE_LSB+3];
    end
  end

  always_ff @(posedge clk) begin
    if (head_take) begin
      read_burst  <= head_data[EL_BURST_LSB +: 27];
      read_tensor <= head_data[EL_TENSOR_LSB +: 8];
      read_opcode <= head_data[EL_OPCODE_LSB +: 4];
      read_tag    <= head_data[EL_TAG_LSB +: 16];
      read_port   <= head_data[EL_PORT_LSB +: 2];
      read_reqid  <= head_data[EL_REQID_LSB +: 4];
    end
  end

  // ----------------------------------------------------------------------
  // Mapping
  // ----------------------------------------------------------------------

  logic [15:0] row_base;
  logic [3:0]  bank_base;
  logic [3:0]  bank_mask;
  logic [1:0]  row_shift;
  logic        pc_split;
  logic        pc_fixed;
  logic [7:0]  group;

  assign row_base  = tbl_rdata[TB_ROW_BASE_LSB +: 16];
  assign bank_base = tbl_rdata[TB_BANK_BASE_LSB +: 4];
  assign bank_mask = tbl_rdata[TB_BANK_MASK_LSB +: 4];
  assign row_shift = tbl_rdata[TB_ROW_SHIFT_LSB +: 2];
  assign pc_split  = tbl_rdata[TB_PC_SPLIT_BIT];
  assign pc_fixed  = tbl_rdata[TB_PC_FIXED_BIT];
  assign group     = tbl_rdata[TB_GROUP_LSB +: 8];

  logic [3:0]         bank_bits;
  logic [15:0]        row_bits;
  logic [5:0]         column;
  logic               pc;
  logic [3:0]         bank;
  logic [15:0]        row;
  logic [ENTRY_W-1:0] entry;

  assign bank_bits = pc_split ? read_burst[10:7]  : read_burst[9:6];
  assign row_bits  = pc_split ? read_burst[26:11] : read_burst[25:10];

  assign column = read_burst[5:0];
  assign pc     = pc_split ? read_burst[6] : pc_fixed;
  assign bank   = (bank_bits & bank_mask) | (bank_base & ~bank_mask);
  assign row    = row_base + (row_bits << row_shift);

  always_comb begin
    entry                          = '0;
    entry[EN_OPCODE_LSB +: 4]      = read_opcode;
    entry[EN_ROW_LSB +: 16]        = row;
    entry[EN_COLUMN_LSB +: 6]      = column;
    entry[EN_TAG_LSB +: 16]        = read_tag;
    entry[EN_TENSOR_LSB +: 8]      = read_tensor;
    entry[EN_GROUP_LSB +: 8]       = group;
    entry[EN_PORT_LSB +: 2]        = read_port;
    entry[EN_REQID_LSB +: 4]       = read_reqid;
  end

  // ----------------------------------------------------------------------
  // Mapped request register
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_valid <= 1'b0;
      map_allch <= 1'b0;
    end else if (map_ready) begin
      map_valid <= read_valid;
      map_allch <= read_valid && read_allch;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid && map_ready) begin
      map_pc    <= pc;
      enq_class <= read_opcode[3];
      enq_bank  <= bank;
      enq_entry <= entry;
    end
  end

  // ----------------------------------------------------------------------
  // Enqueue and status
  // ----------------------------------------------------------------------

  assign enq_valid[0] = map_valid && !map_allch && !map_pc;
  assign enq_valid[1] = map_valid && !map_allch && map_pc;

  assign pipe_earlier = (read_valid && !read_allch) || (map_valid && !map_allch);
  assign pipe_allch   = (read_valid && read_allch) || (map_valid && map_allch);

endmodule
