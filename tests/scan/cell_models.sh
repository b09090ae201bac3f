#!/usr/bin/env bash
# ----------------------------------------------------------------------
# cell_models.sh   Kit cell models in every Vt flavour
# ----------------------------------------------------------------------
# usage: cell_models.sh KIT_VERILOG_DIR OUT_FILE
set -euo pipefail
kit=$1
out=$2

sources=("$kit"/asap7sc7p5t_*_RVT_*.v)
if [ ! -e "${sources[0]}" ]; then
  echo "no RVT cell models in $kit" >&2
  exit 1
fi
mkdir -p "$(dirname "$out")"

# The kit ships RVT models only, and LVT and SLVT cells have the same
# function under the suffixes _L and _SL. Each primitive table is written
# once, because every kit file repeats them.
#
# Flop and latch outputs get 10 ps, so that a flop whose clock arrives a
# few delta cycles late, behind a clock gate or tree buffers, still takes
# its chain neighbour's old value in a run without the cells' timing.
awk -v flavours="R L SL" '
  BEGIN { count = split(flavours, vt, " ") }
  FNR == 1 { files[++nfiles] = FILENAME }
  { text[FILENAME, FNR] = $0; lines[FILENAME] = FNR }
  END {
    for (pass = 1; pass <= count; pass++) {
      for (f = 1; f <= nfiles; f++) {
        name = files[f]
        skip = 0
        for (n = 1; n <= lines[name]; n++) {
          line = text[name, n]
          if (line ~ /^primitive /) {
            split(line, word, /[ (]+/)
            skip = (pass > 1 || (word[2] in seen))
            seen[word[2]] = 1
          }
          if (!skip) {
            gsub(/_ASAP7_75t_R/, "_ASAP7_75t_" vt[pass], line)
            sub(/^\tbuf \(Q, /, "\tbuf #0.01 (Q, ", line)
            sub(/^\tbuf \(QN, /, "\tbuf #0.01 (QN, ", line)
            print line
          }
          if (line ~ /^endprimitive/) skip = 0
        }
      }
    }
  }
' "${sources[@]}" > "$out.new"
mv "$out.new" "$out"
echo "cell models: $(grep -c '^module ' "$out") modules in $out"
