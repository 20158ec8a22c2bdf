#!/bin/bash
# Cases of the Vt share check (make vt-check, scripts/vt_share.tcl) on a database given as the
# first argument: a bar below the share, a bar that is not a percentage and a missing database
# must each fail with their reason
set -u
db=$1
cd "$(dirname "$0")/.."
failed=0
run() {
  local reason=$1; shift
  output=$(make --no-print-directory vt-check "$@" CHECKS_DIR=$PWD/build/checks/vt_cases 2>&1)
  status=$?
  if [ $status -ne 0 ] && grep -q -- "$reason" <<<"$output"; then
    echo "vt cases: $* failed with '$reason', as expected"
  else
    echo "vt cases: $*: expected a failure with '$reason', got status $status:"
    echo "$output"
    failed=1
  fi
}
run "FAIL, SLVT .* is above the bar of 1%" VT_DB="$db" MAX_SLVT=1
run "MAX_SLVT 'abc' is not a percentage" VT_DB="$db" MAX_SLVT=abc
run "vt share: missing" VT_DB=build/no_such.odb
exit $failed
