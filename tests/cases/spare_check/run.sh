#!/bin/bash
# Spare check on good and bad inputs
#
# Usage: run.sh PLACED_DB CHAINS FINAL_DB FINAL_GDS WORK
#   PLACED_DB  legalized database with spare groups, CHAINS its scan chain file
#   FINAL_DB   final database and FINAL_GDS its GDS, with or without spares
#   WORK       scratch folder for the bad inputs and the logs
# The used lists beside this script name groups g12, g20 and g51 to g53.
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
unset USED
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

# Run the database check in its own folder: name, database, chain file, used list, exit code, lines
run_check() {
  local name=$1 db=$2 chain_file=$3 used=$4 expected=$5
  shift 5
  mkdir -p "$work/$name"
  (cd "$work/$name" && DB=$db CHAINS=$chain_file LIST=spare_list.txt USED=$used \
    openroad -no_init -exit -threads 4 "$scripts/spare_check.tcl" > check.log 2>&1)
  judge "$name" "$work/$name/check.log" $? "$expected" "$@"
}

# Check with no used list: name, database, chain file, exit code, lines
check_db() {
  run_check "$1" "$2" "$3" "" "${@:4}"
}

# Check with a used list: name, database, list, exit code, lines
check_used() {
  run_check "$1" "$2" "$chains" "$3" "${@:4}"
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

# Spares used by an ECO: listed and connected, connected but not listed, listed but tied, and
# lists that name no spare or a spare twice
make_bad used "$work/used.odb"
check_used used "$work/used.odb" "$here/used.txt" 0 "spare check: all passed" \
  "spare check: 56 groups, 728 cells (4 used by the ECO)" "spare check: used spare_g51_inv0 INVx2_ASAP7_75t_L: A on" \
  "every used spare PLACED or FIXED inside the core ... ok"
grep '^spare check: used ' "$work/used/check.log" | sed 's/^/spare cases:   /'
check_db used_unlisted "$work/used.odb" "$chains" 1 "every connected spare listed in SPARE_USED ... FAILED" \
  "spare_g51_aoi22 is connected but not listed in SPARE_USED: A1 on" "spare_g12_buf is connected but not listed in SPARE_USED"
check_used used_short "$work/used.odb" "$here/used_short.txt" 1 \
  "spare_g12_buf is connected but not listed in SPARE_USED: A on" "spare_g12_buf/Y drives eco_g12_buf"
check_used used_tied "$work/used.odb" "$here/used_tied.txt" 1 \
  "spare_g20_oai22 is listed but still tied: inputs on spare_g20_lo, output open"
check_used used_unknown "$work/used.odb" "$here/used_unknown.txt" 1 \
  "SPARE_USED names spare cells of the database, each once ... FAILED" \
  "line 6: spare_g99_inv0 is no spare cell of the database" "line 7: spare_g51_inv0 listed again, first on line 4" \
  "line 8: spare_g51_tielo is a group's tie cell"
make_bad used_bad "$work/used_bad.odb"
check_used used_bad "$work/used_bad.odb" "$here/used_bad.txt" 1 \
  "spare_g52_inv0 is not dont_touch" "spare_g52_aoi22/B2 is on tie net spare_g52_lo" \
  "spare_g52_oai22/A1 is on supply net VSS" "spare_g52_nand0/B is on tie net spare_g53_lo" \
  "spare_g52_nor1/A is not connected" "spare_g52_buf/Y is open" "spare_g52_nor0/Y drives eco_g52_nor0, which has no load" \
  "spare_g52_inv1/Y drives" "also driven by" "spare_g52_xor at 0.000" "reaches outside the core" \
  "spare_g52_nand1 is FIRM, not PLACED or FIXED"
check_used used_missing "$work/used.odb" "$work/absent_used.txt" 2 "spare check: missing SPARE_USED file $work/absent_used.txt"
check_used used_empty "$work/used.odb" "$here/used_empty.txt" 2 "lists no spare cell; leave SPARE_USED empty"
check_used used_parse "$work/used.odb" "$here/used_parse.txt" 2 "cannot parse line 2 of $here/used_parse.txt"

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
