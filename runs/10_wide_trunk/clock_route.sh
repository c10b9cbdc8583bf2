#!/bin/bash
# runs/10_wide_trunk/clock_route.sh CTS_ODB OUT_FOLDER THREADS: both rules of clock_route.tcl
# side by side on one clock tree database, then the project's clock tree check at SS on each.
# The check's annotation item fails by construction (only clock nets have parasitics); its
# insertion and skew figures are what the probe reads.
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
odb=$(realpath "$1")
out=$(realpath -m "$2")
threads=${3:-4}
orfs=(make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/flow/config.mk"
      WORK_HOME="$out/flow" FLOW_VARIANT=probe NUM_CORES="$threads")
status=0
for rule in default wide; do
  mkdir -p "$out/$rule"
  ( "${orfs[@]}" run RUN_SCRIPT="$here/clock_route.tcl" RUN_LOG_NAME_STEM=clock_route_$rule CORNERS=slow \
      CHECKED_ODB="$odb" PROBE_RULE=$rule PROBE_OUT="$out/$rule" > "$out/$rule/route.log" 2>&1 &&
    "${orfs[@]}" run RUN_SCRIPT="$root/tools/check_clock_tree.tcl" RUN_LOG_NAME_STEM=check_clock_tree_$rule \
      CORNERS=slow CHECKED_ODB="$out/$rule/clock.odb" CHECKED_SPEF="$out/$rule/clock.spef" \
      > "$out/$rule/check.log" 2>&1 ) &
done
wait
for rule in default wide; do
  [ -f "$out/$rule/clock.spef" ] || { echo "$rule: no extraction"; status=1; }
  grep -H "DRT-0199" "$out/$rule/route.log" | tail -1
  grep -H -i "insertion\|skew\|core_clk " "$out/$rule/check.log" | head -8
done
exit $status
