# Late arrival of the clock's rising edge at each pin of one clock path, inputs and outputs,
# for reading an insertion by the Specification's segments (Clock tree section). Run through
# ORFS with CORNERS set to one corner, CHECKED_ODB, CHECKED_SPEF and CLOCK_SINK (a sink pin,
# as make check-clock-tree names the latest one; write a '$' in it as '$$' for make):
#   make -f $FLOW_HOME/Makefile ... run RUN_SCRIPT=tools/clock_segments.tcl CORNERS=slow ...
# It prints one line a pin, from the clock port to the sink, and fails on a pin without an
# arrival.
foreach setting {CHECKED_ODB CHECKED_SPEF CLOCK_SINK CORNERS SCRIPTS_DIR PLATFORM_TCL ULFE_FUNC_SDC} {
  if {![info exists ::env($setting)]} {
    error "$setting is not set: run this script through the flow"
  }
}
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECKED_ODB)
set ::clock_tree_built 1
read_sdc $::env(ULFE_FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECKED_SPEF)
sta::find_timing_cmd 1

source [file join [file dirname [file normalize [info script]]] clock_path.tcl]
set pins [concat [clock_path_pins $::env(CLOCK_SINK)] [list $::env(CLOCK_SINK)]]
puts "clock_segments: [llength $pins] pins at $::env(CORNERS), parasitics [file tail $::env(CHECKED_SPEF)]"
set previous 0.0
foreach name $pins {
  set arrival [get_property [get_pins $name] arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    error "no late arrival at $name"
  }
  puts [format "  %-64s %8.1f %+7.1f" $name $arrival [expr {$arrival - $previous}]]
  set previous $arrival
}
