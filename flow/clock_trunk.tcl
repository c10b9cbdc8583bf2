# The core clock enters at the south-west corner. A buffered trunk carries it to the centre of
# its sinks, where the tree builder starts (CTS_ARGS names core_clk_trunk in -clk_nets). The
# trunk's wires take the clock rule (flow/clock_rule.tcl). TRUNK_STAGE_LENGTH in um sets the
# longest stage; the stages divide the path from the pin to the centre equally.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster [expr {[info exists ::env(TRUNK_BUFFER)] ? $::env(TRUNK_BUFFER) : "BUFx16f_ASAP7_75t_SL"}]]
# stage length in um; the parentheses matter, since expr would otherwise scale only the default
set stage_length [expr {([info exists ::env(TRUNK_STAGE_LENGTH)] ? $::env(TRUNK_STAGE_LENGTH) : 300) * $dbu}]

set port [$block findBTerm core_clk]
set port_net [$port getNet]
set box [[lindex [$port getBPins] 0] getBBox]
set start_x [expr {([$box xMin] + [$box xMax]) / 2}]
set start_y [expr {([$box yMin] + [$box yMax]) / 2}]

# centre of the sinks
set sum_x 0
set sum_y 0
set loads {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  lappend loads $iterm
  set inst_box [[$iterm getInst] getBBox]
  set sum_x [expr {$sum_x + ([$inst_box xMin] + [$inst_box xMax]) / 2}]
  set sum_y [expr {$sum_y + ([$inst_box yMin] + [$inst_box yMax]) / 2}]
}
set end_x [expr {$sum_x / [llength $loads]}]
set end_y [expr {$sum_y / [llength $loads]}]

# buffers along the two legs, east first, then north: one at the pin and one at the end of
# every stage, the last at the centre
set length [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
set stages [expr {max(1, int(ceil(double($length) / $stage_length)))}]
set points [list [list [expr {$start_x + 2 * $dbu}] $start_y]]
for {set stage 1} {$stage <= $stages} {incr stage} {
  set along [expr {$length * $stage / $stages}]
  set leg_x [expr {abs($end_x - $start_x)}]
  if {$along <= $leg_x} {
    lappend points [list [expr {$start_x + ($end_x > $start_x ? 1 : -1) * $along}] $start_y]
  } else {
    lappend points [list $end_x [expr {$start_y + ($end_y > $start_y ? 1 : -1) * ($along - $leg_x)}]]
  }
}

foreach iterm $loads {
  $iterm disconnect
}
set net $port_net
set index 0
set trunk_nets [list $port_net]
foreach point $points {
  set buffer [odb::dbInst_create $block $trunk_master "core_clk_trunk_buffer_$index"]
  lassign $point x y
  $buffer setLocation [expr {int($x - [$trunk_master getWidth] / 2)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set name [expr {$index == [llength $points] - 1 ? "core_clk_trunk" : "core_clk_trunk_$index"}]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  lappend trunk_nets $net
  incr index
}
foreach iterm $loads {
  $iterm connect $net
}

source [file join [file dirname [info script]] clock_rule.tcl]
foreach trunk_net [lrange $trunk_nets 0 end-1] {
  assign_ndr -ndr clock_trunk -net [$trunk_net getName]
}
puts [format "clock_trunk: %d buffers over %.1f um from (%.1f, %.1f) to (%.1f, %.1f), %d loads" \
  [llength $points] [expr {double($length) / $dbu}] [expr {double($start_x) / $dbu}] \
  [expr {double($start_y) / $dbu}] [expr {double($end_x) / $dbu}] [expr {double($end_y) / $dbu}] [llength $loads]]
global_connect
