# Cells placed before the placer keep no padding. With CELL_PAD_IN_SITES_DETAIL_PLACEMENT above
# zero the flow pads every cell, and the slice flops, which flow/slices.tcl puts side by side on
# their sites (FIRM, requirement 8), then fail the placement check (DPL-0033, 1,417 cells in
# run 6). Each stage that legalizes (detailed placement, the tree, global routing) sources this
# first, since padding lives only in the session that sets it.
if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)] && $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) > 0} {
  set unpadded 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] in {FIRM FIXED LOCKED}} {
      dpl::set_padding_inst $inst 0 0
      incr unpadded
    }
  }
  puts "slice_padding: $unpadded fixed cells without padding, the rest padded by $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) sites a side"
}
