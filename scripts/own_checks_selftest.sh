#!/usr/bin/env bash
# usage: scripts/own_checks_selftest.sh [--db ODB] [--netlist V] [--chains JSON]
#          [--work DIR] [--spares TSV] [--threads N]
#
# Feeds every own check a bad input and passes only when each of them fails.
set -uo pipefail
cd "$(dirname "$0")/.."

results=build/flow/results/asap7/scp/base
db=$results/6_final.odb
netlist=$results/6_final.v
chains=build/flow/reports/scan/chains.json
work=build/own/selftest
spares=build/flow/reports/asap7/scp/base/spares.tsv
threads=4
while [ $# -gt 0 ]; do
  case $1 in
    --db) db=$2 ;;
    --netlist) netlist=$2 ;;
    --chains) chains=$2 ;;
    --work) work=$2 ;;
    --spares) spares=$2 ;;
    --threads) threads=$2 ;;
    *) echo "own_checks_selftest: unknown argument $1" >&2; exit 2 ;;
  esac
  shift 2
done
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
rm -rf "$work"
mkdir -p "$work"

seen=0
missed=0

# a case is seen when the check exits non-zero without a PASS line
expect_failure() {
  local name=$1 limit=$2
  shift 2
  local log=$work/$name.log
  (timeout "$limit" "$@"; exit $?) >"$log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep -E '^(PASS|FAIL) ' "$log" | tail -n 1)
  if [ "$status" -ne 0 ] && [[ $verdict != PASS* ]]; then
    seen=$((seen + 1))
    echo "seen to fail, $name: ${verdict:-exit status $status}"
  else
    missed=$((missed + 1))
    echo "NOT seen to fail, $name: ${verdict:-exit status $status}"
  fi
}

# bad inputs
truncated=$work/truncated.odb
head -c 200000 "$db" >"$truncated"
python_db=(openroad -python -exit -no_splash -threads "$threads")

expect_failure scan_broken_chain 900 python3 scripts/scan_shift.py "$netlist" "$chains" "$work/scan" --break-chain 3
swapped=$work/swapped_chains.json
python3 - "$chains" "$swapped" <<'SWAP'
import json, sys
record = json.load(open(sys.argv[1]))
flops = record[4]["flops"]
flops[3], flops[5] = flops[5], flops[3]
json.dump(record, open(sys.argv[2], "w"))
SWAP
expect_failure scan_swapped_record 900 python3 scripts/scan_shift.py "$netlist" "$swapped" "$work/scan_swapped"
expect_failure scan_missing_netlist 60 python3 scripts/scan_shift.py "$work/missing.v" "$chains" "$work/scan_missing"
expect_failure reset_forced_x 300 python3 scripts/reset_check.py "$work/reset_forced" --force-x
expect_failure reset_unreset_flop 300 python3 scripts/reset_check.py "$work/reset_dropped" --drop-reset
expect_failure slvt_limit_zero 300 "${python_db[@]}" scripts/slvt_share.py "$db" 0
expect_failure slvt_truncated_db 300 "${python_db[@]}" scripts/slvt_share.py "$truncated"
expect_failure hold_buffer_limit_zero 300 "${python_db[@]}" scripts/hold_buffer_share.py "$db" 0
expect_failure hold_buffer_truncated_db 300 "${python_db[@]}" scripts/hold_buffer_share.py "$truncated"
# every 40th cell one site aside, 2.5% against the limit of 2%
moved=$work/moved.odb
cat >"$work/move_cells.py" <<'MOVE'
import sys
import odb
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
cells = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE" and not inst.isFixed()]
for inst in cells[::40]:
    x, y = inst.getLocation()
    inst.setLocation(x + 54, y)
odb.write_db(database, sys.argv[2])
MOVE
"${python_db[@]}" "$work/move_cells.py" "$db" "$moved" >"$work/move_cells.log" 2>&1
expect_failure eco_count_moved 300 "${python_db[@]}" scripts/eco_count.py "$db" "$moved"
expect_failure eco_count_truncated_db 300 "${python_db[@]}" scripts/eco_count.py "$db" "$truncated"
expect_failure utilization_limit_low 300 "${python_db[@]}" scripts/utilization.py "$db" 0.1
expect_failure utilization_truncated_db 300 "${python_db[@]}" scripts/utilization.py "$truncated"
expect_failure clock_tree_limits_zero 1200 env OWN_DB="$db" OWN_CORNER=slow OWN_INSERTION=0 OWN_SKEW=0 \
  openroad -exit -no_splash -threads "$threads" scripts/clock_tree.tcl
expect_failure clock_tree_missing_spef 600 env OWN_DB="$db" OWN_CORNER=fast OWN_SPEF="$work/missing.spef" \
  openroad -exit -no_splash -threads "$threads" scripts/clock_tree.tcl
expect_failure eco_figures_truncated_db 600 env OWN_DB="$truncated" OWN_CORNER=fast \
  openroad -exit -no_splash -threads "$threads" scripts/eco_figures.tcl
