# clock_path_pins SINK: the pins of the clock path that ends at the sink pin SINK, from the
# first driver's clock input to the last driver's output, in order; each stage gives its input
# (A or CLK) where it has one, then its output. The walk stops at a net that a port drives.
# Shared by tools/check_clock_tree.tcl and tools/clock_segments.tcl.
proc clock_path_pins {sink_name} {
  set iterm [sta::sta_to_db_pin [get_pins $sink_name]]
  set pins {}
  while {$iterm ne "NULL"} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      break
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set pins [linsert $pins 0 "[$inst getName]/[[$driver getMTerm] getName]"]
    set iterm "NULL"
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [regexp {^(A|CLK)$} [[$input getMTerm] getName]]} {
        set iterm $input
        set pins [linsert $pins 0 "[$inst getName]/[[$input getMTerm] getName]"]
      }
    }
  }
  return $pins
}
