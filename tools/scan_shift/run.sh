#!/bin/bash
# usage: tools/scan_shift/run.sh [--chains FILE|none] [--out DIR] [NETLIST.v|DATABASE.odb]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
tool=$root/tools/scan_shift
results=$root/build/flow/results/asap7/ulfe/${FLOW_VARIANT:-sp}
chains=$results/scan_chains.txt
out=$root/build/simcheck/scan_shift
netlist=$results/6_final.v

while [ $# -gt 0 ]; do
  case $1 in
    --chains) chains=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    -*) echo "usage: $0 [--chains FILE|none] [--out DIR] [NETLIST.v|DATABASE.odb]"; exit 2 ;;
    *) netlist=$1; shift ;;
  esac
done

fail() {
  echo "scan_shift: FAIL $*"
  echo "SCAN SHIFT FAIL"
  exit 1
}

[ -f "$netlist" ] || fail "no netlist at $netlist"
netlist=$(realpath "$netlist")
rm -rf "$out"
mkdir -p "$out"
start=$SECONDS

# a placed database is written out as a netlist first
if [ "${netlist##*.}" = odb ]; then
  echo "scan_shift: database $netlist"
  SCAN_SHIFT_ODB=$netlist SCAN_SHIFT_NETLIST=$out/netlist.v \
    openroad -threads 4 -exit -no_splash "$tool/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
    || { tail -5 "$out/write_netlist.log"; fail "netlist from $netlist"; }
  netlist=$out/netlist.v
fi
echo "scan_shift: netlist $netlist"

# models, chains and stimulus
python3 "$tool/netlist.py" models "$out/cells.v" "$netlist" --with "$root"/rtl/macros/*.sv || fail "cell models"
chain_option=()
[ "$chains" != none ] && chain_option=(--chains "$chains")
python3 "$tool/scan_shift.py" trace "$netlist" --out "$out" "${chain_option[@]}"
trace_status=$?
[ -f "$out/chains.json" ] || fail "the netlist could not be traced"
echo "scan_shift: traced in $((SECONDS - start)) s"

# shift simulation
compile_start=$SECONDS
iverilog -g2012 -o "$out/shift.vvp" -s ulfe_scan_tb "$tool/ulfe_scan_tb.sv" "$netlist" "$out/cells.v" \
  "$root"/rtl/macros/*.sv > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; fail "compile"; }
echo "scan_shift: compiled in $((SECONDS - compile_start)) s"

sim_start=$SECONDS
# shellcheck disable=SC2046
timeout 1200 vvp -n "$out/shift.vvp" +pattern="$out/pattern.mem" +observed="$out/observed.txt" \
  $(cat "$out/plusargs") > "$out/sim.log" 2>&1
sim_status=$?
tail -3 "$out/sim.log"
[ $sim_status -eq 124 ] && fail "simulation timed out after 1200 s"
grep -q "SCAN BENCH DONE" "$out/sim.log" || fail "simulation did not finish (status $sim_status)"
echo "scan_shift: simulated in $((SECONDS - sim_start)) s"

python3 "$tool/scan_shift.py" judge "$out/observed.txt" --out "$out"
judge_status=$?
echo "scan_shift: $((SECONDS - start)) s in all"
[ $trace_status -eq 0 ] && [ $judge_status -eq 0 ]
