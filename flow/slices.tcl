# staging registers beside the delay-line SRAMs, nearest column first: register as named
# in the netlist, SRAM wrapper instance, and the SRAM data bus whose rows its bits follow
set slice_registers {
  u_fft/u_stage1/dl_wdata1    u_dl0 wd_in
  u_fft/u_stage1/dl_wdata0    u_dl0 wd_in
  u_fft/u_stage1/b            u_dl0 wd_in
  u_fft/u_stage1/dl_rdata     u_dl0 rd_out
  u_fft/u_stage1/a            u_dl0 rd_out
  u_fft/u_stage1/bfly_i       u_dl0 rd_out
  u_fft/u_stage1/bfly_q       u_dl0 rd_out
  u_fft/u_stage2/dl_wdata1    u_dl1 wd_in
  u_fft/u_stage3/dl_wdata1    u_dl1 wd_in
  u_fft/u_stage4/dl_wdata1    u_dl1 wd_in
  u_fft/u_stage2/dl_wdata0    u_dl1 wd_in
  u_fft/u_stage3/dl_wdata0    u_dl1 wd_in
  u_fft/u_stage4/dl_wdata0    u_dl1 wd_in
  u_fft/u_stage2/b            u_dl1 wd_in
  u_fft/u_stage3/b            u_dl1 wd_in
  u_fft/u_stage4/b            u_dl1 wd_in
  u_fft/u_twiddle1/product_i   u_dl1 wd_in
  u_fft/u_twiddle1/product_q   u_dl1 wd_in
  u_fft/u_stage2/dl_rdata     u_dl1 rd_out
  u_fft/u_stage3/dl_rdata     u_dl1 rd_out
  u_fft/u_stage4/dl_rdata     u_dl1 rd_out
  u_fft/u_stage2/a            u_dl1 rd_out
  u_fft/u_stage3/a            u_dl1 rd_out
  u_fft/u_stage4/a            u_dl1 rd_out
  u_fft/u_stage2/bfly_i       u_dl1 rd_out
  u_fft/u_stage2/bfly_q       u_dl1 rd_out
  u_fft/u_stage3/bfly_i       u_dl1 rd_out
  u_fft/u_stage3/bfly_q       u_dl1 rd_out
  u_fft/u_stage4/bfly_i       u_dl1 rd_out
  u_fft/u_stage4/bfly_q       u_dl1 rd_out
  u_fft/u_twiddle2/product_i   u_dl1 rd_out
  u_fft/u_twiddle2/product_q   u_dl1 rd_out
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set row_base [[$first_row getBBox] yMin]

# row segments and the cells already placed in them, by row bottom
set segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# the first legal x at or beyond x, walking away from the SRAM (step +1 east, -1 west)
proc free_x {x width step row_segments row_taken site_width} {
  for {set tries 0} {$tries < 1000} {incr tries} {
    set segment {}
    set next {}
    foreach candidate $row_segments {
      lassign $candidate low high
      if {$x >= $low && $x + $width <= $high} {
        set segment $candidate
      } elseif {$step > 0 && $low > $x && ($next eq {} || $low < $next)} {
        set next $low
      } elseif {$step < 0 && $high < $x + $width && ($next eq {} || $high > $next)} {
        set next $high
      }
    }
    if {$segment eq {}} {
      if {$next eq {}} {
        return {}
      }
      set x [expr {$step > 0 ? $next : $next - $width}]
      continue
    }
    lassign $segment low high orient
    set offset [expr {($x - $low) % $site_width}]
    if {$offset != 0} {
      set x [expr {$step > 0 ? $x + $site_width - $offset : $x - $offset}]
      continue
    }
    set clash {}
    foreach interval $row_taken {
      lassign $interval left right
      if {$x < $right && $x + $width > $left} {
        set clash $interval
      }
    }
    if {$clash eq {}} {
      return [list $x $orient]
    }
    lassign $clash left right
    set x [expr {$step > 0 ? $right : $left - $width}]
  }
  return {}
}

# the data pin a flop reads from or writes to, through at most three gates, or -1
proc traced_bit {flop sram bus} {
  set pattern "^$bus\\\[(\[0-9\]+)\\\]$"
  set d_net [[$flop findITerm D] getNet]
  if {$d_net ne "NULL"} {
    foreach iterm [$d_net getITerms] {
      if {[$iterm getInst] eq $sram && [regexp $pattern [[$iterm getMTerm] getName] -> bit]} {
        return $bit
      }
    }
  }
  set nets [list [[$flop findITerm QN] getNet]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [llength [$net getITerms]] > 8} {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $sram && [regexp $pattern [[$iterm getMTerm] getName] -> bit]} {
          return $bit
        }
        set master [$inst getMaster]
        if {[$iterm isInputSignal] && ![$master isSequential] && ![$master isBlock]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return -1
}

# flops by their name without escapes, and the macros
set flops_by_name {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isSequential]} {
    lappend flops_by_name [string map {\\ {}} [$inst getName]] $inst
  }
}

