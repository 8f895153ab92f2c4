# ---------------------------------------------------------------------
# clock_taps.tcl   the top's clock taps, then clock_repair.tcl
# ---------------------------------------------------------------------

# The top's post-tree hook. It moves the clock gates and the divider's
# gate to the tree points that balance their registers with the
# free-running ones, hangs each partition's clock pin on a buffer of its
# own, releases the cells fixed ahead of global placement, reorders the
# scan chains by clock net, leads two-pin signal nets round the macros,
# and then runs the common repair script, which hangs the SRAMs on the
# register tree and repairs timing.

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

proc distance {x1 y1 x2 y2} {
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# Place of an instance pin in microns
proc place_of {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

# ---------------------------------------------------------------------
# The free-running tree
# ---------------------------------------------------------------------

# Pins of the free-running tree below the clk port, through buffers: each
# as {net x y arrival}, and the mean arrival at the registers that it
# clocks directly (clock gates, dummy loads and macros left out).
proc free_tree {} {
  set block [ord::get_db_block]
  set points   {}
  set arrivals {}
  set pending [list [[[$block findBTerm clk] getNet] getName]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending name]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
      lassign [place_of $pin] x y
      set arrival [get_property $pin arrival_max_rise]
      lappend points [list $name $x $y $arrival]
      if {[get_property $pin direction] ne "input"} continue
      set cell [$pin instance]
      set master [get_property $cell ref_name]
      if {[string match BUF* $master]} {
        set output [sta::sta_to_db_pin [get_pins -of_objects $cell -filter "direction==output"]]
        if {[$output getNet] ne "NULL"} { lappend pending [[$output getNet] getName] }
      } elseif {![string match ICG* $master] && ![string match INV* $master]
                && ![string match clkload* [get_full_name $cell]]
                && ![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        lappend arrivals $arrival
      }
    }
  }
  list $points [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Mean slow arrival at the register clock pins of a clock, clock gates
# and macros left out
proc mean_arrival {clock} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -rise_clock [get_clocks $clock]] {
    set instance [$pin instance]
    if {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} continue
    if {[string match ICG* [get_property $instance ref_name]]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# Mean arrival at the registers below a clock gate, through buffers
proc gated_mean {gate} {
  set arrivals {}
  set pending [list [get_nets -of_objects [get_pins $gate/GCLK]]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set cell [$pin instance]
      if {[string match BUF* [get_property $cell ref_name]]} {
        set output [get_pins -of_objects $cell -filter "direction==output"]
        if {[[sta::sta_to_db_pin $output] getNet] ne "NULL"} {
          lappend pending [get_nets -of_objects $output]
        }
      } elseif {![string match INV* [get_property $cell ref_name]]
                && ![string match clkload* [get_full_name $cell]]} {
        lappend arrivals [get_property $pin arrival_max_rise]
      }
    }
  }
  if {![llength $arrivals]} { return "" }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# The tree point within reach whose arrival is nearest the target, each
# micron counting SRAM_CLOCK_WIRE ps: {error net arrival away}
proc best_tap {points gx gy target reach} {
  set block [ord::get_db_block]
  set best {}
  foreach point $points {
    lassign $point name x y arrival
    set away [distance $x $y $gx $gy]
    if {$away > $reach} continue
    # a delay buffer's net may have gone with an earlier move
    if {[$block findNet $name] eq "NULL"} continue
    set error [expr {abs($arrival - $target) + $::env(SRAM_CLOCK_WIRE) * $away}]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $name $arrival $away]
    }
  }
  return $best
}

# Delay buffers that the tree builder put ahead of a clock pin are removed
# and the pin joins the net ahead of them.
proc strip_delay_buffers {clock_pin} {
  set removed 0
  while {1} {
    set net    [$clock_pin getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match *delaybuf* [[$driver getInst] getName]]} break
    set buffer [$driver getInst]
    set feed   [[$buffer findITerm A] getNet]
    $clock_pin disconnect
    if {[$net getITermCount] > 1} {
      $clock_pin connect $feed
      incr removed
      break
    }
    foreach term [$buffer getITerms] { $term disconnect }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $clock_pin connect $feed
    incr removed
  }
  return $removed
}

# Move a clock pin that is on the tree to the free-running tree point
# within reach whose arrival is nearest the target.
proc retap {points pin_name target reach} {
  set block [ord::get_db_block]
  set instance_name [join [lrange [split $pin_name /] 0 end-1] /]
  set clock_pin [[$block findInst $instance_name] findITerm [lindex [split $pin_name /] end]]
  set before  [get_property [get_pins $pin_name] arrival_max_rise]
  set removed [strip_delay_buffers $clock_pin]
  lassign [place_of [get_pins $pin_name]] gx gy
  set best [best_tap $points $gx $gy $target $reach]
  if {$best eq ""} {
    utl::error FLW 845 "No free-running tree pin lies within $reach um of $pin_name."
  }
  lassign $best error tap_name tap_arrival away
  $clock_pin disconnect
  $clock_pin connect [$block findNet $tap_name]
  utl::info FLW 846 [format "%s: %d delay buffers removed, moved from %.1f ps to %s (%.1f ps,\
    %.1f um away), aiming at %.1f ps." $pin_name $removed $before $tap_name $tap_arrival $away $target]
}

# Delay stages ahead of a clock pin, beside its cell
proc add_delays {instance_name pin_name count} {
  set block [ord::get_db_block]
  set instance [$block findInst $instance_name]
  set term [$instance findITerm $pin_name]
  set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) end]]
  lassign [$instance getLocation] x y
  for {set k 0} {$k < $count} {incr k} {
    set feed [$term getNet]
    $term disconnect
    set index [incr ::clock_delays]
    set delay [odb::dbInst_create $block $master clock_delay_buffer_$index]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $feed
    set net [odb::dbNet_create $block clock_delay_$index]
    $net setSigType CLOCK
    [$delay findITerm Y] connect $net
    $term connect $net
  }
}
set ::clock_delays 0

