// ----------------------------------------------------------------------
// adu_port_pkg.sv   Fabric request port driver
// ----------------------------------------------------------------------

package adu_port_pkg;

  import adu_pkg::*;
  import adu_ref_pkg::*;

  class adu_port_driver;

    int            port;
    adu_random     rng;
    logic [127:0]  words [$];
    bit            valid;
    logic [127:0]  data;
    int            idle;
    int            gap_percent;
    int            gap_max;

    function new(int port_number, adu_random source);
      port        = port_number;
      rng         = source;
      valid       = 0;
      data        = '0;
      idle        = 0;
      gap_percent = 0;
      gap_max     = 0;
    endfunction

    function void push(logic [127:0] word);
      words.push_back(word);
    endfunction

    function bit busy();
      return valid || words.size() != 0;
    endfunction

    // Called between edges with the ready that the next edge will see.
    // The word stays on the port until it is taken.
    function void step(logic ready, output logic drive_valid,
                       output logic [127:0] drive_data, output bit taken);
      if (!valid) begin
        if (idle > 0)
          idle--;
        else if (words.size() != 0) begin
          valid = 1;
          data  = words.pop_front();
        end
      end

      drive_valid = valid;
      if (valid)
        drive_data = data;
      else begin
        drive_data[63:0]   = rng.next();
        drive_data[127:64] = rng.next();
      end
      taken       = valid && ready === 1'b1;
      if (taken) begin
        valid = 0;
        if (gap_max > 0 && rng.chance(gap_percent))
          idle = rng.range(1, gap_max);
      end
    endfunction

  endclass

endpackage
