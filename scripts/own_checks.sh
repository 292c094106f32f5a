#!/usr/bin/env bash
# usage: scripts/own_checks.sh [--db ODB] [--netlist V] [--spef SPEF]
#          [--chains JSON] [--work DIR] [--hold-limit FRACTION]
#          [--eco-base ODB] [--slew-limit PS] [--listed FILE]
#          [--spares TSV] [--used FILE] [--sdc-extra SDC] [--threads N]
#
# A failure named in the listed-misses file (scripts/own_misses.txt by
# default: a check's name and the reason, a row each) is printed as a listed
# miss and does not fail the run; a listed row under which the check passes,
# or whose check did not run, fails it, so that the list cannot go stale.
#
# Defaults are the flow's final results. For another database the netlist is
# written from it unless --netlist is given. Without --spef the flow's
# 6_final.spef is read where it exists, and parasitics are extracted or
# estimated otherwise. With --eco-base, the database is also counted as an
# ECO on that start database. Every data pin and output port is held to the
# transition limit (150 ps, A0's; B0's is 110 ps) at each corner. The timing
# checks read constraints/func.sdc and then --sdc-extra, which a revision
# with constraints of its own names (constraints/b0.sdc for B0). The spare
# cells are held to the manifest of the placement step (--spares), and the
# spares that a metal-only change has used are listed with --used.
set -uo pipefail
cd "$(dirname "$0")/.."

results=build/flow/results/asap7/scp/base
db=$results/6_final.odb
netlist=
spef=
chains=build/flow/reports/scan/chains.json
work=build/own/checks
hold_limit=0.08
eco_base=
slew_limit=150
listed_file=scripts/own_misses.txt
spares=build/flow/reports/asap7/scp/base/spares.tsv
used=
sdc_extra=
threads=4
while [ $# -gt 0 ]; do
  case $1 in
    --db) db=$2 ;;
    --netlist) netlist=$2 ;;
    --spef) spef=$2 ;;
    --chains) chains=$2 ;;
    --work) work=$2 ;;
    --hold-limit) hold_limit=$2 ;;
    --eco-base) eco_base=$2 ;;
    --slew-limit) slew_limit=$2 ;;
    --listed) listed_file=$2 ;;
    --spares) spares=$2 ;;
    --used) used=$2 ;;
    --sdc-extra) sdc_extra=$2 ;;
    --threads) threads=$2 ;;
    *) echo "own_checks: unknown argument $1" >&2; exit 2 ;;
  esac
  shift 2
done
if [ -z "$spef" ] && [ -f "$results/6_final.spef" ] && [ "$db" = "$results/6_final.odb" ]; then
  spef=$results/6_final.spef
fi
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$work"

if [ -z "$netlist" ] && [ "$db" = "$results/6_final.odb" ]; then
  netlist=$results/6_final.v
elif [ -z "$netlist" ]; then
  netlist=$work/$(basename "$db" .odb).v
  rm -f "$netlist"
  echo "read_db $db; write_verilog $netlist" >"$work/write_netlist.tcl"
  openroad -exit -no_splash "$work/write_netlist.tcl" >"$work/write_netlist.log" 2>&1
fi

passed=0
failed=0
misses=0
declare -A listed=()
declare -A seen=()
if [ ! -f "$listed_file" ]; then
  echo "FAIL own_checks: no listed-misses file $listed_file"
  exit 1
fi
while read -r name reason; do
  case $name in ''|'#'*) continue ;; esac
  if [ -z "$reason" ]; then
    echo "FAIL own_checks: listed miss $name has no reason in $listed_file"
    exit 1
  fi
  listed[$name]=$reason
done <"$listed_file"

# a check passes only on its own PASS line and a zero exit status
check() {
  local name=$1 limit=$2
  shift 2
  local log=$work/$name.log
  (timeout "$limit" "$@"; exit $?) >"$log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep -E '^(PASS|FAIL) ' "$log" | tail -n 1)
  seen[$name]=1
  if [ "$status" -eq 0 ] && [[ $verdict == PASS* ]]; then
    passed=$((passed + 1))
    echo "$verdict"
    if [ -n "${listed[$name]:-}" ]; then
      failed=$((failed + 1))
      echo "FAIL $name: passes, but is listed as a miss in $listed_file: remove the row"
    fi
  elif [ -n "${listed[$name]:-}" ] && [[ $verdict == FAIL* ]]; then
    misses=$((misses + 1))
    echo "$verdict"
    echo "LISTED MISS $name: ${listed[$name]}"
  else
    failed=$((failed + 1))
    if [[ $verdict == FAIL* ]]; then
      echo "$verdict"
    elif [ "$status" -eq 124 ]; then
      echo "FAIL $name: timed out after $limit s, see $log"
    else
      echo "FAIL $name: exit status $status without a verdict, see $log"
    fi
  fi
}

python_db=(openroad -python -exit -no_splash -threads "$threads")
check scan_shift 900 python3 scripts/scan_shift.py "$netlist" "$chains" "$work/scan_shift"
check reset_check 300 python3 scripts/reset_check.py "$work/reset_check"
check slvt_share 300 "${python_db[@]}" scripts/slvt_share.py "$db"
check hold_buffer_share 300 "${python_db[@]}" scripts/hold_buffer_share.py "$db" "$hold_limit"
check utilization 300 "${python_db[@]}" scripts/utilization.py "$db"
check spare_check 300 "${python_db[@]}" scripts/spare_check.py "$db" "$spares" ${used:+--used "$used"}
if [ -n "$eco_base" ]; then
  check eco_count 300 "${python_db[@]}" scripts/eco_count.py "$eco_base" "$db"
fi

# one corner per session
for script in clock_tree eco_figures; do
  for corner in slow fast; do
    check "${script}_$corner" 1200 env OWN_DB="$db" OWN_CORNER="$corner" OWN_SPEF="$spef" OWN_SDC_EXTRA="$sdc_extra" \
      openroad -exit -no_splash -threads "$threads" "scripts/$script.tcl"
  done
done

check credit_path 1200 env OWN_DB="$db" OWN_SPEF="$spef" OWN_SDC_EXTRA="$sdc_extra" \
  openroad -exit -no_splash -threads "$threads" scripts/credit_path.tcl

for corner in slow fast; do
  check "slew_check_$corner" 1200 env OWN_DB="$db" OWN_CORNER="$corner" OWN_SPEF="$spef" OWN_SDC_EXTRA="$sdc_extra" \
    OWN_SLEW_LIMIT="$slew_limit" openroad -exit -no_splash -threads "$threads" scripts/slew_check.tcl
done

for name in "${!listed[@]}"; do
  if [ -z "${seen[$name]:-}" ]; then
    failed=$((failed + 1))
    echo "FAIL $name: listed as a miss in $listed_file, but no such check ran"
  fi
done

echo "$passed passed, $failed failed, $misses listed misses"
[ "$failed" -eq 0 ]