# ---------------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------------

# Global placement puts a clock gate between its enable logic and the
# clk port, to which its clock pin is tied until there is a tree, and the
# tree builder then hangs the gate's branch below it. In run 018 the gate
# of node 3's link sender stood at the die's corner, 111 um from the one
# buffer that its ICGx1 drives, and that net reached 335 ps of slew at
# global route. A gate whose loads' middle lies more than
# CLOCK_GATE_NEAR um away moves there, before the moves along the tree
# below measure it; a middle inside a macro moves 2 um past its nearest
# edge, and detailed placement legalizes the gate.
if {[info exists ::env(CLOCK_GATE_NEAR)]} {
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach instance [$block getInsts] {
    if {![[$instance getMaster] isBlock]} continue
    set box [$instance getBBox]
    lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      expr {$value / double($dbu)}
    }]
  }
  set relocated 0
  foreach instance [$block getInsts] {
    if {![string match ICG* [[$instance getMaster] getName]]} continue
    set net [[$instance findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      lassign [$term getAvgXY] found x y
      lappend xs [expr {$x / double($dbu)}]
      lappend ys [expr {$y / double($dbu)}]
    }
    if {![llength $xs]} continue
    set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lassign [[$instance findITerm GCLK] getAvgXY] found gx gy
    set away [distance [expr {$gx / double($dbu)}] [expr {$gy / double($dbu)}] $cx $cy]
    if {$away <= $::env(CLOCK_GATE_NEAR)} continue
    # Node 3's sender gate is fixed with the sender's handshake flops by
    # reset_place.tcl, which it is not one of; every fixed cell is
    # released further down in any case.
    if {[$instance getPlacementStatus] in {LOCKED COVER}} continue
    $instance setPlacementStatus PLACED
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$cx <= $bx0 || $cx >= $bx1 || $cy <= $by0 || $cy >= $by1} continue
      set exits [list [list [expr {$cx - $bx0}] [expr {$bx0 - 2.0}] $cy] \
                      [list [expr {$bx1 - $cx}] [expr {$bx1 + 2.0}] $cy] \
                      [list [expr {$cy - $by0}] $cx [expr {$by0 - 2.0}]] \
                      [list [expr {$by1 - $cy}] $cx [expr {$by1 + 2.0}]]]
      lassign [lindex [lsort -real -index 0 $exits] 0] cost cx cy
    }
    $instance setLocation [expr {round($cx * $dbu)}] [expr {round($cy * $dbu)}]
    utl::info FLW 863 [format "%s moved %.1f um, beside the middle of its %d loads." \
      [$instance getName] $away [llength $xs]]
    incr relocated
  }
  utl::info FLW 864 "$relocated clock gates moved beside their loads."
  estimate_parasitics -placement
}

# The tree builder puts the clock gates on a tree of its own and pads the
# register tree with delay buffers to match its estimate of the gated
# branches. In run 010 the gated registers came out up to 117 ps before
# the free-running ones (a broadcast register at 474 ps against a
# sequencer register at 591 ps, -108.8 ps of setup). Each gate whose
# registers' mean is more than CLOCK_GATE_TOLERANCE ps off the
# free-running registers' mean moves to the tree point that shifts it by
# the difference. The divider's gate is left to the clk_axi step below.
#
# A move changes the load on the tree above other gates, and in run 011
# the sum register's gate, left in place as 17 ps late, came out 74 ps
# early. The moves are therefore repeated, CLOCK_GATE_PASSES times, each
# pass on the arrivals measured after the one before.
for {set pass 0} {$pass < $::env(CLOCK_GATE_PASSES)} {incr pass} {
  estimate_parasitics -placement
  lassign [free_tree] points free_mean
  set moved 0
  set worst 0.0
  foreach instance [$block getInsts] {
    if {![string match ICG* [[$instance getMaster] getName]]} continue
    set gate [$instance getName]
    if {[info exists ::env(DIVIDER_GATE)] && $gate eq $::env(DIVIDER_GATE)} continue
    set mean [gated_mean $gate]
    if {$mean eq ""} continue
    set shift [expr {$free_mean - $mean}]
    set worst [expr {max($worst, abs($shift))}]
    if {abs($shift) <= $::env(CLOCK_GATE_TOLERANCE)} continue
    retap $points $gate/CLK [expr {[get_property [get_pins $gate/CLK] arrival_max_rise] + $shift}] \
      $::env(CLOCK_GATE_REACH)
    incr moved
  }
  utl::info FLW 849 [format "Pass %d: %d clock gates moved towards the free-running mean of\
    %.1f ps; the worst was %.1f ps off." $pass $moved $free_mean $worst]
  if {!$moved} break
}
estimate_parasitics -placement

