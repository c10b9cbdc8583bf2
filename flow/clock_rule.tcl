# The clock rule, made once per database: default width and double spacing on M5 to M7.
# The kit's width tables allow on M5 only 0.024 um or 0.12 um and more, and on M6 and M7 only
# 0.032 um or 0.16 um and more, and all three layers take rectangles only. Run 9 gave its tree
# nets double the default width: its uncapped detailed route kept every one of the 363 markers
# left after pass 15 as 'Rect Only' on M5 on those nets, and did not converge. Double spacing
# keeps the legal default shapes and lowers the clock wires' coupling.
set block [ord::get_db_block]
if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set widths {}
  set spacings {}
  foreach layer_name {M5 M6 M7} {
    set layer [$tech findLayer $layer_name]
    lappend widths $layer_name [expr {double([$layer getWidth]) / $dbu}]
    lappend spacings $layer_name [expr {2.0 * [$layer getSpacing] / $dbu}]
  }
  create_ndr -name clock_trunk -width $widths -spacing $spacings
}