set front [dict create]
set record [open [file join $::env(OBJECTS_DIR) slice_sites.txt] w]
set placed 0

foreach {register wrapper bus} $slice_registers {
  # bits carry the register name followed by an index, a single flop by a cell suffix
  set flops {}
  foreach {name inst} $flops_by_name {
    if {[string first "$register\[" $name] == 0 || [string first "$register\$" $name] == 0} {
      lappend flops [$inst getName]
    }
  }
  if {![llength $flops]} {
    utl::error FLW 721 "No flop of the slice register $register."
  }
  set flops [lsort -dictionary $flops]

  set sram {}
  foreach macro $macros {
    if {[string match "*$wrapper/*" [$macro getName]]} {
      set sram $macro
    }
  }
  set sram_box [$sram getBBox]
  if {[$sram getOrient] in {MY R180}} {
    set step 1
    set edge [expr {[$sram_box xMax] + $halo}]
  } else {
    set step -1
    set edge [expr {[$sram_box xMin] - $halo}]
  }

  # row of each data pin, in bit order
  set pin_rows {}
  set bit 0
  while {[set iterm [$sram findITerm "$bus\[$bit\]"]] ne "NULL"} {
    set center [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
    lappend pin_rows [expr {$row_base + (($center - $row_base) / $row_height) * $row_height}]
    incr bit
  }

  # the column starts where the previous one ended on any of its rows
  set start $edge
  foreach y $pin_rows {
    if {[dict exists $front $y]} {
      set start [expr {$step > 0 ? max($start, [dict get $front $y]) : min($start, [dict get $front $y])}]
    }
  }

  # write-side slices may leave free sites behind each flop (SLICE_WRITE_GAP, in flop
  # widths), so that the write multiplexers can sit between their flops and the pins
  set gap 0.0
  if {$bus eq "wd_in" && [info exists ::env(SLICE_WRITE_GAP)]} {
    set gap $::env(SLICE_WRITE_GAP)
  }

  set count [llength $flops]
  set pins [llength $pin_rows]
  for {set i 0} {$i < $count} {incr i} {
    # a flop wired to a data pin takes that pin's row, the others follow in bit order
    set inst [$block findInst [lindex $flops $i]]
    set bit [traced_bit $inst $sram $bus]
    if {$bit < 0 || $bit >= $pins} {
      set bit [expr {$i * $pins / $count}]
    }
    set y [lindex $pin_rows $bit]
    set width [[$inst getMaster] getWidth]
    set x $start
    if {[dict exists $front $y]} {
      set x [expr {$step > 0 ? max($x, [dict get $front $y]) : min($x, [dict get $front $y])}]
    }
    if {$step < 0} {
      set x [expr {$x - $width}]
    }
    set row_segments [expr {[dict exists $segments $y] ? [dict get $segments $y] : {}}]
    set row_taken [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
    set spot [free_x $x $width $step $row_segments $row_taken $site_width]
    if {$spot eq {}} {
      utl::error FLW 722 "No site for [$inst getName] beside [$sram getName]."
    }
    lassign $spot x orient

    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend taken $y [list $x [expr {$x + $width}]]
    set room [expr {round($gap * $width / double($site_width)) * $site_width}]
    dict set front $y [expr {$step > 0 ? $x + $width + $room : $x - $room}]
    puts $record [list [$inst getName] $x $y $orient]
    incr placed
  }
  puts "Slice $register: $count flops beside [$sram getName] $bus"
}

close $record
puts "Slice flops placed: $placed"
