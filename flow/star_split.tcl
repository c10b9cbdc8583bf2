# Last-level star nets of the core clock tree split by distance. The builder's last H-tree
# buffers each drive 10 to 28 cluster buffers, some of them 60 to 90 um away (run 9's clock
# tree database); the whole star's wire then loads one buffer, and its far cluster buffers
# set the tree's latest arrival. On every core clock net between tree buffers with at least
# STAR_SPLIT_MIN_LOADS loads, the loads farther than STAR_SPLIT_DISTANCE um from the driver
# are grouped by direction, a group at most STAR_SPLIT_DISTANCE um across, and a group of two
# or more gets a buffer of its own at its centre, driven from the star. Near loads and lone
# far loads stay on the star. detailed_placement in flow/post_cts.tcl legalizes the buffers.
set split_distance [expr {[info exists ::env(STAR_SPLIT_DISTANCE)] ? $::env(STAR_SPLIT_DISTANCE) : 30.0}]
set min_loads [expr {[info exists ::env(STAR_SPLIT_MIN_LOADS)] ? $::env(STAR_SPLIT_MIN_LOADS) : 6}]
set split_buffer BUFx12f_ASAP7_75t_SL
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pi 3.14159265358979

proc star_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# nets are listed first, since the split adds nets
set stars {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match *core_clk* [$net getName]]} {
    continue
  }
  set driver ""
  set loads {}
  set all_buffers 1
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    if {![string match BUF* [$master getName]]} {
      set all_buffers 0
    }
    lappend loads $iterm
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || !$all_buffers || [llength $loads] < $min_loads} {
    continue
  }
  lappend stars [list $net $driver $loads]
}

set split_nets 0
set inserted 0
set moved 0
foreach star $stars {
  lassign $star net driver loads
  lassign [star_centre $driver] driver_x driver_y
  set far {}
  foreach iterm $loads {
    lassign [star_centre [$iterm getInst]] x y
    if {(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu > $split_distance} {
      lappend far [list [expr {atan2($y - $driver_y, $x - $driver_x)}] $x $y $iterm]
    }
  }
  if {[llength $far] < 2} {
    continue
  }
  # groups by direction: far loads in order of angle, a group closed when its box would grow
  # beyond the split distance across
  set groups {}
  set group {}
  foreach load [lsort -real -index 0 $far] {
    lassign $load angle x y iterm
    set candidate [concat $group [list $load]]
    set xs [lmap item $candidate {lindex $item 1}]
    set ys [lmap item $candidate {lindex $item 2}]
    set across [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    if {[llength $group] && $across > $split_distance} {
      lappend groups $group
      set group [list $load]
    } else {
      set group $candidate
    }
  }
  lappend groups $group
  set net_name [$net getName]
  set split 0
  foreach group $groups {
    if {[llength $group] < 2} {
      continue
    }
    set xs [lmap item $group {lindex $item 1}]
    set ys [lmap item $group {lindex $item 2}]
    set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / $dbu}]
    set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / $dbu}]
    set pins [lmap item $group {get_pins "[[[lindex $item 3] getInst] getName]/[[[lindex $item 3] getMTerm] getName]"}]
    # insert_buffer makes the names unique with a suffix of its own and returns the instance
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $split_buffer -net [get_nets $net_name] \
      -load_pins $pins -location [list $centre_x $centre_y] -buffer_name "star_split_$inserted" \
      -net_name "${net_name}_split_$inserted"]]
    if {$buffer eq "NULL"} {
      error "star_split: no buffer came back from insert_buffer on $net_name"
    }
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    incr inserted
    incr moved [llength $group]
    set split 1
  }
  incr split_nets $split
}
puts "star_split: [llength $stars] star nets, $split_nets split, $inserted buffers for $moved far loads beyond $split_distance um"
