# the trunk's rule, double width and double spacing on M5 to M7, made once per database
set block [ord::get_db_block]
if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set widths {}
  set spacings {}
  foreach layer_name {M5 M6 M7} {
    set layer [$tech findLayer $layer_name]
    lappend widths $layer_name [expr {2.0 * [$layer getWidth] / $dbu}]
    lappend spacings $layer_name [expr {2.0 * [$layer getSpacing] / $dbu}]
  }
  create_ndr -name clock_trunk -width $widths -spacing $spacings
}