expect_failure eco_figures_missing_sdc 600 env OWN_DB="$db" OWN_CORNER=fast OWN_SDC_EXTRA="$work/missing.sdc" \
  openroad -exit -no_splash -threads "$threads" scripts/eco_figures.tcl
expect_failure slew_check_limit_low 1200 env OWN_DB="$db" OWN_CORNER=slow OWN_SLEW_LIMIT=20 \
  openroad -exit -no_splash -threads "$threads" scripts/slew_check.tcl
expect_failure credit_path_budget_low 1200 env OWN_DB="$db" OWN_CREDIT_BUDGET=100 \
  openroad -exit -no_splash -threads "$threads" scripts/credit_path.tcl
expect_failure credit_path_no_budget 1200 env OWN_DB="$db" OWN_CREDIT_BUDGET=none \
  openroad -exit -no_splash -threads "$threads" scripts/credit_path.tcl
expect_failure slew_check_no_limit 600 env OWN_DB="$db" OWN_CORNER=fast OWN_SLEW_LIMIT=none \
  openroad -exit -no_splash -threads "$threads" scripts/slew_check.tcl

# spares: one moved a site east, one input joined to logic, one input moved
# to another island's tie net, a row dropped from the manifest. A bad input
# that cannot be made counts as not seen.
cat >"$work/edit_spares.py" <<'EDIT'
import sys
import odb
mode, source, manifest, target = sys.argv[1:5]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
names = [line.split("\t")[0] for line in open(manifest).read().splitlines()[1:]]
spares = [block.findInst(name) for name in names if block.findInst(name) is not None]
logic = [inst for inst in spares if not inst.getMaster().getName().startswith("TIE")]
if not logic:
    sys.exit("edit_spares: no spare of the manifest in the database")
spare = logic[0]
if mode == "move":
    x, y = spare.getLocation()
    status = spare.getPlacementStatus()
    spare.setPlacementStatus("PLACED")
    spare.setLocation(x + next(iter(block.getRows())).getSite().getWidth(), y)
    spare.setPlacementStatus(status)
    print(f"edit_spares: {spare.getName()} moved one site east")
elif mode == "cross":
    rows = [line.split("\t") for line in open(manifest).read().splitlines()[1:]]
    island = {row[0]: row[5] for row in rows}
    pin = next(iterm for iterm in spare.getITerms() if iterm.isInputSignal())
    net = next(iterm.getNet() for inst in spares if inst.getMaster().getName().startswith("TIELO")
               and island[inst.getName()] != island[spare.getName()]
               for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None)
    pin.disconnect()
    pin.connect(net)
    print(f"edit_spares: {spare.getName()}/{pin.getMTerm().getName()} of island {island[spare.getName()]} "
          f"moved to {net.getName()}")
else:
    pin = next(iterm for iterm in spare.getITerms() if iterm.isInputSignal())
    net = next(iterm.getNet() for inst in block.getInsts() if not inst.getName().startswith("spare_")
               and inst.getMaster().getType() == "CORE"
               for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None)
    pin.disconnect()
    pin.connect(net)
    print(f"edit_spares: {spare.getName()}/{pin.getMTerm().getName()} joined to {net.getName()}")
odb.write_db(database, target)
EDIT
spare_case() {
  local name=$1 mode=$2
  shift 2
  if "${python_db[@]}" "$work/edit_spares.py" "$mode" "$db" "$spares" "$work/spare_$mode.odb" \
      >"$work/edit_spares_$mode.log" 2>&1 && [ -f "$work/spare_$mode.odb" ]; then
    expect_failure "$name" 300 "$@"
  else
    missed=$((missed + 1))
    echo "NOT seen to fail, $name: the bad input was not made, see $work/edit_spares_$mode.log"
  fi
}
spare_case spare_check_moved move "${python_db[@]}" scripts/spare_check.py "$work/spare_move.odb" "$spares"
spare_case spare_check_joined join "${python_db[@]}" scripts/spare_check.py "$work/spare_join.odb" "$spares"
spare_case spare_check_crossed cross "${python_db[@]}" scripts/spare_check.py "$work/spare_cross.odb" "$spares"
spare_case eco_count_spare_moved move "${python_db[@]}" scripts/eco_count.py "$db" "$work/spare_move.odb"
dropped=$work/spares_dropped.tsv
if awk -F '\t' 'NR > 1 && $2 !~ /^TIE/ && !dropped++ { next } { print } END { exit !dropped }' \
    "$spares" >"$dropped" 2>/dev/null; then
  expect_failure spare_check_unlisted 300 "${python_db[@]}" scripts/spare_check.py "$db" "$dropped"
else
  missed=$((missed + 1))
  echo "NOT seen to fail, spare_check_unlisted: no row to drop in $spares"
fi
expect_failure spare_check_truncated_db 300 "${python_db[@]}" scripts/spare_check.py "$truncated" "$spares"

echo "$seen seen to fail, $missed not"
[ "$missed" -eq 0 ]
