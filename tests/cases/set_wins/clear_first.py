# ----------------------------------------------------------------------
# clear_first.py   ADU_STATUS copy with the clear tested first
# ----------------------------------------------------------------------

import sys

SET_FIRST = """    end else if ((state == ERROR_FIRST) & !mapped) begin
      unmapped <= 1'b1;
    end else if (status_done & hs_write & ahb_hwdata[0]) begin
      unmapped <= 1'b0;
    end"""

CLEAR_FIRST = """    end else if (status_done & hs_write & ahb_hwdata[0]) begin
      unmapped <= 1'b0;
    end else if ((state == ERROR_FIRST) & !mapped) begin
      unmapped <= 1'b1;
    end"""

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
if text.count(SET_FIRST) != 1:
    sys.exit("clear_first.py: the set-first branches of UNMAPPED are not found once in %s" % source)
open(target, "w").write(text.replace(SET_FIRST, CLEAR_FIRST))
