#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run.sh   Build and check the Murphi models
# ----------------------------------------------------------------------

set -euo pipefail

if ! command -v rumur >/dev/null 2>&1; then
  echo "run.sh: rumur not found (apt-get install rumur)" >&2
  exit 1
fi

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/model
threads=${MODEL_THREADS:-4}
limit=300

if [ "$threads" -gt 4 ]; then
  threads=4
fi

mkdir -p "$build"

# ----------------------------------------------------------------------
# Model list: name, source, window depth (- keeps the file's value)
# ----------------------------------------------------------------------

if [ $# -eq 0 ]; then
  models=(
    "adu_msg      $root/model/adu_msg.m    -"
    "adu_issue_w1 $root/model/adu_issue.m  1"
    "adu_issue_w2 $root/model/adu_issue.m  2"
  )
else
  models=()
  for file in "$@"; do
    models+=("$(basename "$file" .m) $(cd "$(dirname "$file")" && pwd)/$(basename "$file") -")
  done
fi

# ----------------------------------------------------------------------
# Check each model
# ----------------------------------------------------------------------

passed=0
failed=0
summary=()

for line in "${models[@]}"; do
  read -r name source window <<<"$line"
  work=$build/$name
  mkdir -p "$work"

  if [ "$window" = "-" ]; then
    cp "$source" "$work/$name.m"
  else
    sed "s/^\(  WINDOW *: *\)[0-9]*;/\1$window;/" "$source" >"$work/$name.m"
    grep -q "^  WINDOW *: *$window;" "$work/$name.m"
  fi

  result=FAIL
  states=-
  seconds=-

  if rumur --threads "$threads" --deadlock-detection stuck \
       --output "$work/$name.c" "$work/$name.m" >"$work/rumur.log" 2>&1 \
     && cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread \
       >"$work/cc.log" 2>&1; then
    start=$(date +%s)
    status=0
    timeout "$limit" "$work/$name" >"$work/check.log" 2>&1 || status=$?
    seconds=$(( $(date +%s) - start ))
    states=$(sed -n 's/^\t*\([0-9]*\) states, .*/\1/p' "$work/check.log" | tail -1)
    if [ "$status" -eq 0 ] && grep -q "No error found" "$work/check.log"; then
      result=PASS
    elif [ "$status" -eq 124 ]; then
      result=TIMEOUT
    fi
  else
    result=BUILD
  fi

  if [ "$result" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "---- $name: $result, see $work" >&2
    if [ -s "$work/check.log" ]; then
      grep -v "states explored in" "$work/check.log" | tail -40 >&2
    else
      tail -20 "$work/rumur.log" "$work/cc.log" >&2 2>/dev/null || true
    fi
  fi
  summary+=("$(printf '%-30s %-8s %10s %6s' "$name" "$result" "${states:--}" "$seconds")")
done

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------

printf '%-30s %-8s %10s %6s\n' model result states s
printf '%s\n' "${summary[@]}"
echo "model: $passed passed, $failed failed"

[ "$failed" -eq 0 ]
