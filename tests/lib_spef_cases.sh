#!/bin/bash
# Cases of the Liberty-against-SPEF check (scripts/check_lib_spef.py) on the hand-written
# inputs in tests/cases/lib_spef: each must pass or fail as listed, failing with its reason
set -u
cd "$(dirname "$0")/cases/lib_spef"
check=../../../scripts/check_lib_spef.py
failed=0
run() {
  local expect=$1 reason=$2 view=$3 spef=$4 loads=$5
  output=$(python3 "$check" --view "$view" --spef "$spef" --loads "$loads" --libs cells.lib 2>&1)
  status=$?
  if [ "$expect" = pass ]; then
    if [ $status -eq 0 ]; then echo "lib-spef cases: $view $spef $loads passed, as expected"; return; fi
  else
    if [ $status -ne 0 ] && grep -q -- "$reason" <<<"$output"; then
      echo "lib-spef cases: $view $spef $loads failed with '$reason', as expected"; return
    fi
  fi
  echo "lib-spef cases: $view $spef $loads: expected $expect ${reason:+($reason)}, got status $status:"
  echo "$output"
  failed=1
}
run pass "" good.lib block.spef loads.txt
run pass "" near.lib block.spef loads.txt
run fail "a_in: model 1.0000 fF, expected 11.0000 fF" bare.lib block.spef loads.txt
run fail "a_in: model 11.3300 fF" far.lib block.spef loads.txt
run fail "b_in\[0\]: input port of the database, missing in the model" missing_port.lib block.spef loads.txt
run fail "D_NET before \*C_UNIT" good.lib no_unit.spef loads.txt
run fail "cell NAND_CASE is in none of the Liberty files" good.lib block.spef unknown_cell.txt
run fail "cannot read a_in BUF_CASE A extra" good.lib block.spef bad_line.txt
run fail "cannot read" good.lib absent.spef loads.txt
exit $failed
