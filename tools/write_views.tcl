# hand-off views of the routed macro. Liberty is written one corner a session, because with
# several corners loaded write_timing_model gives the fast view the slow clock-to-output.
foreach setting {VIEW_KIND VIEWS_DIR RESULTS_DIR ULFE_FUNC_SDC CORNERS} {
  if {![info exists ::env($setting)]} {
    utl::error FLW 761 "$setting is not set: write the views through the flow (make views)."
  }
}
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 762 "views need a session with one corner, not '$::env(CORNERS)'."
}
set view_corner $::env(CORNERS)
file mkdir $::env(VIEWS_DIR)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1

if {$::env(VIEW_KIND) eq "liberty"} {
  # inputs stay undriven, since the top adds its own driver to every arc
  set ::ulfe_timing_view 1
  read_sdc $::env(ULFE_FUNC_SDC)
  # the model carries the tree's insertion delay, not the source latency
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -scene $view_corner $::env(VIEWS_DIR)/ulfe_$view_corner.lib
} else {
  read_sdc $::env(ULFE_FUNC_SDC)
  write_sdc -no_timestamp $::env(VIEWS_DIR)/ulfe.sdc
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/ulfe.lef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(VIEWS_DIR)/ulfe.v
  file copy -force $::env(RESULTS_DIR)/6_final.spef $::env(VIEWS_DIR)/ulfe.spef
  file copy -force $::env(RESULTS_DIR)/6_final.gds $::env(VIEWS_DIR)/ulfe.gds
}
