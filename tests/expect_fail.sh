#!/usr/bin/env bash
# ============================================================================
# expect_fail.sh  Runs a check on a bad input; passes only if the check fails
#                 with the expected message
# ============================================================================

set -uo pipefail

usage() {
  echo "usage: expect_fail.sh LOG PATTERN COMMAND [ARGUMENT ...]" >&2
  exit 2
}
[ $# -ge 3 ] || usage
log=$1
pattern=$2
shift 2

mkdir -p "$(dirname "$log")"
status=0
"$@" > "$log" 2>&1 || status=$?
tail -5 "$log"

# Exit status 1 is a check's verdict; anything else (a usage error, a missing
# tool, a crash) is no evidence that the check catches the fault.
if [ "$status" -ne 1 ]; then
  echo "expect_fail: '$*' exited with $status, expected 1 (see $log)"
  exit 1
fi
if ! grep -E -q -- "$pattern" "$log"; then
  echo "expect_fail: '$*' failed without /$pattern/ (see $log)"
  exit 1
fi
echo "expect_fail: '$*' failed on the bad input, as it must"
