# ----------------------------------------------------------------------
# one_gate.py   Netlist copy with the cpl_credit[0] driver inverted
# ----------------------------------------------------------------------

import re
import sys

PORT_PIN = ".Y(cpl_credit[0])"

source, target = sys.argv[1], sys.argv[2]
with open(source) as stream:
    text = stream.read()

# The gate that drives the port is an inverter after synthesis and may
# be a buffer after layout. Either one becomes the other, so the port
# is inverted from the first cycle after reset.
instance = re.compile(r"^(\s*)(INV|BUF)\w*?(_ASAP7_75t_[A-Z]+)(\s+\S+\s*\((?:[^;])*?" + re.escape(PORT_PIN) + r")", re.M)
match = instance.search(text)
if not match:
    sys.exit(f"{source}: no inverter or buffer drives cpl_credit[0]")

swapped = "BUFx2" if match.group(2) == "INV" else "INVx2"
with open(target, "w") as stream:
    stream.write(text[:match.start()] + match.group(1) + swapped + match.group(3) + match.group(4)
                 + text[match.end():])
print(f"{match.group(2)} driving cpl_credit[0] replaced by {swapped}{match.group(3)}")
