#!/bin/bash
# Probe of run 10: can the core clock trunk take wires wider than the default on M5 to M7?
# Three buffers in an empty 320 x 200 um core, joined by two nets under a clock rule, with 40
# short signal nets beside them; OpenROAD routes them (global, then detailed) and KLayout runs
# the platform's rule deck on the merged GDS. Three rules: default width at double spacing (the
# release's clock rule), the widths table's next legal widths on M5 to M7 (0.12, 0.16, 0.16 um),
# and that width on M6 and M7 only with the clock nets held to M6 and M7.
# Usage: runs/10_wide_trunk/run.sh [work folder]; prints the router's violations and the deck's
# markers by rule for each; markers of ACTIVE.LUP (no tap cells here) are left out of the count.
# Exit status 1 if a step fails or prints no count.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
work=${1:-/tmp/ulfe_wide_trunk}
platform=$FLOW_HOME/platforms/asap7
mkdir -p "$work"
cd "$work"

python3 - <<'PY'
lines = ["module t (clk, a, o, q);", "input clk, a; output o; output [39:0] q;", "wire n0, n1, n2;",
         "BUFx24_ASAP7_75t_SL b0 (.A(clk), .Y(n0));", "BUFx24_ASAP7_75t_SL b1 (.A(n0), .Y(n1));",
         "BUFx24_ASAP7_75t_SL b2 (.A(n1), .Y(n2));", "BUFx12f_ASAP7_75t_SL b3 (.A(n2), .Y(o));"]
for i in range(40):
    lines.append(f"wire m{i}; BUFx2_ASAP7_75t_SL s{i} (.A(a), .Y(m{i})); "
                 f"BUFx2_ASAP7_75t_SL d{i} (.A(m{i}), .Y(q[{i}]));")
lines.append("endmodule")
open("t.v", "w").write("\n".join(lines) + "\n")
PY

"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
  --output t.lyt --lef-files "$platform/lef/asap7_tech_1x_201209.lef" \
  "$platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef" --reference-dir "$work" >/dev/null

status=0
run_rule() {
  local name=$1 widths=$2 spacings=$3 layers=$4
  cat > "$name.tcl" <<TCL
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz
read_verilog t.v
link_design t
initialize_floorplan -die_area {0 0 320 200} -core_area {2 2 318 198} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
set block [ord::get_db_block]
set dbu [\$block getDbUnitsPerMicron]
proc put {name x y} {
  set inst [[ord::get_db_block] findInst \$name]
  \$inst setLocation [expr {int(\$x * \$::dbu)}] [expr {int(\$y * \$::dbu)}]
  \$inst setPlacementStatus PLACED
}
put b0 10 10
put b1 130 70
put b2 250 130
put b3 280 180
for {set i 0} {\$i < 40} {incr i} {
  put s\$i [expr {20 + \$i * 6}] [expr {40 + (\$i % 5) * 25}]
  put d\$i [expr {30 + ((\$i * 37) % 250)}] [expr {180 - (\$i % 7) * 20}]
}
detailed_placement
foreach net {n0 n1 n2} { [\$block findNet \$net] setSigType CLOCK }
create_ndr -name clock_trunk -width {$widths} -spacing {$spacings}
assign_ndr -ndr clock_trunk -net n0
assign_ndr -ndr clock_trunk -net n1
set_routing_layers -signal M2-M7 -clock $layers
set_global_routing_layer_adjustment M2-M7 0.3
global_route
detailed_route -output_drc $name.drt.rpt -droute_end_iter 20
write_def $name.def
TCL
  openroad -exit -no_splash -threads 2 "$name.tcl" > "$name.log" 2>&1 || { echo "$name: openroad failed"; status=1; return; }
  klayout -zz -rd design_name=t -rd in_def="$name.def" \
    -rd in_files="$platform/gds/asap7sc7p5t_28_SL_220121a.gds" -rd seal_file="" \
    -rd out_file="$name.gds" -rd tech_file=t.lyt -rd layer_map="" \
    -r "$FLOW_HOME/util/def2stream.py" > "$name.gds.log" 2>&1 || { echo "$name: GDS failed"; status=1; return; }
  klayout -b -r "$platform/drc/asap7.lydrc" -rd in_gds="$name.gds" \
    -rd report_file="$name.lyrdb" > "$name.deck.log" 2>&1 || { echo "$name: deck failed"; status=1; return; }
  local drt
  drt=$(grep 'DRT-0199' "$name.log" | tail -1 | sed 's/.*= *//; s/\.$//')
  [ -n "$drt" ] || { echo "$name: no router count"; status=1; return; }
  echo "== $name: widths {$widths}, clock layers $layers; router violations $drt"
  "$PYTHON_EXE" - "$name.lyrdb" <<'PY' || status=1
import sys
import klayout.rdb as rdb
db = rdb.ReportDatabase()
db.load(sys.argv[1])
count = {}
for item in db.each_item():
    name = db.category_by_id(item.category_id()).name()
    if name.startswith("ACTIVE.LUP"):
        continue
    box = item.each_value().__next__().to_s()[:60]
    count.setdefault(name, []).append(box)
for name in sorted(count):
    print(f"  {name}: {len(count[name])}  e.g. {count[name][0]}")
if not count:
    print("  no markers")
PY
}

run_rule default "M5 0.024 M6 0.032 M7 0.032" "M5 0.048 M6 0.064 M7 0.064" M5-M7
run_rule wide "M5 0.12 M6 0.16 M7 0.16" "M5 0.072 M6 0.072 M7 0.072" M5-M7
run_rule wide_upper "M5 0.024 M6 0.16 M7 0.16" "M5 0.048 M6 0.072 M7 0.072" M6-M7
exit $status