# A gate still early after its moves had its tree builder's delay
# buffers stripped, and no later point lay within reach. It gets delay
# stages ahead of it again, one for each CLOCK_DELAY_STAGE ps, in
# CLOCK_DELAY_ROUNDS rounds measured one after the other.
if {[info exists ::env(CLOCK_DELAY_ROUNDS)]} {
  for {set round 0} {$round < $::env(CLOCK_DELAY_ROUNDS)} {incr round} {
    set free_mean [lindex [free_tree] 1]
    set plans {}
    foreach instance [$block getInsts] {
      if {![string match ICG* [[$instance getMaster] getName]]} continue
      set gate [$instance getName]
      if {[info exists ::env(DIVIDER_GATE)] && $gate eq $::env(DIVIDER_GATE)} continue
      set mean [gated_mean $gate]
      if {$mean eq ""} continue
      set early [expr {$free_mean - $mean}]
      if {$early <= $::env(CLOCK_GATE_TOLERANCE)} continue
      lappend plans [list $gate [expr {max(1, round($early / $::env(CLOCK_DELAY_STAGE)))}] $early]
    }
    set stages 0
    foreach plan $plans {
      lassign $plan gate count early
      add_delays $gate CLK $count
      incr stages $count
    }
    estimate_parasitics -placement
    utl::info FLW 856 [format "Delay round %d: %d stages ahead of %d early clock gates." \
      $round $stages [llength $plans]]
    if {![llength $plans]} break
  }
}

# ---------------------------------------------------------------------
# Divided clock
# ---------------------------------------------------------------------

# The tree builder pads the divider's clock gate with a chain of delay
# buffers, and clk_axi then reached its registers 570 ps after the core
# registers' mean (1,345 against 772 ps): hold misses of 620 ps on
# clk_core to clk_axi paths and setup misses of 430 ps back. The gate is
# moved so that the clk_axi registers' mean meets the clk_core mean.
#
# A tap chosen on its estimated arrival left clk_axi 105 ps late after
# routing (run 011), so the DIVIDER_TRIES points nearest in estimate are
# each tried and the one whose measured clk_axi mean lands nearest the
# clk_core mean is kept.
if {[info exists ::env(DIVIDER_GATE)]} {
  lassign [free_tree] points free_mean
  set gate_pin "$::env(DIVIDER_GATE)/CLK"
  set shift  [expr {[mean_arrival clk_axi] - [mean_arrival clk_core]}]
  set target [expr {[get_property [get_pins $gate_pin] arrival_max_rise] - $shift}]
  set clock_pin [[$block findInst $::env(DIVIDER_GATE)] findITerm CLK]
  strip_delay_buffers $clock_pin
  lassign [place_of [get_pins $gate_pin]] gx gy
  set ranked {}
  foreach point $points {
    lassign $point net x y arrival
    set away [distance $x $y $gx $gy]
    if {$away > $::env(DIVIDER_REACH) || [$block findNet $net] eq "NULL"} continue
    lappend ranked [list [expr {abs($arrival - $target) + $::env(SRAM_CLOCK_WIRE) * $away}] $net $away]
  }
  set tried {}
  set best {}
  foreach candidate [lsort -real -index 0 $ranked] {
    lassign $candidate error net away
    if {[dict exists $tried $net]} continue
    if {[dict size $tried] >= $::env(DIVIDER_TRIES)} break
    $clock_pin disconnect
    $clock_pin connect [$block findNet $net]
    estimate_parasitics -placement
    set offset [expr {[mean_arrival clk_axi] - [mean_arrival clk_core]}]
    dict set tried $net $offset
    if {$best eq "" || abs($offset) < abs([lindex $best 1])} {
      set best [list $net $offset $away]
    }
  }
  if {$best eq ""} {
    utl::error FLW 853 "No free-running tree pin lies within $::env(DIVIDER_REACH) um of $gate_pin."
  }
  lassign $best net offset away
  $clock_pin disconnect
  $clock_pin connect [$block findNet $net]
  estimate_parasitics -placement
  utl::info FLW 847 [format "%s tapped from %s (%.1f um away): clk_axi mean %.1f ps, clk_core\
    mean %.1f ps; %d points tried." $gate_pin $net $away [mean_arrival clk_axi] \
    [mean_arrival clk_core] [dict size $tried]]
}

# ---------------------------------------------------------------------
# Repeated clock branches
# ---------------------------------------------------------------------

# Points every span um along a path from (x0, y0) to (x1, y1) that keeps
# out of the macros where it can: the two L shapes, and for each macro the
# Z shapes that pass it 2 um beside each of its edges, the one with the
# least length inside a macro and then the shortest taken. A point still
# inside a macro moves 2 um past its nearest edge. In run 018 an L through
# node 0 put two repeaters 158 um apart on its edges, and the routed
# branch reached 370 ps of slew.
proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}
}

