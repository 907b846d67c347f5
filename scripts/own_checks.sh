#!/bin/bash
# Each check runs whatever the others gave. One that fails while signoff/pending
# lists its key is open; any other failure fails the run.
set -u
pending=signoff/pending
failed=()

check() {
  local key=$1
  shift
  echo "== $key: $*"
  if "$@"; then
    echo "PASS $key"
  elif [ -f $pending ] && grep -Eq "^$key[[:space:]]" $pending; then
    echo "OPEN $key, listed in $pending"
  else
    echo "FAIL $key"
    failed+=("$key")
  fi
}

check utilization make --no-print-directory measure-utilization
check slvt_share make --no-print-directory measure-vt-share
check clock_tree make --no-print-directory measure-clock
check scan_shift make --no-print-directory scan-sim
check reset_unknowns make --no-print-directory reset-sim
check own_check_selftests make --no-print-directory measure-selftest scan-sim-selftest reset-sim-selftest

if [ ${#failed[@]} -gt 0 ]; then
  echo "own checks failed: ${failed[*]}"
  exit 1
fi
echo "own checks: every check passed or is listed as open"
