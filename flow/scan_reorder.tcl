# each chain keeps its flops, but flops of one clock leaf are put next to each other before
# hold repair, so that most shift paths see no skew; leaves follow the placement order and a
# synchronizer's second stage stays right behind its first
set block [ord::get_db_block]
# the stitched order is kept beside the reordered one, so that the tree stage can be run
# again from the same placement and reorders the same chains
set chain_file $::env(RESULTS_DIR)/scan_chains.txt
set stitched_file $::env(RESULTS_DIR)/scan_chains.stitched.txt
if {![file exists $stitched_file]} {
  if {![file exists $chain_file]} {
    error "scan_reorder: $chain_file is missing"
  }
  file copy $chain_file $stitched_file
}

set chains {}
set handle [open $stitched_file r]
while {[gets $handle line] >= 0} {
  if {![regexp {^chain ([0-9]+) (\S+) ([0-9]+): (.*)$} $line -> index domain count names]} {
    error "scan_reorder: unreadable line in $chain_file"
  }
  # names keep their escaped brackets, so the line is split on blanks rather than read as a list
  set names [regexp -all -inline {\S+} $names]
  if {[llength $names] != $count} {
    error "scan_reorder: chain $index lists [llength $names] flops, not $count"
  }
  lappend chains [list $index $domain $names]
}
close $handle

set report [open $chain_file.reordered w]
set hops_before 0
set hops_after 0
foreach entry $chains {
  lassign $entry index domain names
  set flops {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan_reorder: chain $index flop $name is gone"
    }
    lappend flops $inst
  }

  # units: a flop, or a synchronizer's two stages
  set units {}
  for {set i 0} {$i < [llength $flops]} {incr i} {
    set inst [lindex $flops $i]
    if {[regexp {_sync[./]} [$inst getName]] && [string first stage1 [$inst getName]] >= 0} {
      lappend units [list $inst [lindex $flops [incr i]]]
    } else {
      lappend units [list $inst]
    }
  }

  # leaves in the order their first unit appears
  set leaves {}
  set members [dict create]
  foreach unit $units {
    set leaf [[[lindex $unit 0] findITerm CLK] getNet]
    set key [$leaf getName]
    if {![dict exists $members $key]} {
      lappend leaves $key
    }
    dict lappend members $key $unit
  }
  set ordered {}
  foreach key $leaves {
    foreach unit [dict get $members $key] {
      lappend ordered {*}$unit
    }
  }

  # skew-prone hops: consecutive flops on different leaves
  for {set i 1} {$i < [llength $flops]} {incr i} {
    if {[[[lindex $flops $i] findITerm CLK] getNet] ne [[[lindex $flops $i-1] findITerm CLK] getNet]} {
      incr hops_before
    }
    if {[[[lindex $ordered $i] findITerm CLK] getNet] ne [[[lindex $ordered $i-1] findITerm CLK] getNet]} {
      incr hops_after
    }
  }

  # restitch: the scan input of each flop from the one before it
  set first_net [[[lindex $flops 0] findITerm SI] getNet]
  set last_net [[[lindex $flops end] findITerm QN] getNet]
  set gate [$block findInst "scan_out_gate_$index"]
  foreach inst $flops {
    [$inst findITerm SI] disconnect
  }
  set net $first_net
  foreach inst $ordered {
    [$inst findITerm SI] connect $net
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      $qn connect [odb::dbNet_create $block "scan_chain_${index}_[$inst getId]"]
    }
    set net [$qn getNet]
  }
  # the chain's end reaches its scan_out gate through any buffers that repair put there
  set end_pin [$gate findITerm A]
  while {[$end_pin getNet] ne $last_net} {
    set driver ""
    foreach it [[$end_pin getNet] getITerms] {
      if {[$it isOutputSignal]} {
        set driver [$it getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      error "scan_reorder: chain $index does not reach scan_out_gate_$index through buffers"
    }
    set end_pin [$driver findITerm A]
  }
  $end_pin disconnect
  $end_pin connect $net
  puts $report "chain $index $domain [llength $ordered]: [join [lmap f $ordered {$f getName}]]"
}
close $report

# buffers that only drove a scan input before the restitch now drive nothing
set removed 0
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    continue
  }
  set out [[$inst findITerm Y] getNet]
  if {$out ne "NULL" && [llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    incr removed
  }
}
puts "scan_reorder: $removed buffers left without loads removed"
file rename -force $chain_file.reordered $chain_file
puts "scan_reorder: shift hops between clock leaves $hops_before before, $hops_after after"
