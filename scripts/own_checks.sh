#!/bin/bash
# Each check runs whatever the others gave. One that fails while signoff/pending
# lists its key is open; any other failure fails the run.
#
# Usage: scripts/own_checks.sh [DESIGN], DESIGN rxd (the base, default) or
# rxd_em (the drop). The drop's checks read build/rxd_em and its keys in the
# pending list take the prefix 'rxd_em.'; the checks' own tests on bad inputs
# run with the base's.
set -u
design=${1:-rxd}
pending=signoff/pending
failed=()
case $design in
  rxd) prefix=""; vars=(BUILD_DIR=build/rxd REVISION=base) ;;
  rxd_em) prefix="rxd_em."; vars=(BUILD_DIR=build/rxd_em REVISION=drop) ;;
  *) echo "own checks: unknown design '$design'"; exit 1 ;;
esac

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

check ${prefix}utilization make --no-print-directory "${vars[@]}" measure-utilization
check ${prefix}slvt_share make --no-print-directory "${vars[@]}" measure-vt-share
check ${prefix}clock_tree make --no-print-directory "${vars[@]}" measure-clock
check ${prefix}scan_shift make --no-print-directory "${vars[@]}" scan-sim
check ${prefix}reset_unknowns make --no-print-directory "${vars[@]}" reset-sim
if [ $design = rxd ]; then
  check own_check_selftests make --no-print-directory "${vars[@]}" measure-selftest scan-sim-selftest reset-sim-selftest \
    check-macros-selftest
else
  check ${prefix}base_macros make --no-print-directory check-macros-em
fi

if [ ${#failed[@]} -gt 0 ]; then
  echo "own checks failed: ${failed[*]}"
  exit 1
fi
echo "own checks: every check passed or is listed as open"
