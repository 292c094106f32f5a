#!/usr/bin/env bash
# usage: scripts/ir_placed.sh --db ODB --work DIR [--sources TOML] [--limit PERCENT]
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "FAIL ir_placed: $*"
  exit 1
}

db=
work=
sources=signoff/scp_power.toml
limit=$(sed -n 's/^ir_drop_pct *= *//p' signoff/scp.limits.toml)
while [ $# -gt 0 ]; do
  case $1 in
    --db) db=$2 ;;
    --work) work=$2 ;;
    --sources) sources=$2 ;;
    --limit) limit=$2 ;;
    *) echo "ir_placed: unknown argument $1" >&2; exit 2 ;;
  esac
  shift 2
done
[ -n "$db" ] && [ -n "$work" ] || fail "--db and --work are required"
[ -f "$db" ] || fail "$db is missing"
[ -f "$sources" ] || fail "$sources is missing"
[ -n "$limit" ] || fail "no ir_drop_pct in signoff/scp.limits.toml"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$work"
work=$(cd "$work" && pwd)
started=$SECONDS

# workload model with the dump module as a second top
mapfile -t rtl < <(jq -r '.files[]' design.json)
mapfile -t bench < <(jq -r '.bench.files[]' design.json)
verilator --binary --timing --trace --timescale 1ns/1ps -O1 -j 4 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  --x-initial unique --x-assign unique --Mdir "$work/model" -o workload -Irtl -Itb \
  "${rtl[@]}" tb/macros/*.sv "${bench[@]}" scripts/ir_dump.sv >"$work/model.log" 2>&1 \
  || fail "the model did not build, see $work/model.log"

rm -f "$work/workload.vcd"
"$work/model/workload" +test=workload +ir_vcd="$work/workload.vcd" >"$work/workload.log" 2>&1
grep '^IR_DUMP' "$work/workload.log"
grep -q '^IR_DUMP PASS' "$work/workload.log" || fail "no activity window, see $work/workload.log"

IR_DB=$db IR_VCD=$work/workload.vcd IR_SOURCES=$sources IR_LIMIT=$limit IR_WORK=$work \
  openroad -no_init -no_splash -threads 4 -exit scripts/ir_placed.tcl >"$work/ir_placed.log" 2>&1
status=$?
grep -E '^(IR |PASS ir_placed|FAIL ir_placed)' "$work/ir_placed.log"
echo "ir_placed: $((SECONDS - started)) s, log in $work/ir_placed.log"
if [ "$status" -ne 0 ] || ! grep -q '^PASS ir_placed' "$work/ir_placed.log"; then
  grep -q '^FAIL ir_placed' "$work/ir_placed.log" || fail "openroad stopped with status $status"
  exit 1
fi
