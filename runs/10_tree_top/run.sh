#!/bin/bash
# Run 10's probe of a tree with fewer stages at its top (flow/tree_top.tcl): the clock tree
# stage of variant V (t1 to t4, flow/config.mk) from the placed database of a routed run of
# sp, at four threads, then the rule-aware estimate (make clock-parasitics) and the clock tree
# check on that clock tree database at both corners.
#   runs/10_tree_top/run.sh V [PLACED_RESULTS]
# PLACED_RESULTS is the folder of sp's results (default build/flow/results/asap7/ulfe/sp);
# its files up to 3_place are linked into build/tree_top/V, which the probe writes.
set -euo pipefail
cd "$(dirname "$0")/../.."
variant=${1:?variant t1, t2, t3 or t4}
placed=$(realpath "${2:-build/flow/results/asap7/ulfe/sp}")
work=$(realpath -m build/tree_top/$variant/flow)
for file in 3_place.odb 3_place.sdc clock_period.txt; do
  [ -f "$placed/$file" ] || { echo "run.sh: $placed/$file is missing" >&2; exit 1; }
done
rm -rf "$work"
mkdir -p "$work/results/asap7/ulfe/$variant" "$work/objects/asap7/ulfe" "$work/logs/asap7/ulfe/$variant" \
  "$work/reports/asap7/ulfe/$variant"
# the stages ahead of the tree are linked with their dates, so that make rebuilds none of them
cp -l "$placed"/1_* "$placed"/2_* "$placed"/3_* "$placed"/clock_period.txt "$placed"/mem.json \
  "$placed"/scan_chains*.txt "$work/results/asap7/ulfe/$variant/"
cp -a "$placed/../../../../objects/asap7/ulfe/sp" "$work/objects/asap7/ulfe/$variant"
make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/flow/config.mk" WORK_HOME="$work" \
  FLOW_VARIANT="$variant" NUM_CORES=4 DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' cts
make --no-print-directory clock-parasitics FLOW_VARIANT="$variant" WORK_HOME="$work" NUM_CORES=2
# the check fails while insertion is over its limit, and its figures are the probe's result;
# a log without them (the check crashed or did not run) fails the probe below
make --no-print-directory check-clock-tree FLOW_VARIANT="$variant" WORK_HOME="$work" NUM_CORES=2 \
  LAYOUT_ODB="$work/results/asap7/ulfe/$variant/4_cts.odb" LAYOUT_SPEF="$work/clock_estimate_$variant.spef" \
  || echo "run.sh: the clock tree check failed on $variant; its figures follow"
grep -h "tree_top:\|leaf_balance:.*after\|RSZ-0032" "$work/logs/asap7/ulfe/$variant/4_1_cts.log"
for corner in slow fast; do
  grep -h -A2 "^clock  " "$work/logs/asap7/ulfe/$variant/check_clock_tree_$corner.log"
done
