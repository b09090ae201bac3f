// ----------------------------------------------------------------------
// adu_link_pkg.sv   Controller and memory model of one link
// ----------------------------------------------------------------------

package adu_link_pkg;

  import adu_pkg::*;
  import adu_ref_pkg::*;

  // The first credit after a reset comes exactly as early as the block
  // must count it, 8 cycles after ctl_rst_n rises at the pin.
  localparam int RETURN_DELAY = 8;

  class adu_link_model;

    int          link;
    adu_random   rng;

    // memory mode, kept through a reset of the block
    int          mode;
    int          reset_seq;

    // credits as seen by the block
    longint      pulses [$];
    int          usable;
    longint      granted;

    // controller slots and return policy
    int          slots;
    int          owed;
    longint      release_at [$];
    int          delay_min;
    int          delay_max;
    bit          withhold;
    bit          manual;
    int          manual_pulses;
    bit          in_reset;
    bit          spurious;
    int          credit_delay;
    longint      start_edge;

    // statistics
    longint      commands;
    longint      last_pulse_edge;

    function new(int link_number, adu_random source);
      link            = link_number;
      rng             = source;
      mode            = rng.below(3);
      reset_seq       = 0;
      usable          = 0;
      granted         = 0;
      slots           = 8;
      owed            = 0;
      delay_min       = 0;
      delay_max       = 0;
      withhold        = 0;
      manual          = 0;
      manual_pulses   = 0;
      in_reset        = 1;
      spurious        = 0;
      credit_delay    = 2;
      start_edge      = 0;
      commands        = 0;
      last_pulse_edge = -1;
    endfunction

    // --------------------------------------------------------------------
    // Reset
    // --------------------------------------------------------------------

    // ctl_rst_n falls: the controller stops returning credits
    function void hold_off();
      in_reset = 1;
    endfunction

    // the block is in reset: every credit it held is gone
    function void reset_begin();
      pulses.delete();
      release_at.delete();
      usable    = 0;
      granted   = 0;
      owed      = 0;
      reset_seq = 0;
    endfunction

    // ctl_rst_n rises at this edge
    function void reset_end(longint at_edge);
      in_reset   = 0;
      start_edge = at_edge + RETURN_DELAY;
      owed       = slots;
    endfunction

    // --------------------------------------------------------------------
    // Policy
    // --------------------------------------------------------------------

    function void set_delay(int low, int high);
      delay_min = low;
      delay_max = high;
    endfunction

    // more slots free at once, returned one a cycle
    function void add_slots(int count);
      slots += count;
      owed  += count;
    endfunction

    // back to automatic return with this many slots, less the credits
    // the block already holds
    function void automatic_return(int new_slots);
      int held;
      held       = usable + pulses.size();
      manual     = 0;
      withhold   = 0;
      release_at.delete();
      slots      = new_slots;
      owed       = new_slots > held ? new_slots - held : 0;
    endfunction

    function void pulse_once();
      manual_pulses++;
    endfunction

    // --------------------------------------------------------------------
    // Checks on each command
    // --------------------------------------------------------------------

    function int credits_at(longint at_edge);
      int total;
      total = usable;
      foreach (pulses[i])
        if (pulses[i] <= at_edge - credit_delay)
          total++;
      return total;
    endfunction

    function void command(longint at_edge, logic [CMD_W-1:0] cmd);
      logic [1:0] kind;
      logic [1:0] target;

      while (pulses.size() != 0 && pulses[0] <= at_edge - credit_delay) begin
        usable++;
        void'(pulses.pop_front());
      end
      if (usable == 0)
        fail(at_edge, $sformatf("link %0d: command without a credit", link));
      else
        usable--;
      commands++;
      release_at.push_back(at_edge + rng.range(delay_min, delay_max));

      kind   = cmd[CMD_KIND_LSB +: 2];
      target = cmd[CMD_MODE_LSB +: 2];
      case (kind)
        KIND_SWITCH: begin
          if (target > MODE_ABPIM)
            fail(at_edge, $sformatf("link %0d: switch to undefined mode %0d", link, target));
          else if (!(reset_seq == 0 && target == MODE_AB) && !legal(mode, target))
            fail(at_edge, $sformatf("link %0d: switch from mode %0d to mode %0d", link, mode, target));
          mode = int'(target);
        end
        KIND_SINGLE: begin
          if (mode != MODE_SB)
            fail(at_edge, $sformatf("link %0d: single-bank command in mode %0d", link, mode));
        end
        default: begin
          if (mode != MODE_ABPIM)
            fail(at_edge, $sformatf("link %0d: %s command in mode %0d", link, kind_name(kind), mode));
        end
      endcase
      if (reset_seq < 2)
        reset_seq++;
    endfunction

    function bit legal(int from, logic [1:0] to);
      return (from == MODE_SB    && to == MODE_AB)    ||
             (from == MODE_AB    && to == MODE_ABPIM) ||
             (from == MODE_ABPIM && to == MODE_AB)    ||
             (from == MODE_AB    && to == MODE_SB);
    endfunction

    // --------------------------------------------------------------------
    // Credit pulse for the given edge
    // --------------------------------------------------------------------

    function bit credit(longint at_edge);
      int kept [$];

      if (in_reset)
        return spurious;

      foreach (release_at[i])
        if (release_at[i] <= at_edge)
          owed++;
        else
          kept.push_back(i);
      if (kept.size() != release_at.size()) begin
        longint later [$];
        foreach (kept[i])
          later.push_back(release_at[kept[i]]);
        release_at = later;
      end

      if (at_edge < start_edge)
        return 0;
      if (manual) begin
        if (manual_pulses == 0)
          return 0;
        manual_pulses--;
      end else if (withhold || owed == 0) begin
        return 0;
      end else begin
        owed--;
      end

      pulses.push_back(at_edge);
      granted++;
      last_pulse_edge = at_edge;
      if (usable + pulses.size() > LINK_CREDITS)
        fail(at_edge, $sformatf("bench: link %0d given more than %0d credits", link, LINK_CREDITS));
      return 1;
    endfunction

  endclass

endpackage