# Length of the segment from (xa, ya) to (xb, yb), upright or level,
# inside a box
proc overlap {xa ya xb yb box} {
  lassign $box x0 y0 x1 y1
  if {$ya == $yb} {
    if {$ya <= $y0 || $ya >= $y1} { return 0.0 }
    return [expr {max(0.0, min(max($xa, $xb), $x1) - max(min($xa, $xb), $x0))}]
  }
  if {$xa <= $x0 || $xa >= $x1} { return 0.0 }
  expr {max(0.0, min(max($ya, $yb), $y1) - max(min($ya, $yb), $y0))}
}

# Core outline in um, collinear corners dropped, and a point-in-polygon
# test on it
proc core_outline {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set points [[$block getCoreAreaPolygon] getPoints]
  set corners {}
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    lappend corners [list [expr {[$point x] / double($dbu)}] [expr {[$point y] / double($dbu)}]]
  }
  set kept {}
  set count [llength $corners]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $corners [expr {($i + $count - 1) % $count}]] xp yp
    lassign [lindex $corners $i] x y
    lassign [lindex $corners [expr {($i + 1) % $count}]] xn yn
    if {($xp == $x && $x == $xn) || ($yp == $y && $y == $yn)} continue
    lappend kept $x $y
  }
  return $kept
}

proc in_core {x y} {
  set outline $::core_corners
  set count [expr {[llength $outline] / 2}]
  set within 0
  for {set i 0} {$i < $count} {incr i} {
    set xa [lindex $outline [expr {2 * $i}]]
    set ya [lindex $outline [expr {2 * $i + 1}]]
    set j [expr {($i + 1) % $count}]
    set xb [lindex $outline [expr {2 * $j}]]
    set yb [lindex $outline [expr {2 * $j + 1}]]
    if {($ya > $y) != ($yb > $y) && $x < $xa + ($y - $ya) * ($xb - $xa) / ($yb - $ya)} {
      set within [expr {!$within}]
    }
  }
  return $within
}

proc repeater_points {x0 y0 x1 y1 span boxes} {
  set paths [list [list $x0 $y0 $x1 $y0 $x1 $y1] [list $x0 $y0 $x0 $y1 $x1 $y1]]
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    foreach x [list [expr {$bx0 - 2.0}] [expr {$bx1 + 2.0}]] {
      lappend paths [list $x0 $y0 $x $y0 $x $y1 $x1 $y1]
    }
    foreach y [list [expr {$by0 - 2.0}] [expr {$by1 + 2.0}]] {
      lappend paths [list $x0 $y0 $x0 $y $x1 $y $x1 $y1]
    }
  }
  set best {}
  foreach path $paths {
    set blocked 0.0
    set length 0.0
    for {set k 0} {$k + 3 < [llength $path]} {incr k 2} {
      lassign [lrange $path $k [expr {$k + 3}]] xa ya xb yb
      set leg [distance $xa $ya $xb $yb]
      set length [expr {$length + $leg}]
      foreach box $boxes { set blocked [expr {$blocked + [overlap $xa $ya $xb $yb $box]}] }
      # outside the core, counted every 5 um
      set steps [expr {max(1, int($leg / 5.0))}]
      for {set n 0} {$n <= $steps} {incr n} {
        set t [expr {$n / double($steps)}]
        if {![in_core [expr {$xa + $t * ($xb - $xa)}] [expr {$ya + $t * ($yb - $ya)}]]} {
          set blocked [expr {$blocked + $leg / ($steps + 1.0)}]
        }
      }
    }
    if {$best eq "" || $blocked < [lindex $best 0]
        || ($blocked == [lindex $best 0] && $length < [lindex $best 1])} {
      set best [list $blocked $length $path]
    }
  }
  lassign $best blocked length path
  set count [expr {int(ceil($length / $span)) - 1}]
  if {$count < 1} { return {} }

  set points {}
  for {set n 1} {$n <= $count} {incr n} {
    set along [expr {$length * $n / ($count + 1.0)}]
    for {set k 0} {$k + 3 < [llength $path]} {incr k 2} {
      lassign [lrange $path $k [expr {$k + 3}]] xa ya xb yb
      set leg [distance $xa $ya $xb $yb]
      if {$along <= $leg || $k + 4 >= [llength $path] - 1} {
        set t [expr {$leg > 0 ? min(1.0, $along / $leg) : 0.0}]
        lappend points [list [expr {$xa + $t * ($xb - $xa)}] [expr {$ya + $t * ($yb - $ya)}]]
        break
      }
      set along [expr {$along - $leg}]
    }
  }

  set moved {}
  foreach point $points {
    lassign $point x y
    foreach box $boxes {
      if {![inside $x $y $box]} continue
      lassign $box bx0 by0 bx1 by1
      set exits [list [list [expr {$x - $bx0 + 2.0}] [expr {$bx0 - 2.0}] $y] \
                      [list [expr {$bx1 - $x + 2.0}] [expr {$bx1 + 2.0}] $y] \
                      [list [expr {$y - $by0 + 2.0}] $x [expr {$by0 - 2.0}]] \
                      [list [expr {$by1 - $y + 2.0}] $x [expr {$by1 + 2.0}]]]
      lassign [lindex [lsort -real -index 0 $exits] 0] cost x y
    }
    lappend moved [list $x $y]
  }
  return $moved
}

