# Probe of run 10: the clock nets of a clock tree database routed alone and extracted, once
# under the release's clock rule and once with the trunk's two inter-buffer nets at the next
# legal widths (0.12 um on M5, 0.16 um on M6 and M7). Every other signal net is set special
# and unrouted, so the routers leave it alone: the clock wires meet no signal neighbour, and
# the figure is read as a difference between the two rules, not as the tree's insertion.
# Run through ORFS (runs/10_wide_trunk/clock_route.sh) with CHECKED_ODB, PROBE_RULE (default or
# wide), PROBE_OUT (folder) and NUM_CORES.
foreach setting {CHECKED_ODB PROBE_RULE PROBE_OUT NUM_CORES RCX_RULES SCRIPTS_DIR PLATFORM_TCL ULFE_FUNC_SDC} {
  if {![info exists ::env($setting)]} {
    error "$setting is not set"
  }
}
# the timer tells the global router which nets are clocks (M5 to M7, as in the flow)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECKED_ODB)
set ::clock_tree_built 1
read_sdc $::env(ULFE_FUNC_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set trunk_nets {core_clk_trunk_0 core_clk_trunk_1}
foreach name $trunk_nets {
  if {[$block findNet $name] eq "NULL"} {
    error "no net $name in $::env(CHECKED_ODB)"
  }
}
switch $::env(PROBE_RULE) {
  default {}
  wide {
    create_ndr -name clock_trunk_wide -width {M5 0.12 M6 0.16 M7 0.16} -spacing {M5 0.072 M6 0.072 M7 0.072}
    foreach name $trunk_nets {
      assign_ndr -ndr clock_trunk_wide -net $name
    }
  }
  other {
    error "PROBE_RULE is default or wide, not $::env(PROBE_RULE)"
  }
}
set clock_nets 0
set set_special 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type eq "CLOCK"} {
    incr clock_nets
  } elseif {$type ni {POWER GROUND} && ![$net isSpecial]} {
    $net setSpecial
    incr set_special
  }
}
puts "clock_route: $clock_nets clock nets routed, $set_special other nets set special; rule $::env(PROBE_RULE)"
foreach name $trunk_nets {
  set rule [[$block findNet $name] getNonDefaultRule]
  puts "clock_route: $name rule [expr {$rule eq "NULL" ? "none" : [$rule getName]}]"
}
set_routing_layers -signal M2-M7 -clock M5-M7
global_route -allow_congestion -verbose
detailed_route -droute_end_iter 20 -output_drc $::env(PROBE_OUT)/drt.rpt -verbose 1
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(PROBE_OUT)/clock.spef
write_db $::env(PROBE_OUT)/clock.odb
