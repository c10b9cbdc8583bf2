# Free registers at the gated registers' depth. A gated register is clocked through its clone
# of the clock gate, one cell more than a register on a plain leaf buffer, so the free
# registers arrive up to one gate delay early and set the skew. A free leaf whose latest
# register lies more than LEAF_BALANCE_MARGIN ps ahead of the mean of all registers gets a
# buffer between its driver and all its registers. A leaf is delayed only where its latest
# register stays at least LEAF_BALANCE_MARGIN ps below the tree's latest register after the
# buffer, so the insertion delay does not grow. Arrivals are the flow's estimate at the slow
# corner, taken once before any buffer goes in.
set margin [expr {[info exists ::env(LEAF_BALANCE_MARGIN)] ? $::env(LEAF_BALANCE_MARGIN) : 20.0}]
set buffer_delay [expr {[info exists ::env(LEAF_BALANCE_DELAY)] ? $::env(LEAF_BALANCE_DELAY) : 25.0}]
set leaf_buffer BUFx12f_ASAP7_75t_SL

estimate_parasitics -placement

# register clock pins of core_clk by leaf net
set leaves [dict create]
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "core_clk"} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  lappend arrivals $arrival
  dict lappend leaves [[$iterm getNet] getName] [list $pin $arrival]
}
if {![llength $arrivals]} {
  error "leaf_balance: no core_clk register has an arrival"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set latest [tcl::mathfunc::max {*}$arrivals]
set earliest [tcl::mathfunc::min {*}$arrivals]
puts [format "leaf_balance: %d core_clk registers, %.1f to %.1f ps, mean %.1f ps, before" \
  [llength $arrivals] $earliest $latest $mean]

set block [ord::get_db_block]
# A macro clock pin later than the mean by more than the margin is tried on the four free
# leaves whose drivers lie nearest to it, and stays on the one where the timer gives it the
# earliest arrival. The register file's read clock at the north-east corner is the one expected.
proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![regexp {^r?clk$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set arrival [get_property [get_pins $pin_name] arrival_max_rise]
    if {$arrival eq "" || $arrival <= $mean + $margin} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set candidates {}
    dict for {net_name sinks} $leaves {
      set net [$block findNet $net_name]
      set driver [leaf_driver $net]
      if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
        continue
      }
      lassign [$driver getLocation] x y
      lappend candidates [list $net [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    }
    set original [$iterm getNet]
    set best $original
    set best_arrival $arrival
    foreach candidate [lrange [lsort -integer -index 1 $candidates] 0 3] {
      set net [lindex $candidate 0]
      if {$net eq $original} {
        continue
      }
      $iterm disconnect
      $iterm connect $net
      estimate_parasitics -placement
      set trial [get_property [get_pins $pin_name] arrival_max_rise]
      if {$trial < $best_arrival} {
        set best $net
        set best_arrival $trial
      }
    }
    $iterm disconnect
    $iterm connect $best
    if {$best ne $original} {
      incr moved
    }
    puts [format "leaf_balance: %s from %s (%.1f ps) to %s (%.1f ps)" $pin_name [$original getName] \
      $arrival [$best getName] $best_arrival]
  }
}
estimate_parasitics -placement

set delayed 0
set delayed_registers 0
dict for {net_name sinks} $leaves {
  set net [$block findNet $net_name]
  set driver [leaf_driver $net]
  # gated leaves, and leaves that also clock a macro, are left alone
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  if {[llength [$net getITerms]] - 1 != [llength $sinks]} {
    continue
  }
  set leaf_latest [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 1}]]
  if {$leaf_latest > $mean - $margin || $leaf_latest + $buffer_delay > $latest - $margin} {
    continue
  }
  set pins [lmap sink $sinks {lindex $sink 0}]
  insert_buffer -buffer_cell $leaf_buffer -net [get_nets $net_name] -load_pins $pins \
    -buffer_name "leaf_balance_$delayed" -net_name "leaf_balance_net_$delayed"
  incr delayed
  incr delayed_registers [llength $pins]
}

estimate_parasitics -placement
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  if {[llength $clocks] == 1 && [get_name [lindex $clocks 0]] eq "core_clk"} {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
}
puts [format "leaf_balance: %d leaves (%d registers) delayed, %d macro clock pins moved; %.1f to %.1f ps, mean %.1f ps, after" \
  $delayed $delayed_registers $moved [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
  [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