# Repeaters from net tap_name at (x0, y0) to the buffer's input: {insts nets}
proc build_chain {tap_name x0 y0 buffer x1 y1 name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) end]]
  set net [$block findNet $tap_name]
  set insts {}
  set nets {}
  set index 0
  foreach point [repeater_points $x0 $y0 $x1 $y1 $::env(PARTITION_REPEAT_SPAN) $::macro_boxes] {
    lassign $point x y
    set repeater [odb::dbInst_create $block $master partition_clock_repeater_${name}_$index]
    $repeater setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $net
    set net [odb::dbNet_create $block partition_clock_${name}_feed_$index]
    $net setSigType CLOCK
    [$repeater findITerm Y] connect $net
    lappend insts $repeater
    lappend nets $net
    incr index
  }
  [$buffer findITerm A] connect $net
  list $insts $nets
}

proc remove_chain {buffer chain} {
  [$buffer findITerm A] disconnect
  lassign $chain insts nets
  foreach inst $insts { odb::dbInst_destroy $inst }
  foreach net $nets { odb::dbNet_destroy $net }
}

# Macro outlines and the core outline, which repeaters keep out of and
# within
set ::core_corners [core_outline]
set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set dbu [$block getDbUnitsPerMicron]
  lappend ::macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    expr {$value / double($dbu)}
  }]
}

# ---------------------------------------------------------------------
# Leaves
# ---------------------------------------------------------------------

# The gate moves balance each gated branch by its mean, and the tree
# builder balances the register tree by its estimate, yet single leaves
# stay far off: in run 017 leaf 8 of the register tree hung on a long
# branch through two wire buffers and reached its registers about 160 ps
# after a gated branch's at FF, and the scan chain and the symbol port
# slice joined registers of both (hold -100.9 ps, port skew 112 ps). Each
# leaf buffer, one that drives register clock pins alone, whose registers'
# mean lies more than CLOCK_LEAF_TOLERANCE ps off its aim has its input
# moved to the point within CLOCK_LEAF_REACH um, on a net of the same
# branch that feeds buffers, whose arrival shifts it by the difference.
# The aim is the free-running registers' mean for a leaf of the register
# tree, and its gate's registers' mean for a gated leaf. A buffer chain
# left without load is removed. The moves are measured again after each of
# CLOCK_LEAF_PASSES passes.

# Register clock pin: not a buffer, gate, inverter, dummy load or macro
proc is_register_pin {pin} {
  set cell [$pin instance]
  set master [get_property $cell ref_name]
  expr {![string match BUF* $master] && ![string match ICG* $master]
        && ![string match INV* $master] && ![string match clkload* [get_full_name $cell]]
        && ![[[sta::sta_to_db_inst $cell] getMaster] isBlock]}
}

# Nets below a root net through buffers, without crossing a clock gate:
# {net root} for each, root being the clk port net or a gate's output net
proc branch_nets {root} {
  set found {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending name]
    if {[dict exists $found $name]} continue
    dict set found $name 1
    foreach pin [get_pins -quiet -of_objects [get_nets $name] -filter "direction==input"] {
      set cell [$pin instance]
      if {![string match BUF* [get_property $cell ref_name]]} continue
      set output [sta::sta_to_db_pin [get_pins -of_objects $cell -filter "direction==output"]]
      if {[$output getNet] ne "NULL"} { lappend pending [[$output getNet] getName] }
    }
  }
  dict keys $found
}

