# Upper levels of the core clock tree on the trunk's clock rule (flow/clock_rule.tcl). Nets
# between two tree buffers carry the clock over tens of microns (H-tree segments of 20 to
# 50 um, and up to 90 um from a level-4 buffer to its cluster buffers); double spacing keeps
# their coupling low. Leaf nets, which end on registers, gates or macros, keep the default
# rule, as do the hclk nets.
set block [ord::get_db_block]
source [file join [file dirname [info script]] clock_rule.tcl]

set widened 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match *core_clk* [$net getName]]} {
    continue
  }
  set driver_ok 0
  set loads 0
  set buffers 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isOutputSignal]} {
      set driver_ok [string match BUF* $master]
      continue
    }
    incr loads
    if {[string match BUF* $master]} {
      incr buffers
    }
  }
  if {!$driver_ok || $loads == 0 || $buffers != $loads} {
    continue
  }
  assign_ndr -ndr clock_trunk -net [$net getName]
  incr widened
}
puts "clock_wide: $widened core clock nets between tree buffers on the clock rule"
