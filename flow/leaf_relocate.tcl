# Last-level tree buffers moved to their loads. The builder places each last-level buffer of
# the H-tree (clkbuf_*__f_*) at its branch point and legalizes it into the nearest free row,
# which beside the SRAM columns can lie far from the cluster buffers it drives: on run 9's
# placement clkbuf_5_21__f_core_clk_trunk_regs stood 73 um from the centre of its 13 loads,
# at up to 90 um from them, and those loads set the tree's latest arrival. A last-level buffer
# more than LEAF_RELOCATE_DISTANCE um from the centre of its loads is moved onto the load
# nearest that centre, which lies in a placeable region; its parent then drives one longer
# wire instead of every load doing so. detailed_placement in flow/post_cts.tcl legalizes it.
set relocate_distance [expr {[info exists ::env(LEAF_RELOCATE_DISTANCE)] ? $::env(LEAF_RELOCATE_DISTANCE) : 15.0}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set moved 0
set checked 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_*__f_*core_clk* [$inst getName]]} {
    continue
  }
  incr checked
  set net [[$inst findITerm Y] getNet]
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend points [list [$box xMin] [$box yMin]]
  }
  if {![llength $points]} {
    continue
  }
  set centre_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
  set centre_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
  set box [$inst getBBox]
  set off [expr {(abs([$box xMin] - $centre_x) + abs([$box yMin] - $centre_y)) / $dbu}]
  if {$off <= $relocate_distance} {
    continue
  }
  set best ""
  set best_distance 0
  foreach point $points {
    lassign $point x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  lassign $best x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  puts [format "leaf_relocate: %s moved %.1f um onto its loads (%d)" [$inst getName] $off [llength $points]]
  incr moved
}
puts "leaf_relocate: $moved of $checked last-level buffers moved, beyond $relocate_distance um from their loads' centre"
