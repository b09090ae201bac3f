// ----------------------------------------------------------------------
// adu_ref_pkg.sv   Reference model and scoreboard of the block
// ----------------------------------------------------------------------

package adu_ref_pkg;

  import adu_pkg::*;

  // The interface specification's pass limit, kept apart from the design's
  // own constant so that a design built with another limit fails.
  localparam int SPECIFIED_PASS_LIMIT = 4;

  // ADU_ID as the register table gives it, for the same reason
  localparam logic [31:0] SPECIFIED_ADU_ID = 32'h4144_5503;

  // ----------------------------------------------------------------------
  // AHB-Lite
  // ----------------------------------------------------------------------

  localparam int         AHB_OKAY       = 0;
  localparam int         AHB_ERROR      = 1;
  localparam int         AHB_ABANDONED  = 2;
  localparam int         AHB_TIMEOUT    = 3;
  localparam int         AHB_WAIT_LIMIT = 400;

  localparam logic [1:0] HTRANS_IDLE    = 2'b00;
  localparam logic [1:0] HTRANS_BUSY    = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ  = 2'b10;

  localparam logic [31:0] STATUS_ADDR   = 32'h0000_0008;

  function automatic bit ahb_unmapped(logic [31:0] addr);
    return (addr[15:0] >= 16'h000C && addr[15:0] < 16'h8000) || addr[15:0] >= 16'hC000;
  endfunction

  function automatic bit ahb_status(logic [31:0] addr);
    return addr[15:2] == STATUS_ADDR[15:2];
  endfunction

  // ADU_STATUS.UNMAPPED as the responses seen so far leave it. Every
  // unmapped transfer that ends in ERROR sets it, whatever the cause of
  // the ERROR, and only a write of bit 0 at ADU_STATUS that completes with
  // OKAY clears it. The AHB master keeps it and clears it in fab_clk reset.
  bit status_unmapped = 0;

  function automatic void status_update(bit write, logic [31:0] addr, logic [31:0] wdata, int resp);
    if (resp == AHB_ERROR && ahb_unmapped(addr))
      status_unmapped = 1;
    else if (resp == AHB_OKAY && write && ahb_status(addr) && wdata[0])
      status_unmapped = 0;
  endfunction

  // ----------------------------------------------------------------------
  // Error count
  // ----------------------------------------------------------------------

  int errors = 0;
  int printed = 0;

  function automatic void fail(longint at_edge, string text);
    errors++;
    if (printed < 40) begin
      $display("ERROR edge %0d: %s", at_edge, text);
      printed++;
    end
  endfunction

  function automatic void fail_fab(longint fab_edge, string text);
    errors++;
    if (printed < 40) begin
      $display("ERROR fab_clk edge %0d: %s", fab_edge, text);
      printed++;
    end
  endfunction

  // A fault of the reference model also raises $error. A simulator that
  // stops at its first error ends the run there, because later checks
  // would only repeat the same fault.
  function automatic void assert_fail(longint at_edge, string text);
    fail(at_edge, text);
    $error("edge %0d: %s", at_edge, text);
  endfunction

  // ----------------------------------------------------------------------
  // Macro activity
  // ----------------------------------------------------------------------

  // Queue macro 2p + k of a partition holds class k of pseudo-channel p,
  // and macro 4 is the layout table.
  localparam int MACROS      = 5;
  localparam int TABLE_MACRO = 4;

  // Running counts kept by adu_macro_watch. The watch probes the macro
  // wrappers inside the design, so it is compiled into the four-state
  // simulator runs alone and never into the sign-off bench, which leaves
  // macro_watch at 0.
  bit      macro_watch = 0;
  longint  macro_reads  [CHANNELS][MACROS];
  longint  macro_writes [CHANNELS][MACROS];

  function automatic string macro_name(int macro);
    if (macro == TABLE_MACRO)
      return "table";
    return $sformatf("queue_pc%0d_%s", macro / 2, macro % 2 == 0 ? "normal" : "compute");
  endfunction

  // ----------------------------------------------------------------------
  // Random numbers
  // ----------------------------------------------------------------------

  // The bench draws its own numbers so that a seed gives the same run in
  // every simulator.
  class adu_random;
    logic [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
      if (state == 0)
        state = 64'h1;
      void'(next());
      void'(next());
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      logic [63:0] value;
      value = next();
      return limit <= 1 ? 0 : int'(value[62:32] % 31'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // ----------------------------------------------------------------------
  // Words
  // ----------------------------------------------------------------------

  typedef enum int {CLASS_NORMAL, CLASS_COMPUTE, CLASS_ALLCH} elem_class_t;

  function automatic logic [127:0] make_request(logic [47:0] addr, int region, int tensor,
                                                int opcode, bit allch, int count,
                                                longint stride, int tag);
    logic [127:0] word;
    word = '0;
    word[REQ_ADDR_LSB +: 48]                 = addr;
    word[REQ_REGION_LSB +: 8]                = region[7:0];
    word[REQ_TENSOR_LSB +: 8]                = tensor[7:0];
    word[REQ_OPCODE_LSB +: 4]                = opcode[3:0];
    word[REQ_ALLCH_BIT]                      = allch;
    word[REQ_COUNT_LSB +: REQ_COUNT_W]       = count[REQ_COUNT_W-1:0];
    word[REQ_STRIDE_LSB +: REQ_STRIDE_W]     = stride[REQ_STRIDE_W-1:0];
    word[REQ_TAG_LSB +: 16]                  = tag[15:0];
    return word;
  endfunction

  function automatic logic [63:0] make_table(int row_base, int bank_base, int bank_mask,
                                             int row_shift, bit pc_split, bit pc_fixed,
                                             int group, logic [27:0] reserved);
    logic [63:0] value;
    value = '0;
    value[TB_ROW_BASE_LSB +: 16]  = row_base[15:0];
    value[TB_BANK_BASE_LSB +: 4]  = bank_base[3:0];
    value[TB_BANK_MASK_LSB +: 4]  = bank_mask[3:0];
    value[TB_ROW_SHIFT_LSB +: 2]  = row_shift[1:0];
    value[TB_PC_SPLIT_BIT]        = pc_split;
    value[TB_PC_FIXED_BIT]        = pc_fixed;
    value[31:28]                  = reserved[27:24];
    value[TB_GROUP_LSB +: 8]      = group[7:0];
    value[63:40]                  = reserved[23:0];
    return value;
  endfunction

  function automatic logic [63:0] make_entry(int opcode, int row, int column, int tag,
                                             int tensor, int group, int port, int reqid);
    logic [63:0] entry;
    entry = '0;
    entry[EN_OPCODE_LSB +: 4]  = opcode[3:0];
    entry[EN_ROW_LSB +: 16]    = row[15:0];
    entry[EN_COLUMN_LSB +: 6]  = column[5:0];
    entry[EN_TAG_LSB +: 16]    = tag[15:0];
    entry[EN_TENSOR_LSB +: 8]  = tensor[7:0];
    entry[EN_GROUP_LSB +: 8]   = group[7:0];
    entry[EN_PORT_LSB +: 2]    = port[1:0];
    entry[EN_REQID_LSB +: 4]   = reqid[3:0];
    return entry;
  endfunction

  function automatic string kind_name(logic [1:0] kind);
    case (kind)
      KIND_SINGLE:  return "single";
      KIND_COMPUTE: return "compute";
      KIND_SWITCH:  return "switch";
      default:      return "allch";
    endcase
  endfunction

  // ----------------------------------------------------------------------
  // Channel selection and mapping
  // ----------------------------------------------------------------------

  function automatic int channel_of(logic [47:0] addr, int shift);
    return int'((addr >> shift) & 48'h7);
  endfunction

  function automatic logic [39:0] burst_of(logic [47:0] addr, int shift);
    logic [47:0] low;
    logic [47:0] high;
    logic [47:0] local_addr;
    low        = addr & ((48'h1 << shift) - 48'h1);
    high       = addr >> (shift + 3);
    local_addr = (high << shift) | low;
    return local_addr[44:5];
  endfunction

  // Inverse of the above, for building requests from a channel and a burst.
  function automatic logic [47:0] address_of(int channel, logic [39:0] burst, int shift);
    logic [47:0] local_addr;
    logic [47:0] low;
    logic [47:0] high;
    local_addr = {3'b000, burst, 5'b00000};
    low        = local_addr & ((48'h1 << shift) - 48'h1);
    high       = local_addr >> shift;
    return (high << (shift + 3)) | (48'(channel) << shift) | low;
  endfunction

  function automatic void map_burst(logic [39:0] burst, logic [63:0] value,
                                    output int pc, output int bank,
                                    output int row, output int column);
    int          k;
    logic [3:0]  bank_bits;
    logic [3:0]  mask;
    logic [15:0] row_bits;
    logic [15:0] row_sum;
    k         = value[TB_PC_SPLIT_BIT] ? 7 : 6;
    mask      = value[TB_BANK_MASK_LSB +: 4];
    bank_bits = 4'((burst >> k) & 40'hF);
    row_bits  = 16'((burst >> (k + 4)) & 40'hFFFF);
    row_sum   = value[TB_ROW_BASE_LSB +: 16] + (row_bits << value[TB_ROW_SHIFT_LSB +: 2]);
    column    = int'(burst[5:0]);
    pc        = value[TB_PC_SPLIT_BIT] ? int'(burst[6]) : int'(value[TB_PC_FIXED_BIT]);
    bank      = int'((bank_bits & mask) | (value[TB_BANK_BASE_LSB +: 4] & ~mask));
    row       = int'(row_sum);
  endfunction

  // ----------------------------------------------------------------------
  // Requests and elements
  // ----------------------------------------------------------------------

  typedef class adu_request;

  class adu_record;
    int           port;
    int           reqid;
    longint       seq;
    int           index;
    elem_class_t  kind;
    int           channel;
    int           region;
    logic [39:0]  burst;
    int           link;
    int           bank;
    int           row;
    logic [63:0]  entry;
    bit           has_alt;
    logic [63:0]  alt_entry;
    longint       accept_edge;
    int           passed;
    adu_request   request;
  endclass

  class adu_request;
    int       port;
    int       reqid;
    longint   seq;
    int       remaining;
    int       elements;
    longint   accept_edge;
    longint   last_issue_edge;
    logic [127:0] word;
  endclass

  // ----------------------------------------------------------------------
  // Scoreboard
  // ----------------------------------------------------------------------

  class adu_scoreboard;

    // configuration image
    logic [63:0]  table_value [CHANNELS][256];
    bit           table_known [CHANNELS][256];
    logic [63:0]  table_next  [CHANNELS][256];
    bit           table_pending [CHANNELS][256];
    logic [31:0]  holding [CHANNELS];
    int           chan_shift;

    // requests and elements in flight
    adu_record    link_q [LINKS][$];
    adu_request   port_q [PORTS][$];
    longint       head_edge [PORTS];
    int           next_reqid [PORTS];
    longint       next_seq;

    // issue state
    int           open_row [LINKS][BANKS];
    int           reset_seq_count [LINKS];
    int           after_allch [LINKS];
    adu_request   allch_request;
    logic [1:0]   last_kind [LINKS];
    logic [1:0]   last_mode [LINKS];
    longint       last_edge [LINKS];
    longint       prev_edge [LINKS];
    logic [1:0]   prev_kind [LINKS];
    logic [1:0]   prev_mode [LINKS];

    // statistics
    longint       accepted [PORTS];
    longint       completed [PORTS];
    longint       allch_done;
    int           max_pass;
    longint       round_trip_min;
    longint       round_trip_max;

    function new();
      foreach (table_known[c, r]) begin
        table_known[c][r]   = 0;
        table_pending[c][r] = 0;
      end
      foreach (holding[c])
        holding[c] = '0;
      next_seq = 0;
      allch_done = 0;
      max_pass = 0;
      round_trip_min = -1;
      round_trip_max = 0;
      foreach (accepted[p]) begin
        accepted[p]  = 0;
        completed[p] = 0;
      end
      reset_ctl();
    endfunction

    // ctl_clk reset loses requests, IDs, open rows, ADU_CTRL and the
    // holding registers
    function void reset_ctl();
      foreach (link_q[l]) begin
        link_q[l].delete();
        reset_seq_count[l] = 0;
        after_allch[l]     = 0;
        last_kind[l]       = KIND_SWITCH;
        last_mode[l]       = MODE_SB;
        last_edge[l]       = -10;
        prev_edge[l]       = -10;
        prev_kind[l]       = KIND_SWITCH;
        prev_mode[l]       = MODE_SB;
        for (int b = 0; b < BANKS; b++)
          open_row[l][b] = -1;
      end
      foreach (port_q[p]) begin
        port_q[p].delete();
        head_edge[p]  = 0;
        next_reqid[p] = 0;
      end
      foreach (holding[c])
        holding[c] = '0;
      chan_shift = int'(CHAN_SHIFT_RESET);
    endfunction

    function bit reset_sequence_done();
      foreach (reset_seq_count[l])
        if (reset_seq_count[l] < 2)
          return 0;
      return 1;
    endfunction

    function int outstanding();
      int total = 0;
      foreach (link_q[l])
        total += link_q[l].size();
      foreach (port_q[p])
        total += port_q[p].size();
      return total;
    endfunction

    function int link_outstanding(int link);
      return link_q[link].size();
    endfunction

    function bit compute_outstanding(int link);
      for (int i = 0; i < link_q[link].size(); i++)
        if (link_q[link][i].kind != CLASS_NORMAL)
          return 1;
      return 0;
    endfunction

    // --------------------------------------------------------------------
    // Table image
    // --------------------------------------------------------------------

    function void table_set(int channel, int region, logic [63:0] value);
      table_value[channel][region] = value;
      table_known[channel][region] = 1;
    endfunction

    // A half-1 write is in flight: elements already accepted may map with
    // either entry, so each outstanding one gets the new entry as its
    // alternative.
    function void table_begin(int channel, int region, logic [63:0] value);
      table_next[channel][region]    = value;
      table_pending[channel][region] = 1;
      foreach (link_q[l])
        for (int i = 0; i < link_q[l].size(); i++)
          if (link_q[l][i].channel == channel && link_q[l][i].region == region)
            add_alternative(link_q[l][i], value);
    endfunction

    function void table_end(int channel, int region);
      table_value[channel][region]   = table_next[channel][region];
      table_known[channel][region]   = 1;
      table_pending[channel][region] = 0;
    endfunction

    function void add_alternative(adu_record rec, logic [63:0] value);
      int pc;
      int bank;
      int row;
      int column;
      map_burst(rec.burst, value, pc, bank, row, column);
      if (rec.kind != CLASS_ALLCH && (2 * rec.channel + pc != rec.link || bank != rec.bank))
        fail(0, $sformatf("bench: table change in flight moves region %0d of channel %0d",
                          rec.region, rec.channel));
      rec.has_alt   = 1;
      rec.alt_entry = make_entry(int'(rec.entry[EN_OPCODE_LSB +: 4]), row, column,
                                 int'(rec.entry[EN_TAG_LSB +: 16]),
                                 int'(rec.entry[EN_TENSOR_LSB +: 8]),
                                 int'(value[TB_GROUP_LSB +: 8]),
                                 rec.port, rec.reqid);
    endfunction

    // --------------------------------------------------------------------
    // Request accepted at a fabric port
    // --------------------------------------------------------------------

    function void accept(int port, logic [127:0] word, longint at_edge);
      adu_request  req;
      logic [47:0] addr;
      int          opcode;
      bit          compute;
      bit          allch;
      int          count;
      longint      stride;

      if (port_q[port].size() >= REQ_IDS)
        fail(at_edge, $sformatf("port %0d accepted a request with %0d outstanding",
                             port, port_q[port].size()));

      addr    = word[REQ_ADDR_LSB +: 48];
      opcode  = int'(word[REQ_OPCODE_LSB +: 4]);
      compute = word[REQ_OPCODE_LSB + 3];
      allch   = compute && word[REQ_ALLCH_BIT];
      count   = int'(word[REQ_COUNT_LSB +: REQ_COUNT_W]);
      stride  = longint'(word[REQ_STRIDE_LSB +: REQ_STRIDE_W]);

      req = new();
      req.port            = port;
      req.reqid           = next_reqid[port];
      req.seq             = next_seq++;
      req.accept_edge     = at_edge;
      req.last_issue_edge = at_edge;
      req.word            = word;
      next_reqid[port]    = (next_reqid[port] + 1) % REQ_IDS;
      port_q[port].push_back(req);
      accepted[port]++;

      if (allch) begin
        req.elements  = CHANNELS;
        req.remaining = CHANNELS;
        for (int c = 0; c < CHANNELS; c++)
          for (int p = 0; p < 2; p++)
            add_element(req, 0, CLASS_ALLCH, addr, word, c, p);
      end else if (compute) begin
        req.elements  = count + 1;
        req.remaining = count + 1;
        for (int i = 0; i <= count; i++) begin
          logic [47:0] element_addr;
          element_addr = addr + 48'(longint'(i) * stride);
          add_element(req, i, CLASS_COMPUTE, element_addr, word,
                      channel_of(element_addr, chan_shift), -1);
        end
      end else begin
        req.elements  = 1;
        req.remaining = 1;
        add_element(req, 0, CLASS_NORMAL, addr, word, channel_of(addr, chan_shift), -1);
      end
    endfunction

    function void add_element(adu_request req, int index, elem_class_t kind,
                              logic [47:0] addr, logic [127:0] word, int channel, int link_pc);
      adu_record   rec;
      logic [63:0] value;
      int          pc;
      int          bank;
      int          row;
      int          column;

      rec = new();
      rec.port        = req.port;
      rec.reqid       = req.reqid;
      rec.seq         = req.seq;
      rec.index       = index;
      rec.kind        = kind;
      rec.channel     = channel;
      rec.region      = int'(word[REQ_REGION_LSB +: 8]);
      rec.burst       = burst_of(addr, chan_shift);
      rec.accept_edge = req.accept_edge;
      rec.passed      = 0;
      rec.request     = req;
      rec.has_alt     = 0;

      if (!table_known[channel][rec.region])
        fail(req.accept_edge, $sformatf("bench: region %0d of channel %0d used before it was written",
                                        rec.region, channel));
      value = table_value[channel][rec.region];
      map_burst(rec.burst, value, pc, bank, row, column);
      rec.link  = 2 * channel + (link_pc >= 0 ? link_pc : pc);
      rec.bank  = kind == CLASS_ALLCH ? 0 : bank;
      rec.row   = row;
      rec.entry = make_entry(int'(word[REQ_OPCODE_LSB +: 4]), row, column,
                             int'(word[REQ_TAG_LSB +: 16]), int'(word[REQ_TENSOR_LSB +: 8]),
                             int'(value[TB_GROUP_LSB +: 8]), req.port, req.reqid);
      if (table_pending[channel][rec.region])
        add_alternative(rec, table_next[channel][rec.region]);
      link_q[rec.link].push_back(rec);
    endfunction

    // --------------------------------------------------------------------
    // Commands of one edge on all links
    // --------------------------------------------------------------------

    function void observe(longint at_edge, logic [LINKS-1:0] valid, logic [LINKS*CMD_W-1:0] bus);
      logic [CMD_W-1:0] data [LINKS];
      int first_seq;
      int second_seq;
      int allch_links;
      int expect_links;

      foreach (data[l])
        data[l] = bus[l * CMD_W +: CMD_W];

      // link reset sequence, all sixteen links together
      first_seq  = 0;
      second_seq = 0;
      foreach (valid[l])
        if (valid[l]) begin
          if (reset_seq_count[l] == 0)
            first_seq++;
          else if (reset_seq_count[l] == 1)
            second_seq++;
        end
      if (first_seq != 0 && first_seq != LINKS)
        assert_fail(at_edge, $sformatf("link reset switch to all-bank on %0d of 16 links", first_seq));
      if (second_seq != 0 && second_seq != LINKS)
        assert_fail(at_edge, $sformatf("link reset switch to single-bank on %0d of 16 links", second_seq));

      // all-channel sequence, all sixteen links together
      allch_links  = 0;
      expect_links = 0;
      foreach (valid[l]) begin
        if (valid[l] && data[l][1:0] == KIND_ALLCH)
          allch_links++;
        if (after_allch[l] != 0)
          expect_links++;
      end
      if (allch_links != 0 && allch_links != LINKS) begin
        foreach (valid[l])
          if (allch_links <= 2 && valid[l] && data[l][1:0] == KIND_ALLCH)
            fail(at_edge, $sformatf("link %0d: kind 3 word bank %0d mode %0d entry %h on this link alone",
                                    l, data[l][CMD_BANK_LSB +: 4], data[l][CMD_MODE_LSB +: 2],
                                    data[l][CMD_ENTRY_LSB +: 64]));
        assert_fail(at_edge, $sformatf("all-channel compute on %0d of 16 links", allch_links));
      end
      if (allch_links == LINKS) begin
        allch_request = null;
        foreach (valid[l]) begin
          if (!(prev_edge[l] == at_edge - 2 && prev_kind[l] == KIND_SWITCH && prev_mode[l] == MODE_AB &&
                last_edge[l] == at_edge - 1 && last_kind[l] == KIND_SWITCH && last_mode[l] == MODE_ABPIM))
            assert_fail(at_edge, $sformatf("link %0d: all-channel compute not preceded by its two switches in the two cycles before", l));
          after_allch[l] = 1;
        end
      end else if (expect_links != 0) begin
        foreach (valid[l]) begin
          logic [1:0] target;
          target = after_allch[l] == 1 ? MODE_AB : MODE_SB;
          if (!(valid[l] && data[l][1:0] == KIND_SWITCH && data[l][7:6] == target))
            assert_fail(at_edge, $sformatf("link %0d: all-channel closing switch to mode %0d missing %0d cycles after the compute",
                                        l, target, after_allch[l]));
          after_allch[l] = after_allch[l] == 1 ? 2 : 0;
        end
      end

      // per-link matching
      foreach (valid[l])
        if (valid[l] === 1'b1)
          command(l, data[l], at_edge);
        else if (valid[l] !== 1'b0)
          fail(at_edge, $sformatf("link %0d: cmd_valid unknown", l));

      if (allch_links == LINKS)
        allch_done++;
    endfunction

    function bit entry_matches(adu_record rec, logic [63:0] entry);
      return rec.entry == entry || (rec.has_alt && rec.alt_entry == entry);
    endfunction

    function void command(int link, logic [CMD_W-1:0] cmd, longint at_edge);
      logic [1:0]  kind;
      logic [3:0]  bank;
      logic [1:0]  mode;
      logic [63:0] entry;
      int          found;
      adu_record   rec;

      kind  = cmd[CMD_KIND_LSB +: 2];
      bank  = cmd[CMD_BANK_LSB +: 4];
      mode  = cmd[CMD_MODE_LSB +: 2];
      entry = cmd[CMD_ENTRY_LSB +: 64];

      if ($isunknown(cmd))
        fail(at_edge, $sformatf("link %0d: command word has unknown bits", link));

      prev_edge[link] = last_edge[link];
      prev_kind[link] = last_kind[link];
      prev_mode[link] = last_mode[link];
      last_edge[link] = at_edge;
      last_kind[link] = kind;
      last_mode[link] = mode;

      // link reset sequence
      if (reset_seq_count[link] < 2) begin
        logic [1:0] target;
        target = reset_seq_count[link] == 0 ? MODE_AB : MODE_SB;
        if (kind != KIND_SWITCH || mode != target)
          fail(at_edge, $sformatf("link %0d: command %0d after reset is %s mode %0d, not a switch to mode %0d",
                               link, reset_seq_count[link], kind_name(kind), mode, target));
        reset_seq_count[link]++;
      end

      if (kind == KIND_SWITCH) begin
        if (bank != 0 || entry != 0)
          fail(at_edge, $sformatf("link %0d: switch with nonzero bank or entry", link));
        return;
      end
      if (mode != 0)
        fail(at_edge, $sformatf("link %0d: %s command with mode field %0d", link, kind_name(kind), mode));
      if (kind == KIND_ALLCH && bank != 0)
        fail(at_edge, $sformatf("link %0d: all-channel command with bank %0d", link, bank));

      // find the element
      found = -1;
      for (int i = 0; i < link_q[link].size(); i++) begin
        adu_record cand;
        cand = link_q[link][i];
        if (found < 0 && entry_matches(cand, entry) &&
            ((kind == KIND_SINGLE  && cand.kind == CLASS_NORMAL  && cand.bank == int'(bank)) ||
             (kind == KIND_COMPUTE && cand.kind == CLASS_COMPUTE && cand.bank == int'(bank)) ||
             (kind == KIND_ALLCH   && cand.kind == CLASS_ALLCH)))
          found = i;
      end
      if (found < 0) begin
        assert_fail(at_edge, $sformatf("link %0d: %s command bank %0d entry %h matches no outstanding element (issued twice or never sent)",
                                    link, kind_name(kind), bank, entry));
        return;
      end
      rec = link_q[link][found];

      // order rules against older elements of the same port
      check_order(link, rec, entry, at_edge);

      // all sixteen kind 3 commands belong to one operation
      if (kind == KIND_ALLCH) begin
        if (allch_request == null)
          allch_request = rec.request;
        else if (allch_request != rec.request)
          fail(at_edge, $sformatf("link %0d: all-channel compute of port %0d ID %0d among those of another operation",
                               link, rec.port, rec.reqid));
      end

      link_q[link].delete(found);
      if (kind == KIND_SINGLE)
        open_row[link][bank] = int'(entry[EN_ROW_LSB +: 16]);

      // completion count, once a channel for all-channel operations
      if (kind != KIND_ALLCH || link % 2 == 0) begin
        rec.request.remaining--;
        rec.request.last_issue_edge = at_edge;
        if (rec.request.remaining < 0)
          fail(at_edge, $sformatf("port %0d ID %0d: more elements issued than requested", rec.port, rec.reqid));
      end
    endfunction

    function void check_order(int link, adu_record rec, logic [63:0] entry, longint at_edge);
      adu_record older [$];
      adu_record oldest;
      int        row;
      int        column;
      bit        single_port;
      int        older_in_bank;
      int        bank_entries;

      row    = int'(entry[EN_ROW_LSB +: 16]);
      column = int'(entry[EN_COLUMN_LSB +: 6]);

      // class order on this link, and everything older on the channel
      // before an all-channel operation
      for (int i = 0; i < link_q[link].size(); i++) begin
        adu_record other;
        other = link_q[link][i];
        if (other != rec && other.port == rec.port && other.seq < rec.seq) begin
          if (rec.kind == CLASS_ALLCH)
            fail(at_edge, $sformatf("link %0d: all-channel compute passed an older element of port %0d (ID %0d)",
                                 link, other.port, other.reqid));
          else if (other.kind == CLASS_ALLCH)
            fail(at_edge, $sformatf("link %0d: element of port %0d ID %0d passed an older all-channel operation",
                                 link, rec.port, rec.reqid));
          else if (other.kind != rec.kind)
            fail(at_edge, $sformatf("link %0d: %s element of port %0d ID %0d passed an older element of the other class",
                                 link, rec.kind == CLASS_NORMAL ? "normal" : "compute", rec.port, rec.reqid));
          else if (rec.kind == CLASS_COMPUTE)
            fail(at_edge, $sformatf("link %0d: compute of port %0d ID %0d element %0d issued before an older compute (bank %0d, ID %0d element %0d)",
                                 link, rec.port, rec.reqid, rec.index, other.bank, other.reqid, other.index));
          else if (other.bank == rec.bank)
            older.push_back(other);
        end
      end
      if (rec.kind == CLASS_ALLCH) begin
        for (int i = 0; i < link_q[link ^ 1].size(); i++)
          if (link_q[link ^ 1][i].port == rec.port && link_q[link ^ 1][i].seq < rec.seq &&
              link_q[link ^ 1][i].kind != CLASS_ALLCH)
            fail(at_edge, $sformatf("link %0d: all-channel compute before an older element on link %0d",
                                 link, link ^ 1));
      end
      if (rec.kind != CLASS_NORMAL)
        return;

      // normal pick within the bank
      single_port  = 1;
      bank_entries = 0;
      for (int i = 0; i < link_q[link].size(); i++)
        if (link_q[link][i].kind == CLASS_NORMAL && link_q[link][i].bank == rec.bank) begin
          bank_entries++;
          if (link_q[link][i].port != rec.port)
            single_port = 0;
        end
      older_in_bank = older.size();
      if (older_in_bank == 0)
        return;

      if (older_in_bank >= WINDOW_DEPTH)
        fail(at_edge, $sformatf("link %0d bank %0d: entry issued from beyond the window (%0d older entries)",
                             link, rec.bank, older_in_bank));
      if (row != open_row[link][rec.bank])
        fail(at_edge, $sformatf("link %0d bank %0d: row %0h passed an older entry without hitting the open row %0h",
                             link, rec.bank, row, open_row[link][rec.bank]));
      foreach (older[i]) begin
        int older_row;
        int older_column;
        older_row    = int'(older[i].entry[EN_ROW_LSB +: 16]);
        older_column = int'(older[i].entry[EN_COLUMN_LSB +: 6]);
        if (older_row == row && older_column == column)
          fail(at_edge, $sformatf("link %0d bank %0d: entry passed an older entry to the same row %0h and column %0d",
                               link, rec.bank, row, column));
        else if (older_row == open_row[link][rec.bank] && !older[i].has_alt)
          fail(at_edge, $sformatf("link %0d bank %0d: entry row %0h column %0d passed an older entry that also hits the open row",
                               link, rec.bank, row, column));
      end

      // pass limit, counted only where the queue's order is known
      if (single_port) begin
        oldest = older[0];
        oldest.passed++;
        if (oldest.passed > max_pass)
          max_pass = oldest.passed;
        if (oldest.passed > SPECIFIED_PASS_LIMIT)
          assert_fail(at_edge, $sformatf("link %0d bank %0d: oldest entry passed %0d times, limit %0d",
                                         link, rec.bank, oldest.passed, SPECIFIED_PASS_LIMIT));
      end
    endfunction

    // --------------------------------------------------------------------
    // Completion credits
    // --------------------------------------------------------------------

    function void completion(int port, longint at_edge);
      adu_request req;
      if (port_q[port].size() == 0) begin
        fail(at_edge, $sformatf("port %0d: completion credit with no request outstanding", port));
        return;
      end
      req = port_q[port][0];
      if (req.remaining != 0)
        fail(at_edge, $sformatf("port %0d: completion credit for ID %0d with %0d of %0d elements not issued",
                             port, req.reqid, req.remaining, req.elements));
      else if (req.last_issue_edge >= at_edge)
        fail(at_edge, $sformatf("port %0d: completion credit for ID %0d in the cycle of its last command",
                             port, req.reqid));
      void'(port_q[port].pop_front());
      head_edge[port] = at_edge;
      completed[port]++;
      if (at_edge - req.accept_edge > round_trip_max)
        round_trip_max = at_edge - req.accept_edge;
      if (req.elements == 1 && (round_trip_min < 0 || at_edge - req.accept_edge < round_trip_min))
        round_trip_min = at_edge - req.accept_edge;
    endfunction

    // A finished request must see its credit within a bounded time,
    // counted from its last command or from the credit of the request
    // ahead of it, whichever is later, because credits return in order.
    function void completion_deadline(longint at_edge, int limit);
      longint start;
      foreach (port_q[p]) begin
        if (port_q[p].size() == 0 || port_q[p][0].remaining != 0)
          continue;
        start = port_q[p][0].last_issue_edge;
        if (head_edge[p] > start)
          start = head_edge[p];
        if (at_edge - start == limit)
          fail(at_edge, $sformatf("port %0d: no completion credit for ID %0d (tag %h, %0d elements, accepted at edge %0d) %0d cycles after its last command or the credit ahead of it",
                                  p, port_q[p][0].reqid, port_q[p][0].word[REQ_TAG_LSB +: 16],
                                  port_q[p][0].elements, port_q[p][0].accept_edge, limit));
      end
    endfunction

    function void final_check(longint at_edge);
      foreach (link_q[l])
        if (link_q[l].size() != 0)
          fail(at_edge, $sformatf("link %0d: %0d elements never issued (first: port %0d ID %0d bank %0d, accepted at edge %0d)",
                               l, link_q[l].size(), link_q[l][0].port, link_q[l][0].reqid,
                               link_q[l][0].bank, link_q[l][0].accept_edge));
      foreach (port_q[p])
        if (port_q[p].size() != 0)
          fail(at_edge, $sformatf("port %0d: %0d requests never completed", p, port_q[p].size()));
    endfunction

  endclass

endpackage