# Every pin of the branch's nets that feed a buffer or gate, as {net x y
# arrival}, and the branch's leaves as {buffer_name mean}
proc branch_view {nets} {
  set points {}
  set leaves {}
  foreach name $nets {
    set net [get_nets $name]
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    set feeds 0
    set arrivals {}
    foreach pin $loads {
      set master [get_property [$pin instance] ref_name]
      if {[string match BUF* $master] || [string match ICG* $master]} {
        incr feeds
      } elseif {[is_register_pin $pin]} {
        lappend arrivals [get_property $pin arrival_max_rise]
      }
    }
    if {$feeds} {
      foreach pin [get_pins -quiet -of_objects $net] {
        lappend points [list $name {*}[place_of $pin] [get_property $pin arrival_max_rise]]
      }
      continue
    }
    if {![llength $arrivals]} continue
    set driver [[sta::sta_to_db_net $net] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lappend leaves [list [[$driver getInst] getName] \
      [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  }
  list $points $leaves
}

# A net left without loads loses its driving buffer, and so on up.
proc prune_unloaded {net} {
  set block [ord::get_db_block]
  set removed 0
  while {$net ne "NULL"} {
    set loads 0
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} { incr loads }
    }
    if {$loads || [llength [$net getBTerms]]} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set buffer [$driver getInst]
    set feed [[$buffer findITerm A] getNet]
    foreach term [$buffer getITerms] { $term disconnect }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
    set net $feed
  }
  return $removed
}

if {[info exists ::env(CLOCK_LEAF_TOLERANCE)]} {
  set clk_net [[[$block findBTerm clk] getNet] getName]
  for {set pass 0} {$pass < $::env(CLOCK_LEAF_PASSES)} {incr pass} {
    estimate_parasitics -placement

    # Every branch is measured before any leaf moves, since each query
    # after a move waits for the timer to update.
    set roots [list $clk_net]
    foreach instance [$block getInsts] {
      if {![string match ICG* [[$instance getMaster] getName]]} continue
      set gclk [[$instance findITerm GCLK] getNet]
      if {$gclk ne "NULL"} { lappend roots [list [$gclk getName] [$instance getName]] }
    }
    set plans {}
    set worst 0.0
    set worst_leaf ""
    foreach root $roots {
      lassign $root root_net gate
      lassign [branch_view [branch_nets $root_net]] points leaves
      if {![llength $leaves]} continue
      if {$gate eq ""} {
        set aim [lindex [free_tree] 1]
      } else {
        set aim [gated_mean $gate]
        if {$aim eq ""} continue
      }
      foreach leaf $leaves {
        lassign $leaf buffer_name mean
        set shift [expr {$aim - $mean}]
        if {abs($shift) > $worst} {
          set worst [expr {abs($shift)}]
          set worst_leaf [format "%s at %+.1f ps" $buffer_name [expr {-$shift}]]
        }
        if {abs($shift) <= $::env(CLOCK_LEAF_TOLERANCE)} continue
        set before [get_property [get_pins $buffer_name/A] arrival_max_rise]
        lassign [place_of [get_pins $buffer_name/A]] gx gy
        set best [best_tap $points $gx $gy [expr {$before + $shift}] $::env(CLOCK_LEAF_REACH)]
        if {$best eq ""} continue
        # a move must take at least half the error away, the wire counted
        if {[lindex $best 0] > 0.5 * abs($shift)} continue
        lappend plans [list $buffer_name $mean $aim $before {*}[lrange $best 1 end]]
      }
    }

    set moved 0
    set pruned 0
    foreach plan $plans {
      lassign $plan buffer_name mean aim before tap_name tap_arrival away
      set input [[$block findInst $buffer_name] findITerm A]
      set old [$input getNet]
      set tap [$block findNet $tap_name]
      if {$tap eq "NULL" || $tap_name eq [$old getName]} continue
      $input disconnect
      $input connect $tap
      incr pruned [prune_unloaded $old]
      incr moved
      utl::info FLW 854 [format "%s: registers at %.1f ps against %.1f ps, input moved from\
        %.1f ps to %s (%.1f ps, %.1f um away)." $buffer_name $mean $aim $before $tap_name \
        $tap_arrival $away]
    }
    utl::info FLW 855 [format "Leaf pass %d: %d leaves moved, %d unloaded buffers removed; the\
      worst was %s against its aim." $pass $moved $pruned $worst_leaf]
    if {!$moved} break
  }
  estimate_parasitics -placement

  # A leaf of the register tree still late has no earlier point in reach,
  # as leaf 9 in run 018's exploration, 73 ps late behind two wire
  # buffers. It is fed from the point up its own branch, at any
  # distance, whose arrival through repeaters every PARTITION_REPEAT_SPAN
  # um lands it nearest the mean, the CLOCK_LEAF_FEED_TRIES points nearest
  # in estimate, at CLOCK_LEAF_FEED_WIRE ps a micron, each measured.
  if {[info exists ::env(CLOCK_LEAF_FEED_TRIES)]} {
    estimate_parasitics -placement
    set aim [lindex [free_tree] 1]
    lassign [branch_view [branch_nets $clk_net]] points leaves
    set fed 0
    foreach leaf $leaves {
      lassign $leaf buffer_name mean
      set late [expr {$mean - $aim}]
      if {$late <= $::env(CLOCK_LEAF_TOLERANCE)} continue
      set buffer [$block findInst $buffer_name]
      set input [$buffer findITerm A]
      set old [$input getNet]
      set before [get_property [get_pins $buffer_name/A] arrival_max_rise]
      set target [expr {$before - $late}]
      lassign [place_of [get_pins $buffer_name/A]] bx by

      # Points up the branch: each ancestor buffer's input
      set ranked {}
      set net $old
      while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        if {![string match BUF* [[$cell getMaster] getName]]} break
        set feed [[$cell findITerm A] getNet]
        if {$feed eq "NULL"} break
        set pin [get_pins [$cell getName]/A]
        set arrival [get_property $pin arrival_max_rise]
        lassign [place_of $pin] fx fy
        set away [distance $fx $fy $bx $by]
        set estimate [expr {$arrival + $::env(CLOCK_LEAF_FEED_WIRE) * $away}]
        lappend ranked [list [expr {abs($estimate - $target)}] [$feed getName] $fx $fy $away]
        set net $feed
      }

      set best [list {} $before]
      $input disconnect
      foreach candidate [lrange [lsort -real -index 0 $ranked] 0 [expr {$::env(CLOCK_LEAF_FEED_TRIES) - 1}]] {
        lassign $candidate error feed fx fy away
        set chain [build_chain $feed $fx $fy $buffer $bx $by leaf$fed]
        estimate_parasitics -placement
        set arrival [get_property [get_pins $buffer_name/A] arrival_max_rise]
        remove_chain $buffer $chain
        if {abs($arrival - $target) < abs([lindex $best 1] - $target)} {
          set best [list $candidate $arrival]
        }
      }
      lassign $best candidate arrival
      if {$candidate eq ""} {
        $input connect $old
        continue
      }
      lassign $candidate error feed fx fy away
      set chain [build_chain $feed $fx $fy $buffer $bx $by leaf$fed]
      set removed [prune_unloaded $old]
      utl::info FLW 858 [format "%s: registers at %.1f ps against %.1f ps, input fed from %s\
        (%.1f um away, %d repeaters, %d buffers removed), %.1f ps at the input against %.1f ps\
        before, aiming at %.1f ps." $buffer_name $mean $aim $feed $away \
        [llength [lindex $chain 0]] $removed $arrival $before $target]
      incr fed
    }
    estimate_parasitics -placement
  }

  # Leaves still early get delay stages, as the gates do.
  if {[info exists ::env(CLOCK_DELAY_ROUNDS)]} {
    for {set round 0} {$round < $::env(CLOCK_DELAY_ROUNDS)} {incr round} {
      set plans {}
      foreach root [list [list $clk_net {}] {*}[lrange $roots 1 end]] {
        lassign $root root_net gate
        lassign [branch_view [branch_nets $root_net]] points leaves
        if {![llength $leaves]} continue
        set aim [expr {$gate eq "" ? [lindex [free_tree] 1] : [gated_mean $gate]}]
        if {$aim eq ""} continue
        foreach leaf $leaves {
          lassign $leaf buffer_name mean
          set early [expr {$aim - $mean}]
          if {$early <= $::env(CLOCK_LEAF_TOLERANCE)} continue
          lappend plans [list $buffer_name [expr {max(1, round($early / $::env(CLOCK_DELAY_STAGE)))}]]
        }
      }
      set stages 0
      foreach plan $plans {
        lassign $plan buffer_name count
        add_delays $buffer_name A $count
        incr stages $count
      }
      estimate_parasitics -placement
      utl::info FLW 857 [format "Leaf delay round %d: %d stages ahead of %d early leaves." \
        $round $stages [llength $plans]]
      if {![llength $plans]} break
    }
  }
}

