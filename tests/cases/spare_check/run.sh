#!/bin/bash
# Spare check on good and bad inputs
#
# Usage: run.sh PLACED_DB CHAINS FINAL_DB FINAL_GDS WORK
#   PLACED_DB  legalized database with spare groups, CHAINS its scan chain file
#   FINAL_DB   final database and FINAL_GDS its GDS, with or without spares
#   WORK       scratch folder for the bad inputs and the logs
set -u
if [ $# -ne 5 ]; then
  echo "usage: $0 PLACED_DB CHAINS FINAL_DB FINAL_GDS WORK"
  exit 2
fi
placed_db=$(realpath "$1")
chains=$(realpath "$2")
final_db=$(realpath "$3")
final_gds=$(realpath "$4")
work=$5
here=$(cd "$(dirname "$0")" && pwd)
scripts=$(cd "$here/../../../scripts" && pwd)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PLATFORM_DIR=$FLOW_HOME/platforms/asap7
for path in "$placed_db" "$chains" "$final_db" "$final_gds"; do
  if [ ! -f "$path" ]; then
    echo "spare cases: missing $path"
    exit 2
  fi
done
mkdir -p "$work"
work=$(realpath "$work")
failures=0

# Compare a run's exit code and output with the expected ones
judge() {
  local name=$1 log=$2 rc=$3 expected=$4
  shift 4
  local missing=""
  for line in "$@"; do
    grep -qF -- "$line" "$log" || missing="$missing [$line]"
  done
  if [ "$rc" -eq "$expected" ] && [ -z "$missing" ]; then
    echo "spare cases: $name ... ok (exit $rc)"
  else
    echo "spare cases: $name ... FAILED (exit $rc, expected $expected; lines not seen:$missing; log $log)"
    failures=$((failures + 1))
  fi
}

# Run the database check in its own folder: name, database, chain file, exit code, lines
check_db() {
  local name=$1 db=$2 chain_file=$3 expected=$4
  shift 4
  mkdir -p "$work/$name"
  (cd "$work/$name" && DB=$db CHAINS=$chain_file LIST=spare_list.txt \
    openroad -no_init -exit -threads 4 "$scripts/spare_check.tcl" > check.log 2>&1)
  judge "$name" "$work/$name/check.log" $? "$expected" "$@"
}

# Write one bad input with make_bad.tcl: case, output, group
make_bad() {
  echo "spare cases: making $1"
  CASE=$1 GROUP=${3:-} DB=$placed_db CHAINS=$chains OUT=$2 \
    openroad -no_init -exit -threads 4 "$here/make_bad.tcl" > "$work/make_$1.log" 2>&1 \
    || { echo "spare cases: making $1 failed, see $work/make_$1.log"; exit 2; }
}

# Good database
echo "spare cases: good database $placed_db"
check_db good "$placed_db" "$chains" 0 "spare check: all passed"

# Bad databases
# Remove the group nearest the cell farthest from any spare, which should open a coverage gap
group=$(sed -n 's/^spare check: largest distance .* nearest spare spare_\(g[0-9]*\)_.*/\1/p' "$work/good/check.log")
group=${group:-g20}
make_bad missing_group "$work/missing_group.odb" "$group"
check_db missing_group "$work/missing_group.odb" "$chains" 1 \
  "every group holds its 13 cells, each of the right master ... FAILED" "spare_$group: missing"
awk '/within 25 um/ { show = 1; print "spare cases:   " $0; next } show && /^  / { print "spare cases:   " $0; next } { show = 0 }' \
  "$work/missing_group/check.log"
make_bad coverage "$work/coverage.odb"
check_db coverage "$work/coverage.odb" "$chains" 1 "within 25 um (x plus y) of a spare cell ... FAILED"
make_bad tie_net "$work/tie_net.odb"
check_db tie_net "$work/tie_net.odb" "$chains" 1 \
  "on its group's tie net ... FAILED" "spare_g10_nand0/B is on spare_g11_lo" "spare_g12_dff1/SE is not connected" \
  "spare_g11_lo reaches spare_g10_nand0/B, outside its group" "spare_g13_lo is also driven by spare_g13_inv0/Y"
make_bad dont_touch "$work/dont_touch.odb"
check_db dont_touch "$work/dont_touch.odb" "$chains" 1 "spare_g30_aoi22 is not dont_touch"
check_db dont_touch "$work/dont_touch.odb" "$chains" 1 "spare_g31_lo is not dont_touch"
make_bad chain "$work/chains_spare.txt"
check_db chain "$placed_db" "$work/chains_spare.txt" 1 "spare_g40_dff0 is on chain"
make_bad wrong_master "$work/wrong_master.odb"
check_db wrong_master "$work/wrong_master.odb" "$chains" 1 "spare_g05_inv1 is INVx3_ASAP7_75t_L, not INVx2_ASAP7_75t_L"
make_bad output "$work/output.odb"
check_db output "$work/output.odb" "$chains" 1 "spare_g06_dff0/QN drives spare_probe"
make_bad keepout "$work/keepout.odb"
check_db keepout "$work/keepout.odb" "$chains" 1 "spare_g07_buf at" "overlaps the keep-out"
make_bad unplaced "$work/unplaced.odb"
check_db unplaced "$work/unplaced.odb" "$chains" 1 "spare_g08_nor0 is UNPLACED"
make_bad no_spares "$work/no_spares.odb"
check_db no_spares "$work/no_spares.odb" "$chains" 1 "spare cell groups found ... FAILED"

# Inputs that cannot be judged
mkdir -p "$work/no_chains"
(cd "$work/no_chains" && DB=$placed_db LIST=spare_list.txt \
  openroad -no_init -exit -threads 4 "$scripts/spare_check.tcl" > check.log 2>&1)
judge no_chains "$work/no_chains/check.log" $? 2 "spare check: CHAINS is not set"
check_db missing_db "$work/absent.odb" "$chains" 2 "spare check: missing $work/absent.odb"
head -n 3 "$chains" > "$work/short_chain.txt"
check_db short_chain "$placed_db" "$work/short_chain.txt" 2 "lists 2 flops, its header says"

# GDS part on ordinary cells of the final database: as placed, one moved by a site, one in a
# keep-out given on the command line, and an empty list
echo "spare cases: listing ordinary cells of $final_db"
DB=$final_db OUT=$work/gds_list.txt MOVED=$work/gds_moved.txt \
  openroad -no_init -exit -threads 4 "$here/make_gds_list.tcl" > "$work/make_gds_list.log" 2>&1 \
  || { echo "spare cases: listing failed, see $work/make_gds_list.log"; exit 2; }
check_gds() {
  local name=$1 expected=$2 list=$3
  shift 3
  local extra=()
  if [ "${1:-}" = keepout ]; then
    extra=(-rd "keepout=$2")
    shift 2
  fi
  echo "spare cases: GDS part, $name"
  klayout -b -zz -r "$scripts/spare_check_gds.py" -rd gds="$final_gds" -rd list="$list" "${extra[@]}" \
    > "$work/gds_$name.log" 2>&1
  judge "gds $name" "$work/gds_$name.log" $? "$expected" "$@"
}
check_gds as_placed 0 "$work/gds_list.txt" "spare gds: ok"
check_gds moved 1 "$work/gds_moved.txt" "no instance of INVx2_ASAP7_75t_L at its origin"
box=$(awk '$5 == "R0" && NF == 7 { printf "%.3f %.3f %.3f %.3f", $3 / 1000, $4 / 1000, $3 / 1000 + 1, $4 / 1000 + 1; exit }' "$work/gds_list.txt")
check_gds keepout 1 "$work/gds_list.txt" keepout "$box" "in the keep-out"
grep -v ASAP7 "$work/gds_list.txt" > "$work/gds_empty.txt"
check_gds empty 2 "$work/gds_empty.txt" "lists no spare cell"

if [ $failures -gt 0 ]; then
  echo "spare cases: $failures case(s) failed"
  exit 1
fi
echo "spare cases: all cases behaved as expected"
