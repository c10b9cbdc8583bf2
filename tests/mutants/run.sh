#!/bin/bash
# Bench runs on a scratch copy of rtl/ with mutant patches applied, for the by-hand results
# of the survivors and of the packer's count fault in the Verification document. The bench is built from the project's own
# files (rtl/, its macro models, tb/cells and tb/) with the RTL's assertions on; this is not
# sign-off's bench build.
#   tests/mutants/run.sh NAME [PATCH...]
# TESTS names the runs, CASES a folder holding tests/cases, PROBE=1 adds the arbiter probe.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
name=$1
shift
scratch=${ULFE_SCRATCH:-/tmp/ulfe_mutants}/$name
tests=${TESTS:-"workload phases strobes core_reset ahb_reset ahb overrun backpressure fullscale prach wrap bursts"}
case "$scratch" in
  "$root"/build/*) ;;
  "$root"/*) echo "the scratch folder must lie outside the repository or in its build folder"; exit 2;;
esac

rm -rf "$scratch"
mkdir -p "$scratch"
cp -r "$root/rtl" "$scratch/rtl"
for patch in "$@"; do
  patch -s -p1 -d "$scratch" < "$patch"
done
if [ "${PROBE:-0}" = 1 ]; then
  python3 - "$scratch/rtl/ulfe_fft_arbiter.sv" "$root/tests/mutants/arbiter_probe.svh" <<'PY'
import sys
path, probe = sys.argv[1], open(sys.argv[2]).read()
text = open(path).read().replace("\nendmodule", "\n" + probe + "\nendmodule")
open(path, "w").write(text)
PY
fi

# design files in the order of design.json, then the macro and cell models and the bench
sources=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
files=""
for file in $sources; do
  files="$files $scratch/$file"
done
files="$files $(ls "$scratch"/rtl/macros/*.sv) $(ls "$root"/tb/cells/*.sv)"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  --top-module ulfe_tb -o bench --Mdir "$scratch/obj" -j 2 -I"$root/tb" -I"$scratch/rtl" -I"$root" \
  $files "$root"/tb/ulfe_tb.sv "$root"/tb/ulfe_tb_axis_monitor.sv "$root"/tb/ulfe_tb_ahb_monitor.sv \
  > "$scratch/build.log" 2>&1 || { echo "$name: build failed, see $scratch/build.log"; exit 1; }

# the runs read their cases from tests/cases below the working folder
cd "${CASES:-$root}"
for test in $tests; do echo "$test"; done | xargs -P "${JOBS:-2}" -I{} sh -c \
  "'$scratch/obj/bench' +verilator+seed+1 +test={} > '$scratch/run.{}.log' 2>&1; \
   echo \"$name {}: \$(grep -E 'BENCH (PASS|FAIL)|Assertion failed|%Error' '$scratch/run.{}.log' | head -1) \$(grep -o 'u_dl1_arbiter wait_max.*' '$scratch/run.{}.log' || true)\"" | sort
