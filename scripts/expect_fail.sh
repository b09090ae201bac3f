#!/usr/bin/env bash
# ----------------------------------------------------------------------
# expect_fail.sh   Pass only when a check rejects its bad input
# ----------------------------------------------------------------------
# usage: expect_fail.sh CODE COMMAND...
# A check's own exit code for a found fault is CODE; any other exit code
# (a crash, a missing tool, a pass) fails, so a broken check cannot pass.
set -u
want=$1
shift
"$@"
got=$?
if [ "$got" -eq "$want" ]; then
  echo "rejected as expected (exit $got): $*"
  exit 0
fi
echo "expected exit $want, got $got: $*" >&2
exit 1
