// ----------------------------------------------------------------------
// adu_macro_watch.sv   Macro reads and writes probed inside the design
// ----------------------------------------------------------------------

// A second top beside adu_tb. It only reads the enables of the macro
// wrappers, sampled at the clock edge at which the macros take them.
module adu_macro_watch;

  import adu_pkg::*;
  import adu_ref_pkg::*;

  initial
    macro_watch = 1;

  // One partition's four queue macros and its table
  `define ADU_WATCH_PARTITION(c) \
    always @(posedge adu_tb.ctl_clk) begin \
      macro_reads[c][0]  += longint'(adu_tb.dut.u_chan``c``.g_pc[0].u_bankq.g_class[0].u_macro.ren === 1'b1); \
      macro_reads[c][1]  += longint'(adu_tb.dut.u_chan``c``.g_pc[0].u_bankq.g_class[1].u_macro.ren === 1'b1); \
      macro_reads[c][2]  += longint'(adu_tb.dut.u_chan``c``.g_pc[1].u_bankq.g_class[0].u_macro.ren === 1'b1); \
      macro_reads[c][3]  += longint'(adu_tb.dut.u_chan``c``.g_pc[1].u_bankq.g_class[1].u_macro.ren === 1'b1); \
      macro_writes[c][0] += longint'(adu_tb.dut.u_chan``c``.g_pc[0].u_bankq.g_class[0].u_macro.wen === 1'b1); \
      macro_writes[c][1] += longint'(adu_tb.dut.u_chan``c``.g_pc[0].u_bankq.g_class[1].u_macro.wen === 1'b1); \
      macro_writes[c][2] += longint'(adu_tb.dut.u_chan``c``.g_pc[1].u_bankq.g_class[0].u_macro.wen === 1'b1); \
      macro_writes[c][3] += longint'(adu_tb.dut.u_chan``c``.g_pc[1].u_bankq.g_class[1].u_macro.wen === 1'b1); \
      macro_reads[c][TABLE_MACRO]  += longint'(adu_tb.dut.u_chan``c``.u_map.u_table.ce === 1'b1 && \
                                               adu_tb.dut.u_chan``c``.u_map.u_table.we === 1'b0); \
      macro_writes[c][TABLE_MACRO] += longint'(adu_tb.dut.u_chan``c``.u_map.u_table.ce === 1'b1 && \
                                               adu_tb.dut.u_chan``c``.u_map.u_table.we === 1'b1); \
    end

  // A queue macro's read and write clocks come from two gates, so a read
  // and a write of one address in one cycle would depend on their skew.
  // The design never does it: a refill reads an entry that only the macro
  // holds, and an arrival writes a free slot.
  `define ADU_WATCH_COLLISION(c, p, k) \
    always @(posedge adu_tb.ctl_clk) begin \
      if (adu_tb.dut.u_chan``c``.g_pc[p].u_bankq.g_class[k].u_macro.ren === 1'b1 && \
          adu_tb.dut.u_chan``c``.g_pc[p].u_bankq.g_class[k].u_macro.wen === 1'b1 && \
          adu_tb.dut.u_chan``c``.g_pc[p].u_bankq.g_class[k].u_macro.raddr === \
          adu_tb.dut.u_chan``c``.g_pc[p].u_bankq.g_class[k].u_macro.waddr) \
        assert_fail(adu_tb.edge_count, \
                    $sformatf("queue macro collision: u_chan%0d pseudo-channel %0d class %0d read and written at address %0d in one cycle", \
                              c, p, k, adu_tb.dut.u_chan``c``.g_pc[p].u_bankq.g_class[k].u_macro.raddr)); \
    end

  `define ADU_WATCH_COLLISIONS(c) \
    `ADU_WATCH_COLLISION(c, 0, 0) \
    `ADU_WATCH_COLLISION(c, 0, 1) \
    `ADU_WATCH_COLLISION(c, 1, 0) \
    `ADU_WATCH_COLLISION(c, 1, 1)

  `ADU_WATCH_COLLISIONS(0)
  `ADU_WATCH_COLLISIONS(1)
  `ADU_WATCH_COLLISIONS(2)
  `ADU_WATCH_COLLISIONS(3)
  `ADU_WATCH_COLLISIONS(4)
  `ADU_WATCH_COLLISIONS(5)
  `ADU_WATCH_COLLISIONS(6)
  `ADU_WATCH_COLLISIONS(7)

  `undef ADU_WATCH_COLLISIONS
  `undef ADU_WATCH_COLLISION

  `ADU_WATCH_PARTITION(0)
  `ADU_WATCH_PARTITION(1)
  `ADU_WATCH_PARTITION(2)
  `ADU_WATCH_PARTITION(3)
  `ADU_WATCH_PARTITION(4)
  `ADU_WATCH_PARTITION(5)
  `ADU_WATCH_PARTITION(6)
  `ADU_WATCH_PARTITION(7)

  `undef ADU_WATCH_PARTITION

endmodule