# ---------------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------------

# Each node clock pin comes off the tree in clock_prepare.tcl. It is
# driven here by a buffer of its own beside the pin, and that buffer's
# input is tried on the PARTITION_TRIES tree points whose arrival, plus a
# buffer stage and PARTITION_WIRE ps a micron, lands nearest the target:
# the core registers' mean less the middle of the node's insertion delay
# as its slow view gives it. The point whose measured arrival at the node
# pin lands nearest wins. In run 010 a pin tapped straight from a point
# 40 um away arrived 163 ps after that point, and with a buffer and points
# within 80 um the nodes still came 12 to 134 ps late.
#
# A tap far from the node is reached through repeaters, one every
# PARTITION_REPEAT_SPAN um along an L from the tap to the buffer, each
# moved out of any macro that it falls in. In run 017 node 0's buffer was
# fed straight from a point 197.9 um away: at global route its input slew
# was 418 ps and node 0's clock came about 220 ps after node 1's.

if {[info exists ::env(PARTITION_LIB)]} {
  set source [open $::env(PARTITION_LIB)]
  set text [read $source]
  close $source
  set latencies {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 848 "No $kind in $::env(PARTITION_LIB)."
    }
    lappend latencies $value
  }
  set insertion [expr {([lindex $latencies 0] + [lindex $latencies 1]) / 2.0}]
  set target [expr {[mean_arrival clk_core] - $insertion}]
  set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) end]]
  set dbu [$block getDbUnitsPerMicron]
  lassign [free_tree] points free_mean

  foreach instance [$block getInsts] {
    if {![string match $::env(PARTITION_MASTER) [[$instance getMaster] getName]]} continue
    set name [$instance getName]
    set clock_pin [$instance findITerm clk]
    if {[$clock_pin getNet] ne "NULL"} {
      utl::error FLW 850 "$name/clk is on the tree; HUNG_MACROS must name $::env(PARTITION_MASTER)."
    }
    set keep {}
    foreach entry $::macro_clock_pins {
      if {[lindex $entry 0] ne $name} { lappend keep $entry }
    }
    set ::macro_clock_pins $keep

    # The buffer stands 3 um outside the edge nearest the pin.
    lassign [$clock_pin getAvgXY] found px py
    set box [$instance getBBox]
    set gaps [list [expr {$px - [$box xMin]}] [expr {[$box xMax] - $px}] \
                   [expr {$py - [$box yMin]}] [expr {[$box yMax] - $py}]]
    set side [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
    set step [expr {round(3.0 * $dbu)}]
    switch $side {
      0 { set bx [expr {[$box xMin] - $step}]; set by $py }
      1 { set bx [expr {[$box xMax] + $step}]; set by $py }
      2 { set bx $px; set by [expr {[$box yMin] - $step}] }
      3 { set bx $px; set by [expr {[$box yMax] + $step}] }
    }
    set buffer [odb::dbInst_create $block $buffer_master partition_clock_buffer_$name]
    $buffer setLocation $bx $by
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block partition_clock_$name]
    $branch setSigType CLOCK
    [$buffer findITerm Y] connect $branch
    $clock_pin connect $branch
    global_connect

    # Candidates: the nearest in arrival, one a net. Each try measures
    # what a micron of the repeated branch costs, and the next candidate
    # is ranked with the mean of those costs, since a repeated branch is
    # faster than the PARTITION_WIRE that a bare wire costs.
    set bxu [expr {$bx / double($dbu)}]
    set byu [expr {$by / double($dbu)}]
    set wire $::env(PARTITION_WIRE)
    set costs {}
    set tried {}
    set best {}
    while {[dict size $tried] < $::env(PARTITION_TRIES)} {
      set next {}
      foreach point $points {
        lassign $point net x y tap_arrival
        set away [distance $x $y $bxu $byu]
        if {$away > $::env(PARTITION_REACH) || [dict exists $tried $net]} continue
        set error [expr {abs($tap_arrival + $::env(SRAM_CLOCK_STAGE) + $wire * $away - $target)}]
        if {$next eq "" || $error < [lindex $next 0]} {
          set next [list $error $net $away $x $y $tap_arrival]
        }
      }
      if {$next eq ""} break
      lassign $next error net away x y tap_arrival
      if {[$block findNet $net] eq "NULL"} {
        dict set tried $net {}
        continue
      }
      set chain [build_chain $net $x $y $buffer $bxu $byu $name]
      estimate_parasitics -placement
      set arrival [get_property [get_pins $name/clk] arrival_max_rise]
      set slew [get_property [get_pins $name/clk] slew_max_rise]
      dict set tried $net $arrival
      remove_chain $buffer $chain
      if {$away > 20.0} {
        lappend costs [expr {($arrival - $tap_arrival - $::env(SRAM_CLOCK_STAGE)) / $away}]
        set wire [expr {max(0.0, [tcl::mathop::+ {*}$costs] / [llength $costs])}]
      }
      if {$best eq "" || abs($arrival - $target) < abs([lindex $best 1] - $target)} {
        set best [list $net $arrival $away $x $y $slew]
      }
    }
    if {$best eq ""} {
      utl::error FLW 851 "No free-running tree pin lies within $::env(PARTITION_REACH) um of $name/clk."
    }
    lassign $best net arrival away x y slew
    set chain [build_chain $net $x $y $buffer $bxu $byu $name]

    # A pin still early by more than PARTITION_EARLY ps gets delay
    # buffers ahead of its buffer, one at a time, while each brings it
    # nearer the aim. In run 017 no point within reach of node 0 came
    # later than 54 ps early through its repeaters.
    set delays 0
    estimate_parasitics -placement
    while {$target - $arrival > $::env(PARTITION_EARLY) && $delays < 16} {
      set feed [[$buffer findITerm A] getNet]
      [$buffer findITerm A] disconnect
      set delay [odb::dbInst_create $block $buffer_master partition_clock_delay_${name}_$delays]
      $delay setLocation $bx $by
      $delay setPlacementStatus PLACED
      [$delay findITerm A] connect $feed
      set delay_net [odb::dbNet_create $block partition_clock_${name}_delay_$delays]
      $delay_net setSigType CLOCK
      [$delay findITerm Y] connect $delay_net
      [$buffer findITerm A] connect $delay_net
      estimate_parasitics -placement
      set later [get_property [get_pins $name/clk] arrival_max_rise]
      if {abs($later - $target) >= abs($arrival - $target)} {
        [$buffer findITerm A] disconnect
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $delay_net
        [$buffer findITerm A] connect $feed
        break
      }
      set arrival $later
      incr delays
    }
    set slew [get_property [get_pins $name/clk] slew_max_rise]
    utl::info FLW 852 [format "%s/clk: buffered from %s (%.1f um away, %d repeaters, %d delay\
      buffers), %.1f ps at the pin with %.1f ps slew, aiming at %.1f ps; %d points tried, %.2f ps\
      a micron." $name $net $away [llength [lindex $chain 0]] $delays $arrival $slew $target \
      [dict size $tried] $wire]
  }
  estimate_parasitics -placement
}

# Cells fixed ahead of global placement (the reset synchronizer and the
# symbol slice's handshake registers) are released, so that repair may
# resize them and the legalizer keeps them near their place.
foreach instance [$block getInsts] {
  if {[$instance getPlacementStatus] eq "FIRM" && ![[$instance getMaster] isBlock]} {
    $instance setPlacementStatus PLACED
  }
}

# The chains, stitched by place before there was a tree, are reordered
# by clock net (scan_reorder.tcl).
source flow/scripts/scan_reorder.tcl

# Two-pin signal nets over the macros are led round them
# (macro_detours.tcl).
source flow/scripts/macro_detours.tcl

source flow/scripts/clock_repair.tcl
