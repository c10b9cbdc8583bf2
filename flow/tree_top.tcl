# Top of the core clock tree with fewer buffer stages (TREE_TOP, off by default).
# The builder splits the sinks of core_clk_trunk into a register tree and a tree of the clock
# gates. On run 10's clock tree database the register tree starts with two BUFx24 in series,
# 1.1 um apart at the trunk's end: the split buffer clkbuf_regs_1_, which drives only the
# register tree's root clkbuf_0_core_clk_trunk_regs. The gates' root hangs on the trunk net
# itself. So every free register's path has a stage (22.6 ps at SS on the routed layout)
# that carries neither distance nor fan-out.
#   TREE_TOP = 1: a buffer on core_clk_trunk whose output drives a single buffer is taken
#                 out, and that buffer joins core_clk_trunk.
#   TREE_TOP = 2: as 1, then each root on core_clk_trunk that drives only buffers is taken
#                 out too, so that the trunk's last buffer drives the first H-tree level of
#                 both trees.
# Runs in flow/post_cts.tcl ahead of the clock rule and the repairs.
set block [ord::get_db_block]
set trunk_net [$block findNet core_clk_trunk]
if {$trunk_net eq "NULL"} {
  utl::error FLW 790 "tree_top: no net core_clk_trunk: the step needs the trunk (CLOCK_TRUNK = 1)."
}

proc tree_top_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc tree_top_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}
# loads of the net that an instance drives, as iterms; empty if it drives none
proc tree_top_loads {inst} {
  set out [tree_top_output $inst]
  if {$out eq "NULL" || [$out getNet] eq "NULL"} {
    return {}
  }
  set loads {}
  foreach iterm [[$out getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
proc tree_top_is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}
# removes a buffer on the trunk net and hangs its loads on the trunk net
proc tree_top_remove {inst trunk_net} {
  set out_net [[tree_top_output $inst] getNet]
  set loads [tree_top_loads $inst]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $trunk_net
  }
  [tree_top_input $inst] disconnect
  [tree_top_output $inst] disconnect
  puts "tree_top: [$inst getName] ([[$inst getMaster] getName]) taken out, [llength $loads] loads onto [$trunk_net getName]"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

set mode $::env(TREE_TOP)
set removed 0
# the split buffer: a buffer whose only load is a buffer
foreach iterm [$trunk_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || ![tree_top_is_buffer $inst]} {
    continue
  }
  set loads [tree_top_loads $inst]
  if {[llength $loads] == 1 && [tree_top_is_buffer [[lindex $loads 0] getInst]]} {
    tree_top_remove $inst $trunk_net
    incr removed
  }
}
if {$mode >= 2} {
  foreach iterm [$trunk_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![tree_top_is_buffer $inst]} {
      continue
    }
    set loads [tree_top_loads $inst]
    set all_buffers [expr {[llength $loads] > 0}]
    foreach load $loads {
      if {![tree_top_is_buffer [$load getInst]]} {
        set all_buffers 0
      }
    }
    if {$all_buffers} {
      tree_top_remove $inst $trunk_net
      incr removed
    }
  }
}
set count 0
foreach iterm [$trunk_net getITerms] {
  if {[$iterm isInputSignal]} {
    incr count
  }
}
puts "tree_top: mode $mode, $removed buffers taken out; core_clk_trunk drives $count loads"
# the edits went by odb, around the timer's parasitics: estimate them afresh, or a later
# insert_buffer stops with EST-0104 (inconsistent parasitics state)
estimate_parasitics -placement
